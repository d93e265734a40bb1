diff --git rtl/gdma_dealer.v rtl/gdma_dealer.v
index 177705f..1ec378d 100644
--- rtl/gdma_dealer.v
+++ rtl/gdma_dealer.v
@@ -224,7 +224,8 @@ module gdma_dealer (
         S_DROP: begin
           if (in_valid) begin
             if (in_user) begin
-              state <= S_DESCRIPTOR;
+              state     <= S_DESCRIPTOR;
+              malformed <= 1'b1;
             end else begin
               malformed <= 1'b1;
               if (in_last)
diff --git rtl/gdma_lane.v rtl/gdma_lane.v
index fedd18f..bc9ec91 100644
--- rtl/gdma_lane.v
+++ rtl/gdma_lane.v
@@ -168,6 +168,7 @@ module gdma_lane #(
 
   // Form the row addresses
   wire [1:0]  tile_complete;
+  wire [1:0]  tile_last_row;
   wire        header_apply;
   wire        header_buffer;
   wire [5:0]  header_rows;
@@ -243,7 +244,6 @@ module gdma_lane #(
   wire [4:0]   result_slot;
   wire [4:0]   result_entry;
   wire [4:0]   result_offset;
-  wire         null_full;
   wire [N-1:0] ready_vector;
   wire [N-1:0] stale_vector;
   wire         need_valid;
@@ -266,6 +266,9 @@ module gdma_lane #(
   wire [3:0]   translation_fault_ctx;
   wire         utlb_miss;
   wire         inv_busy;
+  wire         inv_snapshot;
+  wire         inv_reads;
+  wire         window_hit;
 
   gdma_lane_window #(
     .WINDOW_ENTRIES (N)
@@ -312,7 +315,6 @@ module gdma_lane #(
     .result_slot    (result_slot),
     .result_entry   (result_entry),
     .result_offset  (result_offset),
-    .null_full      (null_full),
     .ready_vector   (ready_vector),
     .stale_vector   (stale_vector),
     .need_valid     (need_valid),
@@ -327,11 +329,14 @@ module gdma_lane #(
     .page_ctx       (page_ctx),
     .reads_issued   (reads_issued),
     .reads_retired  (reads_retired),
+    .inv_snapshot   (inv_snapshot),
+    .inv_reads      (inv_reads),
     .fault_valid    (translation_fault),
     .fault_vpn      (translation_fault_vpn),
     .fault_ctx      (translation_fault_ctx),
     .utlb_miss      (utlb_miss),
     .inv_busy       (inv_busy),
+    .row_hit_tap    (window_hit),
     .checked        (eclk_checked)
   );
 
@@ -345,6 +350,7 @@ module gdma_lane #(
   wire         any_open;
   wire         issue_valid;
   wire [5:0]   issue_slot;
+  wire [63:0]  stale_slots;
 
   gdma_lane_completion u_completion (
     .clk           (eclk),
@@ -361,6 +367,9 @@ module gdma_lane #(
     .done_good     (done_good),
     .retire_all    (memory_reset),
     .replay        (replay),
+    .inv_mark      (inv_snapshot),
+    .stale_slots   (stale_slots),
+    .inv_reads     (inv_reads),
     .header_apply  (header_apply),
     .header_buffer (header_buffer),
     .header_rows   (header_rows),
@@ -370,6 +379,7 @@ module gdma_lane #(
     .entry_table   (entry_table),
     .offset_table  (offset_table),
     .tile_complete (tile_complete),
+    .tile_last_row (tile_last_row),
     .old_buffer    (old_buffer),
     .any_open      (any_open)
   );
@@ -399,6 +409,7 @@ module gdma_lane #(
     .old_buffer    (old_buffer),
     .ready_vector  (ready_vector),
     .stale_vector  (stale_vector),
+    .stale_slots   (stale_slots),
     .issue_valid   (issue_valid),
     .issue_slot    (issue_slot),
     .issue_entry   (issue_entry),
