diff --git tb/gdma_model.sv tb/gdma_model.sv
index f75e24d..f051d85 100644
--- tb/gdma_model.sv
+++ tb/gdma_model.sv
@@ -206,6 +206,51 @@ package gdma_model_pkg;
     endfunction
   endclass
 
+  // Window hits of one lane since its eclk reset, from the rows sent to it. The count is
+  // exact only while the lane has seen no more pages than the window has entries and no
+  // invalidate. Otherwise it is bounded: every page allocates once, and each entry that an
+  // invalidate may have freed can allocate once more.
+  class gdma_hit_ledger;
+    int rows = 0;
+    int rows_of[bit [55:0]];
+    int freed = 0;
+    bit invalidated = 0;
+    int window_entries = 16;
+
+    function void reset();
+      rows = 0;
+      rows_of.delete();
+      freed = 0;
+      invalidated = 0;
+    endfunction
+
+    function void row(bit [55:0] key);
+      rows++;
+      rows_of[key] += 1;
+    endfunction
+
+    function void invalidate(bit [19:0] pasid, bit one_page, bit [35:0] vpn);
+      invalidated = 1;
+      foreach (rows_of[key])
+        if (key[55:36] == pasid && (!one_page || key[35:0] == vpn))
+          freed++;
+    endfunction
+
+    function bit exact();
+      return !invalidated && rows_of.num() <= window_entries;
+    endfunction
+
+    function int most();
+      return rows - rows_of.num();
+    endfunction
+
+    function int least();
+      if (rows_of.num() > window_entries)
+        return 0;
+      return most() - freed > 0 ? most() - freed : 0;
+    endfunction
+  endclass
+
   // Expected tiles and row reads
   class gdma_model;
     gdma_pages  pages;
@@ -216,13 +261,23 @@ package gdma_model_pkg;
     int         failures[bit [39:0]];
     int         allowance[bit [39:0]];
     int         rows_written[LANES] = '{default: 0};
+    gdma_hit_ledger hits[LANES];
 
     function new(gdma_pages pages);
       this.pages = pages;
+      foreach (hits[lane])
+        hits[lane] = new;
     endfunction
 
     function void add(gdma_gather gather);
       gathers.push_back(gather);
+      for (int p = 0; p < gather.count; p++) begin
+        bit [47:0] address;
+        if (gather.is_null(p))
+          continue;
+        address = gather.row_address(p);
+        hits[p % LANES].row({gather.pasid, address[47:12]});
+      end
       for (int t = 0; t < gather.tiles(); t++) begin
         gdma_tile tile;
         tile = new;
@@ -234,6 +289,42 @@ package gdma_model_pkg;
       end
     endfunction
 
