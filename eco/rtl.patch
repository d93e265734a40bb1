diff --git rtl/gdma_lane.v rtl/gdma_lane.v
index fedd18f..c0f1a1b 100644
--- rtl/gdma_lane.v
+++ rtl/gdma_lane.v
@@ -266,6 +266,7 @@ module gdma_lane #(
   wire [3:0]   translation_fault_ctx;
   wire         utlb_miss;
   wire         inv_busy;
+  wire         window_hit;
 
   gdma_lane_window #(
     .WINDOW_ENTRIES (N)
@@ -332,6 +333,7 @@ module gdma_lane #(
     .fault_ctx      (translation_fault_ctx),
     .utlb_miss      (utlb_miss),
     .inv_busy       (inv_busy),
+    .row_hit_tap    (window_hit),
     .checked        (eclk_checked)
   );
 
@@ -526,6 +528,7 @@ module gdma_lane #(
     .row_written           (done_valid & done_good),
     .row_read              (issue_valid),
     .utlb_miss             (utlb_miss),
+    .window_hit            (window_hit),
     .row_failed            (done_valid & ~done_good),
     .rows_lost             (memory_reset_start ? order_count : 6'd0),
     .memory_reset_start    (memory_reset_start),
diff --git rtl/gdma_lane_registers.v rtl/gdma_lane_registers.v
index e9fcdb1..9d8e672 100644
--- rtl/gdma_lane_registers.v
+++ rtl/gdma_lane_registers.v
@@ -18,6 +18,7 @@ module gdma_lane_registers (
   input  wire        row_written,
   input  wire        row_read,
   input  wire        utlb_miss,
+  input  wire        window_hit,
   input  wire        row_failed,
   input  wire [5:0]  rows_lost,
   input  wire        memory_reset_start,
@@ -42,6 +43,7 @@ module gdma_lane_registers (
   localparam [3:0] ROWS_READ    = 4'd6;
   localparam [3:0] UTLB_MISSES  = 4'd7;
   localparam [3:0] ROWS_FAILED  = 4'd8;
+  localparam [3:0] WINDOW_HITS  = 4'd9;
 
   integer index;
 
@@ -195,6 +197,7 @@ module gdma_lane_registers (
   wire [31:0] rows_read_count;
   wire [31:0] utlb_miss_count;
   wire [31:0] rows_failed_count;
+  wire [31:0] window_hits_count;
 
   gdma_lane_counter u_rows_written (
     .clk   (clk),
@@ -226,6 +229,14 @@ module gdma_lane_registers (
     .count (rows_failed_count)
   );
 
+  // Count window hits from the window's registered tap
+  gdma_lane_counter u_window_hits (
+    .clk   (clk),
+    .rst_n (rst_n),
+    .step  (window_hit),
+    .count (window_hits_count)
+  );
+
   // Select the read data
   wire        record_valid = (record_count != 3'd0);
   wire [41:0] oldest       = record_valid ? record[0] : 42'd0;
@@ -241,6 +252,7 @@ module gdma_lane_registers (
       ROWS_READ:    read_data = rows_read_count;
       UTLB_MISSES:  read_data = utlb_miss_count;
       ROWS_FAILED:  read_data = rows_failed_count;
+      WINDOW_HITS:  read_data = window_hits_count;
       default:      read_data = 32'd0;
     endcase
   end
diff --git rtl/gdma_lane_window.v rtl/gdma_lane_window.v
index 7f47a67..e9fc357 100644
--- rtl/gdma_lane_window.v
+++ rtl/gdma_lane_window.v
@@ -73,6 +73,7 @@ module gdma_lane_window #(
   output reg  [3:0]                fault_ctx,
   output reg                       utlb_miss,
   output reg                       inv_busy,
+  output reg                       row_hit_tap,
 
   // Assertion enable
   input  wire                      checked
@@ -176,6 +177,15 @@ module gdma_lane_window #(
 
   assign row_accept = ~stall;
 
+  // Register the hit tap, so the match loop sees one flop's load
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      row_hit_tap <= 1'b0;
+    end else begin
+      row_hit_tap <= take_read & row_hit;
+    end
+  end
+
   // Send translation requests, a new miss ahead of waiting entries
   reg [1:0] credits;
 
diff --git rtl/gdma_registers.v rtl/gdma_registers.v
index adf03e5..8c67ce9 100644
--- rtl/gdma_registers.v
+++ rtl/gdma_registers.v
@@ -47,6 +47,8 @@ module gdma_registers #(
   input  wire         walk_sent
 );
 
+  localparam [7:0] REVISION = 8'd1;
+
   localparam A_IDLE   = 2'd0;
   localparam A_LANE   = 2'd1;
   localparam A_STATUS = 2'd2;
@@ -93,7 +95,7 @@ module gdma_registers #(
   wire [13:0] address   = request_address;
   wire        aligned   = (address[1:0] == 2'b00);
   wire        top_space = (address[13:10] == 4'd0);
-  wire        lane_space = (address[13:9] == 5'b00010) && aligned && (address[5:2] <= 4'd8);
+  wire        lane_space = (address[13:9] == 5'b00010) && aligned && (address[5:2] <= 4'd9);
   wire [2:0]  lane_of   = address[8:6];
   wire        is_status = top_space && aligned && address[9:0] == 10'h008;
 
@@ -105,7 +107,7 @@ module gdma_registers #(
     top_data   = 32'd0;
     case (address[9:2])
       8'h00: top_data = 32'h4744_4D41;
-      8'h01: top_data = {16'd0, 8'd8, WINDOW_ENTRIES[7:0]};
+      8'h01: top_data = {8'd0, REVISION, 8'd8, WINDOW_ENTRIES[7:0]};
       8'h02: top_data = {16'd0, lane_fault, 3'd0, malformed_seen, sync_pending, clearing,
                          inv_busy, idle};
       8'h04: top_data = {12'd0, inv_pasid};