@@ -478,7 +489,6 @@ module gdma_lane #(
   gdma_lane_staging_writer u_staging_writer (
     .clk          (eclk),
     .rst_n        (rst_n),
-    .scan_en      (scan_en),
     .top_seen     (top_seen),
     .memory_reset (memory_reset),
     .beat_valid   (beat_valid),
@@ -490,8 +500,10 @@ module gdma_lane #(
     .order_pop    (order_pop),
     .null_push    (result_valid & result_null),
     .null_slot    ({result_buffer, result_slot}),
-    .null_full    (null_full),
     .null_pending (null_pending),
+    .old_buffer   (old_buffer),
+    .old_complete (tile_complete[old_buffer]),
+    .old_last_row (tile_last_row[old_buffer]),
     .stg_valid    (stg_valid),
     .stg_buffer   (stg_buffer),
     .stg_addr     (stg_addr),
@@ -526,6 +538,7 @@ module gdma_lane #(
     .row_written           (done_valid & done_good),
     .row_read              (issue_valid),
     .utlb_miss             (utlb_miss),
+    .window_hit            (window_hit),
     .row_failed            (done_valid & ~done_good),
     .rows_lost             (memory_reset_start ? order_count : 6'd0),
     .memory_reset_start    (memory_reset_start),
diff --git rtl/gdma_lane_completion.v rtl/gdma_lane_completion.v
index b51825f..b3ab706 100644
--- rtl/gdma_lane_completion.v
+++ rtl/gdma_lane_completion.v
@@ -20,6 +20,10 @@ module gdma_lane_completion (
   input  wire         retire_all,
   input  wire         replay,
 
+  input  wire         inv_mark,
+  input  wire [63:0]  stale_slots,
+  output wire         inv_reads,
+
   input  wire         header_apply,
   input  wire         header_buffer,
   input  wire [5:0]   header_rows,
@@ -31,6 +35,7 @@ module gdma_lane_completion (
   output wire [319:0] offset_table,
 
   output wire [1:0]   tile_complete,
+  output wire [1:0]   tile_last_row,
   output wire         old_buffer,
   output wire         any_open
 );
@@ -39,6 +44,7 @@ module gdma_lane_completion (
   reg [63:0]      open;
   reg [63:0]      issued;
   reg [63:0]      held;
+  reg [63:0]      inv_read;
   reg [63:0][4:0] slot_entry;
   reg [63:0][4:0] slot_offset;
 
@@ -76,6 +82,20 @@ module gdma_lane_completion (
         end
       end
 
+      // Mark the reads in flight under a translation that an invalidate
+      // removed. Such an entry is left stale and issues no read until it is
+      // translated again, so a cycle after the invalidate these are exactly
+      // the issued rows of stale entries.
+      always @(posedge clk) begin
+        if (!rst_n) begin
+          inv_read[slot] <= 1'b0;
+        end else if (record_here || done_here || retire_all) begin
+          inv_read[slot] <= 1'b0;
+        end else if (inv_mark) begin
+          inv_read[slot] <= issued[slot] & stale_slots[slot];
+        end
+      end
+
       always @(posedge clk) begin
         if (record_here) begin
           slot_entry[slot]  <= record_entry;
@@ -92,6 +112,7 @@ module gdma_lane_completion (
   assign issued_vector = issued;
   assign held_vector   = held;
   assign any_open      = |open;
+  assign inv_reads     = |inv_read;
 
   // Count the rows of each buffer's tile
   reg [1:0][5:0] rows_expected;
@@ -116,6 +137,7 @@ module gdma_lane_completion (
       end
 
       assign tile_complete[buffer] = (rows_done[buffer] == rows_expected[buffer]);
+      assign tile_last_row[buffer] = (rows_done[buffer] + 6'd1 == rows_expected[buffer]);
     end
   endgenerate
 
diff --git rtl/gdma_lane_read_issue.v rtl/gdma_lane_read_issue.v
index 9b3fd8f..4cd0654 100644
--- rtl/gdma_lane_read_issue.v
+++ rtl/gdma_lane_read_issue.v
@@ -16,6 +16,7 @@ module gdma_lane_read_issue #(
   input  wire                      old_buffer,
   input  wire [WINDOW_ENTRIES-1:0] ready_vector,
   input  wire [WINDOW_ENTRIES-1:0] stale_vector,
+  output reg  [63:0]               stale_slots,
 
   output wire                      issue_valid,
   output wire [5:0]                issue_slot,
@@ -72,6 +73,7 @@ module gdma_lane_read_issue #(
                            ready_padded[entry_table[slot*5 +: 5]];
       needy_now[slot]    = open_vector[slot] & ~issued_vector[slot] & ~held_vector[slot] &
                            stale_padded[entry_table[slot*5 +: 5]];
+      stale_slots[slot]  = stale_padded[entry_table[slot*5 +: 5]];
     end
   end
 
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
diff --git rtl/gdma_lane_staging_writer.v rtl/gdma_lane_staging_writer.v
index 9e4124a..bc451e9 100644
--- rtl/gdma_lane_staging_writer.v
+++ rtl/gdma_lane_staging_writer.v
@@ -3,7 +3,6 @@
 module gdma_lane_staging_writer (
   input  wire         clk,
   input  wire         rst_n,
-  input  wire         scan_en,
   input  wire         top_seen,
   input  wire         memory_reset,
 
@@ -18,9 +17,12 @@ module gdma_lane_staging_writer (
 
   input  wire         null_push,
   input  wire [5:0]   null_slot,
-  output wire         null_full,
   output wire         null_pending,
 
+  input  wire         old_buffer,
+  input  wire         old_complete,
+  input  wire         old_last_row,
+
   output reg          stg_valid,
   output reg          stg_buffer,
   output reg  [7:0]   stg_addr,
@@ -38,31 +40,27 @@ module gdma_lane_staging_writer (
   input  wire         checked
 );
 
-  // Hold null rows, leaving a place for one still on its way
-  wire       null_valid;
-  wire [5:0] null_head;
-  wire [2:0] null_count;
-  wire       null_pop;
-
-  gdma_lane_fifo #(
-    .WIDTH      (6),
-    .DEPTH_LOG2 (2),
-    .GATED      (0)
-  ) u_null_rows (
-    .clk        (clk),
-    .rst_n      (rst_n),
-    .scan_en    (scan_en),
-    .clear      (1'b0),
-    .push       (null_push),
-    .push_data  (null_slot),
-    .pop        (null_pop),
-    .head_valid (null_valid),
-    .head_data  (null_head),
-    .count      (null_count)
-  );
-
-  assign null_full    = (null_count >= 3'd3);
-  assign null_pending = null_valid;
+  // Hold null rows by slot, in both buffers. A lane starts a tile only once
+  // the tile before it in the same buffer is written, so a slot never holds two.
+  reg [63:0] null_rows;
+
+  assign null_pending = |null_rows;
+
+  // Find the lowest waiting slot of each buffer
+  reg [1:0][4:0] null_first;
+  integer        index;
+
+  always @(*) begin
+    null_first = 10'd0;
+    for (index = 31; index >= 0; index = index - 1) begin
+      if (null_rows[index]) begin
+        null_first[0] = index[4:0];
+      end
+      if (null_rows[32 + index]) begin
+        null_first[1] = index[4:0];
+      end
+    end
+  end
 
   // Count staging credits
   reg       credit_in;
@@ -76,25 +74,72 @@ module gdma_lane_staging_writer (
     end
   end
 
-  // Choose the row: a read row once its first beat is here, else a null row
+  // Choose the row: a null row of the older tile, else a read row once its
+  // first beat is here, else a null row of the newer tile
   reg       in_row;
   reg       row_is_null;
   reg       row_error;
   reg [2:0] word;
+  reg [1:0] null_waiting;
+  reg       new_allowed;
 
+  wire old_null     = null_waiting[old_buffer];
+  wire new_null     = null_waiting[~old_buffer] & new_allowed;
+  wire null_buffer  = old_null ? old_buffer : ~old_buffer;
   wire read_start   = order_valid & beat_valid & ~memory_reset;
-  wire choose_read  = in_row ? ~row_is_null : read_start;
-  wire choose_null  = in_row ? row_is_null : (~read_start & null_valid);
+  wire choose_read  = in_row ? ~row_is_null : (read_start & ~old_null);
+  wire choose_null  = in_row ? row_is_null : (old_null | (~read_start & new_null));
   wire source_ready = choose_read ? (beat_valid & ~memory_reset) : choose_null;
   wire emit         = top_seen & (credits != 4'd0) & source_ready;
   wire last_word    = (word == 3'd7);
   wire beat_error   = beat_data[256];
   wire row_good     = choose_null | ~(row_error | beat_error);
-  wire [5:0] slot   = choose_read ? order_slot : null_head;
+
+  // Keep a null row's slot in the staging address while it is written,
+  // because a null row can arrive in a lower slot meanwhile
+  wire [5:0] row_slot  = {stg_buffer, stg_addr[7:3]};
+  wire [5:0] null_head = in_row ? row_slot : {null_buffer, null_first[null_buffer]};
+  wire [5:0] slot      = choose_read ? order_slot : null_head;
 
   assign beat_pop  = emit & choose_read & word[0];
   assign order_pop = emit & choose_read & last_word;
-  assign null_pop  = emit & choose_null & last_word;
+
+  // Mark a null row on arrival and clear it with its last word
+  wire [63:0] null_set   = null_push ? (64'd1 << null_slot) : 64'd0;
+  wire [63:0] null_clear = (emit & row_is_null & last_word) ? (64'd1 << row_slot) : 64'd0;
+  wire [63:0] null_next  = (null_rows | null_set) & ~null_clear;
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      null_rows    <= 64'd0;
+      null_waiting <= 2'b00;
+    end else begin
+      null_rows    <= null_next;
+      null_waiting <= {|null_next[63:32], |null_next[31:0]};
+    end
+  end
+
+  // Let the newer tile's null rows go once the older tile is written or a
+  // read of the newer tile heads the issue order, because the staging unit
+  // holds every word behind one for a buffer that is not open yet. This is
+  // registered to keep the order queue off the row choice, so one null row
+  // can still pass an older read that has just reached the head.
+  //
+  // The tracker counts a row two cycles after its last word. Take the older
+  // tile's last good row as written from that word on, so that a newer tile
+  // of null rows does not wait two idle cycles. From the last word to the
+  // cycle after it, stg_buffer holds the buffer of that row.
+  wire row_written  = emit & last_word & row_good;
+  wire old_row      = (stg_buffer == old_buffer);
+  wire old_finished = old_complete | (old_last_row & old_row & (row_written | stg_row_done));
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      new_allowed <= 1'b0;
+    end else begin
+      new_allowed <= old_finished | (order_valid & (order_slot[5] != old_buffer));
+    end
+  end
 
   always @(posedge clk) begin
     if (!rst_n) begin
@@ -131,7 +176,7 @@ module gdma_lane_staging_writer (
       stg_row_done <= 1'b0;
     end else begin
       stg_valid    <= emit;
-      stg_row_done <= emit & last_word & row_good;
+      stg_row_done <= row_written;
     end
   end
 
@@ -159,9 +204,9 @@ module gdma_lane_staging_writer (
     done_entry <= order_entry;
   end
 
-  // Check the null-row room and the staging credits
-  null_queue_room: assert property (@(posedge clk) disable iff (!checked)
-    !(null_push && null_count == 3'd4));
+  // Check the null slots and the staging credits
+  null_slot_once: assert property (@(posedge clk) disable iff (!checked)
+    !(null_push && null_rows[null_slot]));
   staging_credits: assert property (@(posedge clk) disable iff (!checked)
     credits <= 4'd8);
 
diff --git rtl/gdma_lane_window.v rtl/gdma_lane_window.v
index 7f47a67..2648a80 100644
--- rtl/gdma_lane_window.v
+++ rtl/gdma_lane_window.v
@@ -49,7 +49,6 @@ module gdma_lane_window #(
   output reg  [4:0]                result_slot,
   output reg  [4:0]                result_entry,
   output reg  [4:0]                result_offset,
-  input  wire                      null_full,
 
   output wire [WINDOW_ENTRIES-1:0] ready_vector,
   output wire [WINDOW_ENTRIES-1:0] stale_vector,
@@ -67,12 +66,15 @@ module gdma_lane_window #(
 
   input  wire [6:0]                reads_issued,
   input  wire [6:0]                reads_retired,
+  output reg                       inv_snapshot,
+  input  wire                      inv_reads,
 
   output reg                       fault_valid,
   output reg  [35:0]               fault_vpn,
   output reg  [3:0]                fault_ctx,
   output reg                       utlb_miss,
   output reg                       inv_busy,
+  output reg                       row_hit_tap,
 
   // Assertion enable
   input  wire                      checked
@@ -165,7 +167,7 @@ module gdma_lane_window #(
 
   wire row_hit       = |row_match;
   wire hit_stale     = |(row_match & stale_vector);
-  wire stall         = row_valid & (row_null ? null_full : (~row_hit & ~victim_valid));
+  wire stall         = row_valid & ~row_null & ~row_hit & ~victim_valid;
   wire take          = row_valid & ~stall;
   wire take_read     = take & ~row_null;
   wire allocate      = take_read & ~row_hit;
@@ -176,6 +178,15 @@ module gdma_lane_window #(
 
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
 
@@ -475,10 +486,10 @@ module gdma_lane_window #(
   assign page_vpn  = page_vpn_mux;
   assign page_ctx  = page_ctx_mux;
 
-  // Finish an invalidate once the reads issued before it have retired.
-  // The count is taken a cycle after the invalidate because a read issued
-  // in that cycle still used the old translation.
-  reg        inv_snapshot;
+  // Finish an invalidate once the reads issued before it under the
+  // translations that it removed have retired, or once every read issued
+  // before it has. The reads are taken a cycle after the invalidate because
+  // a read issued in that cycle still used the old translation.
   reg [6:0]  inv_target;
 
   wire [6:0] inv_remaining = inv_target - reads_retired;
@@ -495,7 +506,7 @@ module gdma_lane_window #(
         inv_snapshot <= 1'b1;
       end else if (inv_snapshot) begin
         inv_snapshot <= 1'b0;
-      end else if (inv_busy && (inv_remaining == 7'd0 || inv_remaining[6])) begin
+      end else if (inv_busy && (inv_remaining == 7'd0 || inv_remaining[6] || !inv_reads)) begin
         inv_busy     <= 1'b0;
         tlb_inv_done <= 1'b1;
       end
@@ -516,6 +527,11 @@ module gdma_lane_window #(
   request_credits: assert property (@(posedge clk) disable iff (!checked)
     credits <= 2'd2);
 
+  // Check that an invalidate comes only after the last one is done, since
+  // the marks of a second would replace those of the first
+  invalidate_alone: assert property (@(posedge clk) disable iff (!checked)
+    !(inv_valid && inv_busy));
+
   // Check that a finished row leaves an open row behind it
   generate
     for (entry = 0; entry < N; entry = entry + 1) begin : g_open_check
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
diff --git rtl/gdma_ring_stop.v rtl/gdma_ring_stop.v
index e273bd2..17226f3 100644
--- rtl/gdma_ring_stop.v
+++ rtl/gdma_ring_stop.v
@@ -24,6 +24,7 @@ module gdma_ring_stop (
   localparam R_IDLE    = 2'd0;
   localparam R_WAIT    = 2'd1;
   localparam R_RESPOND = 2'd2;
+  localparam R_CHECK   = 2'd3;
 
   reg [1:0]  state;
   reg [9:0]  tag;
@@ -88,10 +89,16 @@ module gdma_ring_stop (
         end
 
         R_WAIT: begin
-          if (acknowledged == request_toggle || !link_ready) begin
-            pending <= 1'b1;
-            state   <= R_RESPOND;
-          end
+          if (acknowledged == request_toggle || !link_ready)
+            state <= R_CHECK;
+        end
+
+        // Hold the answer one more cycle. An eclk link reset moves acknowledge
+        // and link_active on one edge, and their synchronizers can show the two
+        // changes up to one rclk cycle apart in either order.
+        R_CHECK: begin
+          pending <= 1'b1;
+          state   <= R_RESPOND;
         end
 
         R_RESPOND: begin
@@ -128,6 +135,10 @@ module gdma_ring_stop (
       result_error <= response_error || !link_ready;
       result_retry <= !link_ready;
     end
+    if (state == R_CHECK && !link_ready) begin
+      result_error <= 1'b1;
+      result_retry <= 1'b1;
+    end
   end
 
 endmodule
diff --git rtl/gdma_shared_tlb.v rtl/gdma_shared_tlb.v
index 07e9f6e..ca6dcee 100644
--- rtl/gdma_shared_tlb.v
+++ rtl/gdma_shared_tlb.v
@@ -610,14 +610,34 @@ module gdma_shared_tlb (
     fill_done_slot <= fill_slot_q;
   end
 
+  // Mark each request until its first lookup
+  // A miss that finds no free walk slot goes back to pending and is looked up
+  // again, and only the first lookup is counted. The flag is read in cycle 5,
+  // off the grant path.
+  reg [15:0] uncounted;
+
+  wire first_lookup5 = uncounted[{lane5, entry5}];
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      uncounted <= 16'd0;
+    end else begin
+      if (lookup_valid5)
+        uncounted[{lane5, entry5}] <= 1'b0;
+      for (i = 0; i < 16; i = i + 1)
+        if (entry_write[i])
+          uncounted[i] <= 1'b1;
+    end
+  end
+
   // Count lookups
   always @(posedge clk) begin
     if (!rst_n) begin
       lookup_hit  <= 1'b0;
       lookup_miss <= 1'b0;
     end else begin
-      lookup_hit  <= lookup_valid5 && hit5;
-      lookup_miss <= miss5;
+      lookup_hit  <= lookup_valid5 && hit5 && first_lookup5;
+      lookup_miss <= miss5 && first_lookup5;
     end
   end
 