+    // Every lane starts counting window hits again after an eclk reset
+    function void reset_hits();
+      foreach (hits[lane])
+        hits[lane].reset();
+    endfunction
+
+    function void invalidate_hits(bit [19:0] pasid, bit one_page, bit [35:0] vpn);
+      foreach (hits[lane])
+        hits[lane].invalidate(pasid, one_page, vpn);
+    endfunction
+
+    // CONFIG of release 1.2: revision 1, eight lanes, a window of 16 to 32 entries
+    function void check_config(bit [31:0] value, string label);
+      if (value[31:24] != 0 || value[23:16] != 8'd1 || value[15:8] != 8'd8 || value[7:0] < 16
+          || value[7:0] > 32)
+        fail($sformatf("%s: CONFIG reads %h, expected revision 1, 8 lanes, 16 to 32 entries",
+                       label, value));
+      foreach (hits[lane])
+        hits[lane].window_entries = value[7:0];
+    endfunction
+
+    // WINDOW_HITS of a lane once every row sent to it has been taken
+    function void check_window_hits(int lane, bit [31:0] value, string label);
+      gdma_hit_ledger ledger;
+      ledger = hits[lane];
+      if (ledger.exact()) begin
+        if (value != 32'(ledger.most()))
+          fail($sformatf("%s: lane %0d WINDOW_HITS %0d, expected %0d (%0d rows on %0d pages)",
+                         label, lane, value, ledger.most(), ledger.rows, ledger.rows_of.num()));
+      end else if (value > 32'(ledger.most()) || value < 32'(ledger.least())) begin
+        fail($sformatf("%s: lane %0d WINDOW_HITS %0d, expected %0d to %0d (%0d rows on %0d pages)",
+                       label, lane, value, ledger.least(), ledger.most(), ledger.rows,
+                       ledger.rows_of.num()));
+      end
+    endfunction
+
     // Drop the gathers that an eclk reset loses
     function void lose_all();
       foreach (expected[i])
@@ -505,6 +596,7 @@ package gdma_model_pkg;
     gdma_micro_tlb    tlb;
     gdma_window_pages window;
     int               misses = 0;
+    int               hits = 0;
 
     function new(gdma_pages pages);
       this.pages = pages;
@@ -517,6 +609,7 @@ package gdma_model_pkg;
       tlb.reset();
       window.reset(window_entries);
       misses = 0;
+      hits = 0;
     endfunction
 
     // Take one row; returns 0 for a window hit, 1 for a micro-TLB hit and 2 for a miss
@@ -528,6 +621,7 @@ package gdma_model_pkg;
       entry = window.find(key);
       if (entry >= 0) begin
         window.touch(entry);
+        hits++;
         return 0;
       end
       entry = window.allocate(key);
diff --git tb/gdma_tb.sv tb/gdma_tb.sv
index f5b5482..42ea7b8 100644
--- tb/gdma_tb.sv
+++ tb/gdma_tb.sv
@@ -30,6 +30,7 @@ module gdma_tb;
   localparam bit [13:0] ROWS_READ    = 14'h18;
   localparam bit [13:0] UTLB_MISSES  = 14'h1C;
   localparam bit [13:0] ROWS_FAILED  = 14'h20;
+  localparam bit [13:0] WINDOW_HITS  = 14'h24;
 
   // Clocks and resets
   logic eclk = 0;
@@ -235,8 +236,24 @@ module gdma_tb;
       @(posedge rclk);
     read_data = request.read_data;
     error = request.error;
+    if (write && !error)
+      note_invalidate(address, data);
   endtask
 
+  // Tell the model of each invalidate, for the window hits it may cost
+  bit [19:0] invalidate_pasid = 0;
+  bit [35:0] invalidate_vpn = 0;
+
+  function automatic void note_invalidate(bit [13:0] address, bit [31:0] data);
+    case (address)
+      INV_PASID:  invalidate_pasid = data[19:0];
+      INV_VPN_LO: invalidate_vpn[31:0] = data;
+      INV_VPN_HI: invalidate_vpn[35:32] = data[3:0];
+      INV_CMD:    if (data[0]) model.invalidate_hits(invalidate_pasid, data[1], invalidate_vpn);
+      default:    ;
+    endcase
+  endfunction
+
   task automatic ring_read(bit [13:0] address, output bit [31:0] data);
     bit error;
     ring_access(0, address, 0, data, error);
@@ -378,6 +395,7 @@ module gdma_tb;
 
   // Counters against the bench's own counts since the last eclk reset
   task automatic check_counters(string label, bit reads_exact = 1);
+    check_window_model(label, 0);
     expect_register(TILES_SENT, 32'hFFFF_FFFF, 32'(tiles_received - tiles_base), "TILES_SENT");
     expect_register(WALKS, 32'hFFFF_FFFF, 32'(iommu_walks - walks_base), "WALKS");
     for (int lane = 0; lane < LANES; lane++) begin
@@ -396,6 +414,7 @@ module gdma_tb;
   function automatic void rebase_counts();
     tiles_base = tiles_received;
     walks_base = iommu_walks;
+    model.reset_hits();
     for (int lane = 0; lane < LANES; lane++) begin
       rows_expected[lane] = 0;
       reads_base[lane] = memory_control[lane].read_count;
@@ -2078,6 +2097,7 @@ module gdma_tb;
     ring_read(CONFIG, value);
     if (value[15:8] != 8 || value[7:0] < 16 || value[7:0] > 32)
       fail($sformatf("CONFIG reads %h", value));
+    model.check_config(value, "ring");
     poll_register(STATUS, 32'h0000_000C, 32'h0, "ring: STATUS clearing and sync after reset");
     expect_register(STATUS, 32'h0000_FF1F, 32'h1, "STATUS after reset");
     expect_register(INV_STATUS, 32'h7, 32'h0, "INV_STATUS after reset");
@@ -2119,6 +2139,7 @@ module gdma_tb;
       expect_register(lane_register(lane, ROWS_READ), 32'hFFFF_FFFF, 32'h0, "ROWS_READ");
       expect_register(lane_register(lane, UTLB_MISSES), 32'hFFFF_FFFF, 32'h0, "UTLB_MISSES");
       expect_register(lane_register(lane, ROWS_FAILED), 32'hFFFF_FFFF, 32'h0, "ROWS_FAILED");
+      expect_register(lane_register(lane, WINDOW_HITS), 32'hFFFF_FFFF, 32'h0, "WINDOW_HITS");
     end
 
     // Counters after a small gather
@@ -2136,7 +2157,7 @@ module gdma_tb;
     check_counters("ring counters");
 
     // Unmapped addresses read 0 with error, and writes to them are ignored
-    unmapped = '{14'h00C, 14'h024, 14'h03C, 14'h090, 14'h100, 14'h3FC, 14'h424, 14'h43C, 14'h5E4,
+    unmapped = '{14'h00C, 14'h024, 14'h03C, 14'h090, 14'h100, 14'h3FC, 14'h428, 14'h43C, 14'h5E8,
                  14'h600, 14'h1000, 14'h3FFC};
     foreach (unmapped[i]) begin
       ring_access(0, unmapped[i], 32'h0, value, error);
@@ -2328,6 +2349,936 @@ module gdma_tb;
   endtask
 
 
+  // Window hits
+
+  // Gather from a list of page numbers for each lane, each row a random one of its page. A
+  // negative entry, or a list that has ended, gives a null row. The pages of a table shared by
+  // every lane (stride 0) are mapped for any lane.
+  function automatic gdma_gather page_list_gather(bit [19:0] pasid, bit [47:0] base,
+                                                  bit [47:0] stride, int lists[LANES][$]);
+    gdma_gather gather;
+    int         length;
+    length = 0;
+    foreach (lists[lane])
+      if (lists[lane].size() > length)
+        length = lists[lane].size();
+    gather = make_gather(pasid, 8 * length, base, stride, 24'h80);
+    for (int p = 0; p < 8 * length; p++) begin
+      int lane;
+      int k;
+      lane = p % LANES;
+      k = p / LANES;
+      if (k < lists[lane].size() && lists[lane][k] >= 0)
+        gather.index.push_back(32'(32 * lists[lane][k] + random_range(0, 31)));
+      else
+        gather.index.push_back(NULL_INDEX);
+    end
+    for (int p = 0; p < gather.count; p++)
+      if (!gather.is_null(p) && !pages.mapped(pasid, page_of(gather, p)))
+        pages.map(pasid, page_of(gather, p), stride == 0 ? -1 : p % LANES);
+    return gather;
+  endfunction
+
+  // Shuffle a list in place
+  function automatic void shuffle(inout int list[$]);
+    for (int i = list.size() - 1; i > 0; i--) begin
+      int j;
+      int held;
+      j = random_range(0, i);
+      held = list[i];
+      list[i] = list[j];
+      list[j] = held;
+    end
+  endfunction
+
+  // Add a gather's hits to the expected counts, for lanes that never hold more pages than the
+  // window has entries and see no invalidate
+  bit hit_pages_seen[bit [38:0]];
+
+  function automatic void tally_hits(gdma_gather gather, inout int expected[LANES]);
+    for (int p = 0; p < gather.count; p++) begin
+      bit [38:0] key;
+      if (gather.is_null(p))
+        continue;
+      key = {3'(p % LANES), page_of(gather, p)};
+      if (hit_pages_seen.exists(key))
+        expected[p % LANES]++;
+      else
+        hit_pages_seen[key] = 1;
+    end
+  endfunction
+
+  function automatic void forget_hits(output int expected[LANES]);
+    hit_pages_seen.delete();
+    for (int lane = 0; lane < LANES; lane++)
+      expected[lane] = 0;
+  endfunction
+
+  function automatic string show_counts(int counts[LANES]);
+    string text;
+    text = $sformatf("%0d", counts[0]);
+    for (int lane = 1; lane < LANES; lane++)
+      text = {text, $sformatf(" %0d", counts[lane])};
+    return text;
+  endfunction
+
+  task automatic expect_window_hits(int expected[LANES], string label);
+    for (int lane = 0; lane < LANES; lane++)
+      expect_register(lane_register(lane, WINDOW_HITS), 32'hFFFF_FFFF, 32'(expected[lane]),
+                      $sformatf("%s: lane %0d WINDOW_HITS", label, lane));
+    note($sformatf("%s: WINDOW_HITS of lanes 0 to 7 %s", label, show_counts(expected)));
+  endtask
+
+  // Compare CONFIG and every lane's WINDOW_HITS with the model. These reads run in a process
+  // of their own, because the simulator expands a task at each call, and check_counters is
+  // called from most tests.
+  string model_check_label = "";
+  bit    model_check_exact = 0;
+  bit    model_check_asked = 0;
+
+  initial forever begin
+    bit [31:0] value;
+    wait (model_check_asked);
+    ring_read(CONFIG, value);
+    model.check_config(value, model_check_label);
+    for (int lane = 0; lane < LANES; lane++) begin
+      if (model_check_exact && !model.hits[lane].exact())
+        fail($sformatf("%s: the model has no exact count for lane %0d", model_check_label, lane));
+      ring_read(lane_register(lane, WINDOW_HITS), value);
+      model.check_window_hits(lane, value, model_check_label);
+    end
+    model_check_asked = 0;
+  end
+
+  task automatic check_window_model(string label, bit exact);
+    model_check_label = label;
+    model_check_exact = exact;
+    model_check_asked = 1;
+    wait (!model_check_asked);
+  endtask
+
+  task automatic read_window_hits(output bit [31:0] values[LANES]);
+    for (int lane = 0; lane < LANES; lane++)
+      ring_read(lane_register(lane, WINDOW_HITS), values[lane]);
+  endtask
+
+  // Exactly N - P hits in each lane, at three settings of the memory and walk latency, each
+  // after a reset. Every lane has its own number of pages, up to a full window.
+  task automatic test_window_hits();
+    bit [31:0]  config_value;
+    bit [47:0]  base;
+    bit [47:0]  stride;
+    gdma_gather gather;
+    int         page_counts[3][LANES];
+    int         latency[3][2];
+    int         walk_latency[3][2];
+    int         rows[LANES];
+    int         expected[LANES];
+
+    ring_read(CONFIG, config_value);
+    window_entries = config_value[7:0];
+    stride = 48'h0000_0100_0000;
+    page_counts = '{'{16, 1, 7, 16, 12, 3, 16, 9}, '{16, 16, 2, 8, 16, 5, 11, 16},
+                    '{4, 16, 16, 13, 1, 16, 6, 10}};
+    latency = '{'{1, 6}, '{200, 200}, '{5, 250}};
+    walk_latency = '{'{2, 4}, '{60, 120}, '{8, 40}};
+    for (int round = 0; round < 3; round++) begin
+      string label;
+      label = $sformatf("window hits, memory latency %0d to %0d", latency[round][0],
+                        latency[round][1]);
+      base = 48'h0000_8800_0000 + 48'(round) * 48'h0010_0000;
+
+      // Set the latencies and start from a reset
+      if (round > 0)
+        reset_all();
+      for (int lane = 0; lane < LANES; lane++) begin
+        memory_control[lane].latency_min = latency[round][0];
+        memory_control[lane].latency_max = latency[round][1];
+        memory_control[lane].arready_percent = round == 2 ? 50 : 100;
+        memory_control[lane].rvalid_percent = round == 2 ? 60 : 100;
+        if (page_counts[round][lane] > window_entries)
+          fail($sformatf("%s: lane %0d has %0d pages, over %0d window entries", label, lane,
+                         page_counts[round][lane], window_entries));
+        rows[lane] = 0;
+        expected[lane] = 0;
+      end
+      iommu_latency_min = walk_latency[round][0];
+      iommu_latency_max = walk_latency[round][1];
+      iommu_ready_percent = round == 2 ? 50 : 100;
+      index_gap_percent = round == 2 ? 30 : 0;
+      tile_ready_percent = round == 2 ? 70 : 100;
+      expect_window_hits(expected, $sformatf("%s, after reset", label));
+
+      // Every page in the first gather, then random rows of the same pages
+      for (int g = 0; g < 3; g++) begin
+        int lists[LANES][$];
+        for (int lane = 0; lane < LANES; lane++) begin
+          int count;
+          count = g < 2 ? 32 : 12;
+          if (g == 0)
+            for (int k = 0; k < page_counts[round][lane]; k++)
+              lists[lane].push_back(k);
+          while (lists[lane].size() < count)
+            lists[lane].push_back(random_range(0, page_counts[round][lane] - 1));
+          shuffle(lists[lane]);
+          rows[lane] += count;
+        end
+        gather = page_list_gather(20'h0_0B1B + 20'(round), base, stride, lists);
+        send(gather);
+      end
+      wait_idle(label);
+      for (int lane = 0; lane < LANES; lane++)
+        expected[lane] = rows[lane] - page_counts[round][lane];
+      expect_window_hits(expected, label);
+      check_window_model(label, 1);
+
+      // Rows on pages that the window holds are all hits
+      begin
+        int lists[LANES][$];
+        for (int lane = 0; lane < LANES; lane++) begin
+          repeat (16)
+            lists[lane].push_back(random_range(0, page_counts[round][lane] - 1));
+          expected[lane] += 16;
+        end
+        send(page_list_gather(20'h0_0B1B + 20'(round), base, stride, lists));
+      end
+      wait_idle($sformatf("%s, held pages", label));
+      expect_window_hits(expected, $sformatf("%s, held pages", label));
+      check_window_model($sformatf("%s, held pages", label), 1);
+    end
+    check_counters("window hits");
+  endtask
+
+  // Rows that join a faulted page count, and rows read again on a replay do not
+  task automatic test_hits_fault();
+    bit [47:0]  base;
+    bit [47:0]  stride;
+    gdma_gather gather;
+    bit [35:0]  hole[LANES];
+    int         expected[LANES];
+    int         held_tiles;
+    bit [39:0]  failing[2];
+    int         failing_lane[2];
+
+    base = 48'h0000_5A00_0000;
+    stride = 48'h0000_0100_0000;
+    for (int lane = 0; lane < LANES; lane++) begin
+      memory_control[lane].latency_min = 20;
+      memory_control[lane].latency_max = 100;
+      hole[lane] = (base + 48'(lane) * stride) >> 12;
+      hole[lane] += 2;
+    end
+    forget_hits(expected);
+
+    // Two tiles on pages 0 to 4 of every lane, page 2 unmapped
+    held_tiles = tiles_received;
+    for (int g = 0; g < 2; g++) begin
+      int lists[LANES][$];
+      for (int lane = 0; lane < LANES; lane++) begin
+        lists[lane] = '{0, 1, 2, 3, 4, 2, 2};
+        while (lists[lane].size() < 32)
+          lists[lane].push_back(random_range(0, 4));
+        shuffle(lists[lane]);
+      end
+      gather = page_list_gather(20'h0_0F2F, base, stride, lists);
+      tally_hits(gather, expected);
+      send(gather);
+    end
+    foreach (hole[lane])
+      pages.unmap(20'h0_0F2F, hole[lane]);
+    poll_register(STATUS, 32'h0000_FF00, 32'h0000_FF00, "hits fault: every lane records");
+
+    // Every row is taken while the faulted rows wait, and the count then holds
+    for (int lane = 0; lane < LANES; lane++)
+      poll_register(lane_register(lane, WINDOW_HITS), 32'hFFFF_FFFF, 32'(expected[lane]),
+                    $sformatf("hits fault: lane %0d rows joining a faulted page", lane));
+    cycles(1000);
+    expect_window_hits(expected, "hits fault, rows waiting for a replay");
+    if (tiles_received != held_tiles)
+      fail("hits fault: a tile was sent while its rows waited for a replay");
+
+    // A replay of lane 2 with its page still unmapped faults again and counts nothing
+    pop_fault(2, 1, hole[2], 1, "hits fault first record");
+    ring_write(lane_register(2, REPLAY), 32'h1);
+    poll_register(lane_register(2, LANE_STATUS), 32'h2, 32'h2, "hits fault: fault recorded again");
+    pop_fault(2, 1, hole[2], 1, "hits fault second record");
+    cycles(500);
+    expect_window_hits(expected, "hits fault, replay that faults again");
+
+    // Map the pages and replay every lane
+    foreach (hole[lane])
+      pages.map(20'h0_0F2F, hole[lane], lane);
+    for (int lane = 0; lane < LANES; lane++) begin
+      if (lane != 2)
+        pop_fault(lane, 1, hole[lane], 1, "hits fault record");
+      ring_write(lane_register(lane, REPLAY), 32'h1);
+    end
+    wait_idle("hits fault replay");
+    expect_window_hits(expected, "hits fault, after the replay");
+
+    // A memory error in lanes 4 and 6: the row is read again on the replay but not counted
+    failing_lane = '{4, 6};
+    begin
+      int lists[LANES][$];
+      for (int lane = 0; lane < LANES; lane++)
+        repeat (32)
+          lists[lane].push_back(random_range(0, 4));
+      gather = page_list_gather(20'h0_0F2F, base, stride, lists);
+    end
+    foreach (failing_lane[i]) begin
+      int position;
+      position = failing_lane[i] + 8 * (5 + 7 * i);
+      gather.index[position] = 32'(32 * (gather.index[position] / 32) + 31);
+      failing[i] = read_address(gather, position);
+      for (int p = failing_lane[i]; p < gather.count; p += 8)
+        if (p != position && read_address(gather, p) == failing[i])
+          gather.index[p] = gather.index[p] - 1;
+      memory_control[failing_lane[i]].error_beat[failing[i]] = 1 + i;
+      memory_control[failing_lane[i]].error_reads[failing[i]] = 1;
+    end
+    tally_hits(gather, expected);
+    send(gather);
+    poll_register(STATUS, 32'h0000_5000, 32'h0000_5000, "hits fault: memory errors recorded");
+    foreach (failing_lane[i]) begin
+      pop_fault(failing_lane[i], 2, failing[i][39:12], 0, "hits fault error record");
+      ring_write(lane_register(failing_lane[i], REPLAY), 32'h1);
+    end
+    wait_idle("hits fault memory errors");
+    foreach (failing_lane[i])
+      expect_register(lane_register(failing_lane[i], ROWS_FAILED), 32'hFFFF_FFFF, 32'h1,
+                      $sformatf("lane %0d ROWS_FAILED", failing_lane[i]));
+    expect_window_hits(expected, "hits fault, after the memory error replay");
+    check_window_model("hits fault", 1);
+    check_counters("hits fault");
+  endtask
+
+  // Invalidates between rows and against open rows. Every lane reads the same pages of one
+  // table and sees the same list, so the expected count is the same in every lane.
+  task automatic test_hits_invalidate();
+    bit [47:0]  base;
+    bit [19:0]  pasid;
+    bit [35:0]  page[5];
+    int         expected[LANES];
+    int         step_hits;
+    int         reads_before[LANES];
+    longint     start;
+    bit         issued;
+
+    base = 48'h0000_6C00_0000;
+    pasid = 20'h0_0C1C;
+    for (int k = 0; k < 5; k++)
+      page[k] = (base >> 12) + 48'(k);
+    for (int lane = 0; lane < LANES; lane++) begin
+      memory_control[lane].latency_min = 20;
+      memory_control[lane].latency_max = 80;
+      expected[lane] = 0;
+    end
+
+    // Open rows on pages 0 and 1 held in memory while page 0 is invalidated. Its entry is left
+    // stale and still matches, so later rows on page 0 count.
+    for (int lane = 0; lane < LANES; lane++) begin
+      memory_control[lane].hold_rvalid = 1;
+      reads_before[lane] = memory_control[lane].read_count;
+    end
+    send_same_lists(pasid, base, '{0, 0, 0, 0, 1, 1, 1, 1}, expected, 6);
+    start = eclk_cycles;
+    do begin
+      cycles(20);
+      issued = 1;
+      for (int lane = 0; lane < LANES; lane++)
+        if (memory_control[lane].read_count - reads_before[lane] < 8)
+          issued = 0;
+    end while (!issued && eclk_cycles - start < 5000);
+    if (!issued)
+      fail("hits invalidate: the rows on pages 0 and 1 were not all read");
+    invalidate(pasid, 1, page[0], 0);
+    cycles(300);
+    expect_register(INV_STATUS, 32'h3, 32'h1, "hits invalidate: INV_STATUS with rows open");
+    send_same_lists(pasid, base, '{0, 0, 0, 1, 1}, expected, 5);
+    cycles(200);
+    for (int lane = 0; lane < LANES; lane++)
+      memory_control[lane].hold_rvalid = 0;
+    wait_invalidate("hits invalidate with open rows");
+    wait_idle("hits invalidate with open rows");
+    expect_window_hits(expected, "hits invalidate, stale entry with open rows");
+
+    // Invalidate page 2 while its walk is held. Rows that arrive meanwhile join the stale entry.
+    iommu_hold[{pasid, page[2]}] = 1;
+    send_same_lists(pasid, base, '{2}, expected, 0);
+    start = eclk_cycles;
+    while (!iommu_waiting.exists({pasid, page[2]}) && eclk_cycles - start < 5000)
+      @(posedge eclk);
+    if (!iommu_waiting.exists({pasid, page[2]}))
+      fail("hits invalidate: no walk for page 2 outstanding");
+    invalidate(pasid, 1, page[2], 0);
+    cycles(200);
+    send_same_lists(pasid, base, '{2, 2, 0}, expected, 3);
+    cycles(200);
+    iommu_hold.delete({pasid, page[2]});
+    wait_invalidate("hits invalidate with a walk held");
+    wait_idle("hits invalidate with a walk held");
+    expect_window_hits(expected, "hits invalidate, stale entry with a walk held");
+
+    // Page 4 is left stale with no row joining it, and still matches after its rows are written
+    for (int lane = 0; lane < LANES; lane++) begin
+      memory_control[lane].hold_rvalid = 1;
+      reads_before[lane] = memory_control[lane].read_count;
+    end
+    send_same_lists(pasid, base, '{4, 4}, expected, 1);
+    start = eclk_cycles;
+    do begin
+      cycles(20);
+      issued = 1;
+      for (int lane = 0; lane < LANES; lane++)
+        if (memory_control[lane].read_count - reads_before[lane] < 2)
+          issued = 0;
+    end while (!issued && eclk_cycles - start < 5000);
+    invalidate(pasid, 1, page[4], 0);
+    cycles(300);
+    for (int lane = 0; lane < LANES; lane++)
+      memory_control[lane].hold_rvalid = 0;
+    wait_invalidate("hits invalidate page 4");
+    wait_idle("hits invalidate page 4");
+    send_same_lists(pasid, base, '{4}, expected, 1);
+    wait_idle("hits invalidate stale page 4");
+    expect_window_hits(expected, "hits invalidate, stale entry after its rows");
+
+    // A page invalidate between rows frees the entry, and the next row on it allocates again
+    invalidate(pasid, 1, page[1], 0);
+    wait_invalidate("hits invalidate page 1");
+    send_same_lists(pasid, base, '{1, 1, 1, 0, 2}, expected, 4);
+    wait_idle("hits invalidate between rows");
+    expect_window_hits(expected, "hits invalidate, page invalidate between rows");
+
+    // A context invalidate between rows frees every entry of the context
+    invalidate(pasid, 0, 0, 0);
+    wait_invalidate("hits invalidate context");
+    send_same_lists(pasid, base, '{0, 1, 2, 0, 3, 4}, expected, 1);
+    wait_idle("hits invalidate context");
+    expect_window_hits(expected, "hits invalidate, context invalidate between rows");
+    check_counters("hits invalidate");
+  endtask
+
+  // Send one list of pages to every lane of a shared table, and add its hits
+  task automatic send_same_lists(bit [19:0] pasid, bit [47:0] base, int list[$],
+                                 inout int expected[LANES], input int hits);
+    int lists[LANES][$];
+    foreach (lists[lane]) begin
+      lists[lane] = list;
+      expected[lane] += hits;
+    end
+    send(page_list_gather(pasid, base, 48'h0, lists));
+  endtask
+
+  // Null rows never count
+  task automatic test_hits_null();
+    bit [47:0]  base;
+    bit [47:0]  stride;
+    gdma_gather gather;
+    int         expected[LANES];
+    int         lists[LANES][$];
+
+    base = 48'h0000_4E00_0000;
+    stride = 48'h0000_0100_0000;
+    forget_hits(expected);
+
+    // A gather of null rows only
+    gather = table_gather(20'h0_0D1D, 40, base, stride, 2, 100);
+    tally_hits(gather, expected);
+    send(gather);
+    wait_idle("hits null, null rows only");
+    expect_window_hits(expected, "hits null, null rows only");
+
+    // A null lane, null rows between rows of one page, no null rows, and random null rows
+    lists[0] = '{-1, -1, -1, -1, -1, -1, -1, -1};
+    lists[1] = '{0, -1, -1, 0, -1, 0, -1, -1, 0};
+    lists[2] = '{0, 1, 2, 0, 1, 2, 2, 2, 1, 0, 0, 1};
+    for (int lane = 3; lane < LANES; lane++)
+      repeat (24)
+        lists[lane].push_back(chance(40) ? -1 : random_range(0, 3));
+    gather = page_list_gather(20'h0_0D1D, base, stride, lists);
+
+    // Index FFFFFFFE is a row, one below the null index
+    gather.index[5 + 8 * 3] = 32'hFFFF_FFFE;
+    gather.index[5 + 8 * 7] = 32'hFFFF_FFFE;
+    map_gather(gather);
+    tally_hits(gather, expected);
+    send(gather);
+    wait_idle("hits null, mixed");
+    expect_window_hits(expected, "hits null, mixed");
+
+    // A short gather, whose last beat carries random words past its count
+    gather = table_gather(20'h0_0D1D, 13, base, stride, 3, 30);
+    map_gather(gather);
+    tally_hits(gather, expected);
+    send(gather);
+
+    // An early idx_tlast: the missing positions are null
+    gather = table_gather(20'h0_0D1D, 64, base, stride, 3, 0);
+    map_gather(gather);
+    index_data.push_back(gather.descriptor());
+    index_user.push_back(1);
+    index_last.push_back(0);
+    for (int k = 0; k < 2; k++) begin
+      index_data.push_back(gather.index_beat(k));
+      index_user.push_back(0);
+      index_last.push_back(k == 1);
+    end
+    for (int p = 16; p < 64; p++)
+      gather.index[p] = NULL_INDEX;
+    tally_hits(gather, expected);
+    count_rows(gather);
+    model.add(gather);
+    wait_idle("hits null, short gathers");
+    expect_register(STATUS, 32'h10, 32'h10, "STATUS malformed after an early idx_tlast");
+    ring_write(STATUS, 32'h10);
+    expect_window_hits(expected, "hits null, short gathers");
+    check_window_model("hits null", 1);
+    check_counters("hits null");
+  endtask
+
+  // A stalled row counts once, when it is taken
+  task automatic test_hits_stall();
+    bit [47:0]  base;
+    bit [47:0]  stride;
+    gdma_gather gather;
+    int         expected[LANES];
+    bit [31:0]  first[LANES];
+    bit [31:0]  second[LANES];
+    int         held_tiles;
+    int         lists[LANES][$];
+    int         reads_before[LANES];
+    longint     start;
+    bit         issued;
+
+    base = 48'h0000_3C00_0000;
+    stride = 48'h0000_0100_0000;
+    for (int lane = 0; lane < LANES; lane++) begin
+      memory_control[lane].latency_min = 30;
+      memory_control[lane].latency_max = 150;
+    end
+    forget_hits(expected);
+
+    // Four tiles behind a stopped tile stream. How many rows the lanes take before the stream
+    // moves is not fixed, so the count is only bounded until it does.
+    tile_stall = 1;
+    held_tiles = tiles_received;
+    for (int g = 0; g < 4; g++) begin
+      gather = table_gather(20'h0_0E2E, 256, base, stride, 6, 10);
+      map_gather(gather);
+      tally_hits(gather, expected);
+      send(gather);
+    end
+    cycles(3000);
+    read_window_hits(first);
+    cycles(2000);
+    read_window_hits(second);
+    for (int lane = 0; lane < LANES; lane++)
+      if (first[lane] > second[lane] || second[lane] > 32'(expected[lane]))
+        fail($sformatf("hits stall: lane %0d counted %0d then %0d behind the stopped stream, at most %0d",
+                       lane, first[lane], second[lane], expected[lane]));
+    note($sformatf("hits stall: %0d %0d %0d %0d %0d %0d %0d %0d hits behind the stopped tile stream",
+                   second[0], second[1], second[2], second[3], second[4], second[5], second[6],
+                   second[7]));
+    if (tiles_received != held_tiles)
+      fail("hits stall: a tile was sent while the tile stream was stopped");
+    tile_ready_percent = 35;
+    tile_stall = 0;
+    wait_idle("hits stall, tile stream");
+    expect_window_hits(expected, "hits stall, tile stream");
+    check_window_model("hits stall, tile stream", 1);
+
+    // Sixteen pages with two rows each fill the window while their reads are held. The row on
+    // page 17 then waits for an entry and is not counted until it takes page 1's, which is the
+    // first to have no open rows. Pages 14 to 16 keep their entries, page 18 takes page 2's.
+    reset_all();
+    for (int lane = 0; lane < LANES; lane++) begin
+      lists[lane].delete();
+      for (int k = 1; k <= 16; k++) begin
+        lists[lane].push_back(k);
+        lists[lane].push_back(k);
+      end
+      lists[lane] = {lists[lane], 17, 16, 17, 15, 16, 18, 18, 14, 17};
+      memory_control[lane].hold_rvalid = 1;
+      reads_before[lane] = memory_control[lane].read_count;
+    end
+    tile_ready_percent = 100;
+    gather = page_list_gather(20'h0_0E3E, base + 48'h0010_0000, stride, lists);
+    send(gather);
+    start = eclk_cycles;
+    do begin
+      cycles(20);
+      issued = 1;
+      for (int lane = 0; lane < LANES; lane++)
+        if (memory_control[lane].read_count - reads_before[lane] < 32)
+          issued = 0;
+    end while (!issued && eclk_cycles - start < 5000);
+    if (!issued)
+      fail("hits stall: the lanes did not issue the 32 reads of the full window");
+    cycles(500);
+    for (int lane = 0; lane < LANES; lane++)
+      expected[lane] = 16;
+    expect_window_hits(expected, "hits stall, full window");
+    cycles(1000);
+    expect_window_hits(expected, "hits stall, full window later");
+    for (int lane = 0; lane < LANES; lane++)
+      memory_control[lane].hold_rvalid = 0;
+    wait_idle("hits stall, full window");
+    for (int lane = 0; lane < LANES; lane++)
+      expected[lane] = 16 + 7;
+    expect_window_hits(expected, "hits stall, after the full window");
+    check_counters("hits stall");
+  endtask
+
+  // Send one page to every lane and wait for its tile, so that each row meets a window with no
+  // open rows, and compare each lane with the model's window
+  task automatic hits_row(bit [19:0] pasid, int page_number, string label);
+    gdma_gather gather;
+    bit [31:0]  value;
+    gather = page_beats(pasid, 48'h0004_0000_0000, '{page_number});
+    for (int lane = 0; lane < LANES; lane++)
+      void'(translation[lane].row(pasid, page_of(gather, lane)));
+    send(gather);
+    wait_tiles(label);
+    for (int lane = 0; lane < LANES; lane++) begin
+      ring_read(lane_register(lane, WINDOW_HITS), value);
+      if (value != 32'(translation[lane].hits))
+        fail($sformatf("%s, page %0d: lane %0d WINDOW_HITS %0d, the model %0d", label,
+                       page_number, lane, value, translation[lane].hits));
+    end
+  endtask
+
+  // A page that comes back after its entry was reused allocates again
+  task automatic test_hits_evict();
+    bit [31:0] config_value;
+    int        expected[LANES];
+
+    ring_read(CONFIG, config_value);
+    window_entries = config_value[7:0];
+    for (int lane = 0; lane < LANES; lane++)
+      translation[lane].reset(window_entries);
+    mark_utlb_misses();
+    for (int k = 0; k < window_entries; k++)
+      hits_row(20'h0_0A1A, k, "hits evict, new pages");
+    for (int k = 0; k < window_entries / 2; k++)
+      hits_row(20'h0_0A1A, k, "hits evict, held pages");
+    for (int k = window_entries; k < window_entries + window_entries / 2; k++)
+      hits_row(20'h0_0A1A, k, "hits evict, pages past the window");
+
+    // Page 8 takes page 0's entry, page 0 then takes page 1's, and page 2 is still held
+    hits_row(20'h0_0A1A, window_entries / 2, "hits evict, evicted page");
+    hits_row(20'h0_0A1A, 0, "hits evict, page back after its entry was reused");
+    hits_row(20'h0_0A1A, 2, "hits evict, page still held");
+    hits_row(20'h0_0A1A, 1, "hits evict, second page back");
+    for (int lane = 0; lane < LANES; lane++)
+      expected[lane] = window_entries / 2 + 1;
+    expect_window_hits(expected, "hits evict");
+    check_micro_tlb_misses("hits evict");
+    wait_idle("hits evict");
+    check_counters("hits evict");
+  endtask
+
+  // An eclk reset alone in mid-traffic clears the count, three times at different phases of
+  // eclk. A read sent in the first rclk cycle after each reset is refused with retry or
+  // answered with 0. An rclk or mclk reset alone leaves the count.
+  task automatic test_hits_ereset();
+    bit [47:0]        base;
+    bit [47:0]        stride;
+    gdma_gather       gather;
+    gdma_ring_request request;
+    int               expected[LANES];
+    real              phase[3];
+    bit [31:0]        value;
+    longint           start;
+
+    base = 48'h0000_9E00_0000;
+    stride = 48'h0000_0100_0000;
+    phase = '{0.23, 0.61, 0.87};
+    for (int lane = 0; lane < LANES; lane++) begin
+      memory_control[lane].latency_min = 30;
+      memory_control[lane].latency_max = 120;
+    end
+    for (int round = 0; round < 3; round++) begin
+      string label;
+      int    tiles_before;
+      label = $sformatf("hits ereset %0d", round);
+      tile_ready_percent = 60;
+      tiles_before = tiles_received;
+      for (int g = 0; g < 4; g++) begin
+        gather = table_gather(20'h0_0E1E, 256, base, stride, 3, 5);
+        map_gather(gather);
+        send(gather);
+      end
+      start = eclk_cycles;
+      while (tiles_received == tiles_before && eclk_cycles - start < 20000)
+        @(posedge eclk);
+      cycles(random_range(0, 40));
+      ring_read(lane_register(round, WINDOW_HITS), value);
+      if (value == 0)
+        fail($sformatf("%s: lane %0d counted no hits before the reset", label, round));
+
+      // Reset the eclk domain alone, away from a clock edge
+      @(posedge eclk);
+      #(phase[round]);
+      erst_epoch++;
+      erst_n = 0;
+      model.lose_all();
+      flush_index();
+      note($sformatf("%s: erst_n asserted in mid-traffic, lane %0d had %0d hits", label, round,
+                     value));
+      #(30);
+      @(posedge eclk);
+      #(0.1);
+      rebase_counts();
+      forget_hits(expected);
+      request = new;
+      request.address = lane_register(7 - round, WINDOW_HITS);
+      erst_n = 1;
+      ring_queue.push_back(request);
+      while (!request.done)
+        @(posedge rclk);
+      if (request.error || request.read_data !== 32'h0)
+        fail($sformatf("%s: first read after the reset gave %h, error %b", label,
+                       request.read_data, request.error));
+      note($sformatf("%s: first read after the reset refused %0d times, then read %0d", label,
+                     request.retries, request.read_data));
+      wait_ready(label);
+      expect_window_hits(expected, $sformatf("%s, after the reset", label));
+
+      // Count again from zero
+      for (int g = 0; g < 2; g++) begin
+        gather = table_gather(20'h0_0E1E, 200, base, stride, 3 + round, 5);
+        map_gather(gather);
+        tally_hits(gather, expected);
+        send(gather);
+      end
+      wait_idle(label);
+      expect_window_hits(expected, $sformatf("%s, traffic after the reset", label));
+    end
+
+    // An rclk reset alone and an mclk reset alone leave the count
+    rrst_n = 0;
+    #(30);
+    @(posedge rclk);
+    #(0.2);
+    rrst_n = 1;
+    repeat (12)
+      @(posedge rclk);
+    expect_window_hits(expected, "hits ereset, after an rclk reset");
+    @(posedge mclk);
+    #(0.2);
+    mrst_n = 0;
+    #(10);
+    @(posedge mclk);
+    #(0.1);
+    mrst_n = 1;
+    cycles(100);
+    expect_window_hits(expected, "hits ereset, after an mclk reset");
+    gather = table_gather(20'h0_0E1E, 256, base, stride, 5, 5);
+    map_gather(gather);
+    tally_hits(gather, expected);
+    send(gather);
+    wait_idle("hits ereset, traffic after the mclk reset");
+    expect_window_hits(expected, "hits ereset, traffic after the mclk reset");
+    check_window_model("hits ereset", 1);
+    check_counters("hits ereset", 0);
+  endtask
+
+  // Release 1.2 registers: CONFIG revision, WINDOW_HITS in every lane, the rest unmapped
+  task automatic test_revision();
+    bit [31:0] value;
+    bit        error;
+    int        expected[LANES];
+
+    ring_read(CONFIG, value);
+    model.check_config(value, "revision");
+    note($sformatf("revision: CONFIG reads %h, revision %0d", value, value[23:16]));
+    if (value[23:16] != 8'd1)
+      fail($sformatf("revision: CONFIG bits 23:16 read %0d, expected 1", value[23:16]));
+    ring_write(CONFIG, 32'h0000_0000);
+    expect_register(CONFIG, 32'hFFFF_FFFF, value, "CONFIG after a write");
+
+    // Word 9 of every lane answers, reads 0 after reset and ignores writes
+    for (int lane = 0; lane < LANES; lane++) begin
+      ring_access(0, lane_register(lane, WINDOW_HITS), 32'h0, value, error);
+      if (error || value !== 0)
+        fail($sformatf("revision: read of %h gave %h, error %b", lane_register(lane, WINDOW_HITS),
+                       value, error));
+      ring_write(lane_register(lane, WINDOW_HITS), 32'hFFFF_FFFF);
+      expect_register(lane_register(lane, WINDOW_HITS), 32'hFFFF_FFFF, 32'h0,
+                      $sformatf("lane %0d WINDOW_HITS after a write", lane));
+    end
+
+    // Lane offsets 0x28 to 0x3C stay unmapped, and so does a byte address inside word 9
+    for (int lane = 0; lane < LANES; lane++) begin
+      bit [13:0] unmapped[$];
+      for (int offset = 14'h28; offset <= 14'h3C; offset += 4)
+        unmapped.push_back(lane_register(lane, 14'(offset)));
+      unmapped.push_back(lane_register(lane, 14'h26));
+      foreach (unmapped[i]) begin
+        ring_access(0, unmapped[i], 32'h0, value, error);
+        if (!error || value !== 0)
+          fail($sformatf("revision: read of unmapped %h gave %h, error %b", unmapped[i], value,
+                         error));
+        ring_access(1, unmapped[i], 32'hFFFF_FFFF, value, error);
+        if (!error)
+          fail($sformatf("revision: write of unmapped %h answered without error", unmapped[i]));
+      end
+    end
+
+    // Writes leave a count that has moved
+    forget_hits(expected);
+    begin
+      gdma_gather gather;
+      gather = table_gather(20'h0_0C4C, 96, 48'h0000_2A00_0000, 48'h0000_0010_0000, 1, 0);
+      map_gather(gather);
+      tally_hits(gather, expected);
+      send(gather);
+    end
+    wait_idle("revision gather");
+    expect_window_hits(expected, "revision, after a gather");
+    for (int lane = 0; lane < LANES; lane++) begin
+      ring_write(lane_register(lane, WINDOW_HITS), 32'h0);
+      ring_write(lane_register(lane, WINDOW_HITS), 32'h5A5A_5A5A);
+    end
+    expect_window_hits(expected, "revision, after writes");
+    check_counters("revision");
+  endtask
+
+`ifdef GDMA_BENCH_PRELOAD
+  // Load a lane's WINDOW_HITS through the RTL hierarchy, between eclk edges
+  task automatic preload_window_hits(int lane, bit [31:0] value);
+    case (lane)
+      0: dut.u_lane0.u_registers.u_window_hits.part = value;
+      1: dut.u_lane1.u_registers.u_window_hits.part = value;
+      2: dut.u_lane2.u_registers.u_window_hits.part = value;
+      3: dut.u_lane3.u_registers.u_window_hits.part = value;
+      4: dut.u_lane4.u_registers.u_window_hits.part = value;
+      5: dut.u_lane5.u_registers.u_window_hits.part = value;
+      6: dut.u_lane6.u_registers.u_window_hits.part = value;
+      7: dut.u_lane7.u_registers.u_window_hits.part = value;
+      default: ;
+    endcase
+  endtask
+`endif
+
+  // The count wraps from a preloaded value. The preload names RTL instances, so it is built
+  // only with GDMA_BENCH_PRELOAD defined, and this test fails without it.
+  task automatic test_hits_wrap();
+`ifndef GDMA_BENCH_PRELOAD
+    fail("hits wrap: the bench was built without GDMA_BENCH_PRELOAD, so the count cannot be preloaded");
+`else
+    bit [31:0]  preload[LANES];
+    int         expected[LANES];
+    gdma_gather gather;
+    bit [31:0]  value;
+
+    preload = '{32'hFFFF_FFF0, 32'hFFFF_FFFF, 32'hFFFF_FFE8, 32'h00FF_FFF8, 32'h0000_FFFC,
+                32'h0000_00FE, 32'h7FFF_FFFF, 32'hFFFF_FF00};
+    forget_hits(expected);
+    @(negedge eclk);
+    for (int lane = 0; lane < LANES; lane++)
+      preload_window_hits(lane, preload[lane]);
+    cycles(4);
+    for (int lane = 0; lane < LANES; lane++)
+      expect_register(lane_register(lane, WINDOW_HITS), 32'hFFFF_FFFF, preload[lane],
+                      $sformatf("hits wrap: lane %0d preloaded", lane));
+    for (int g = 0; g < 2; g++) begin
+      gather = table_gather(20'h0_0F3F, 256, 48'h0000_7E00_0000, 48'h0000_0100_0000, 3, 5);
+      map_gather(gather);
+      tally_hits(gather, expected);
+      send(gather);
+    end
+    wait_idle("hits wrap");
+    for (int lane = 0; lane < LANES; lane++) begin
+      ring_read(lane_register(lane, WINDOW_HITS), value);
+      if (value !== preload[lane] + 32'(expected[lane]))
+        fail($sformatf("hits wrap: lane %0d reads %h, expected %h plus %0d hits, %h", lane, value,
+                       preload[lane], expected[lane], preload[lane] + 32'(expected[lane])));
+    end
+    note($sformatf("hits wrap: %s hits added to the preloaded counts", show_counts(expected)));
+`endif
+  endtask
+
+  // Run each window-hit test in a process of its own. The simulator expands every task that a
+  // process calls into one function, and the bench took several times longer to build with
+  // these tests called from the main block.
+  bit hits_ready = 0;
+  bit hits_over = 0;
+
+  initial begin
+    wait (hits_ready);
+    if (test_name == "window_hits") begin
+      test_window_hits();
+      hits_over = 1;
+    end
+  end
+
+  initial begin
+    wait (hits_ready);
+    if (test_name == "hits_fault") begin
+      test_hits_fault();
+      hits_over = 1;
+    end
+  end
+
+  initial begin
+    wait (hits_ready);
+    if (test_name == "hits_invalidate") begin
+      test_hits_invalidate();
+      hits_over = 1;
+    end
+  end
+
+  initial begin
+    wait (hits_ready);
+    if (test_name == "hits_null") begin
+      test_hits_null();
+      hits_over = 1;
+    end
+  end
+
+  initial begin
+    wait (hits_ready);
+    if (test_name == "hits_stall") begin
+      test_hits_stall();
+      hits_over = 1;
+    end
+  end
+
+  initial begin
+    wait (hits_ready);
+    if (test_name == "hits_evict") begin
+      test_hits_evict();
+      hits_over = 1;
+    end
+  end
+
+  initial begin
+    wait (hits_ready);
+    if (test_name == "hits_ereset") begin
+      test_hits_ereset();
+      hits_over = 1;
+    end
+  end
+
+  initial begin
+    wait (hits_ready);
+    if (test_name == "hits_wrap") begin
+      test_hits_wrap();
+      hits_over = 1;
+    end
+  end
+
+  initial begin
+    wait (hits_ready);
+    if (test_name == "revision") begin
+      test_revision();
+      hits_over = 1;
+    end
+  end
+
+
   initial begin
     int seed;
     int timeout_us;
@@ -2356,6 +3307,11 @@ module gdma_tb;
       "micro_tlb":    test_micro_tlb();
       "ring":         test_ring();
       "latency":      test_latency();
+      "window_hits", "hits_fault", "hits_invalidate", "hits_null", "hits_stall", "hits_evict",
+      "hits_ereset", "hits_wrap", "revision": begin
+        hits_ready = 1;
+        wait (hits_over);
+      end
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
