--- a/tb/lanarkite_ra_probes.sv
+++ b/tb/lanarkite_ra_probes.sv
@@ -93,3 +93,93 @@
   .read_enable     (read_enable),
   .macro_read_data (macro_read_data)
 );
+
+// Early drops of revision C in each coder. The selector reads `dropped` once a half's lengths are in,
+// so a drop that came later would discard words of a segment whose leaf carries the full length. We hold
+// the queue's drop input steady from the edge after lengths_ready until the next start into the half,
+// and `dropped`, loaded at that edge, equal to it. A stall request must come from a kept half at the
+// window's top plane.
+module ra_ht_coder_probes (
+  input logic       clk,
+  input logic       clear,
+  input logic       block_start,
+  input logic       half,
+  input logic       lengths_ready,
+  input logic       drain_half,
+  input logic [1:0] drop,
+  input logic       dropped,
+  input logic       block_coarsest,
+  input logic [1:0] coding,
+  input logic [1:0] drained,
+  input logic       stall_request
+);
+
+  logic [1:0] latched;
+  logic       reported_half;
+  logic [1:0] top;
+  logic       start_seen;
+  logic       start_half;
+
+  always_ff @(posedge clk) begin
+    if (clear) begin
+      latched <= '0;
+      reported_half <= 1'b0;
+      top <= '0;
+      start_seen <= 1'b0;
+    end else begin
+      if (block_start) latched[half] <= 1'b0;
+      if (lengths_ready) begin
+        latched[drain_half] <= 1'b1;
+        reported_half <= drain_half;
+      end
+
+      // block_coarsest loads at the start edge
+      start_seen <= block_start;
+      if (block_start) start_half <= half;
+      if (start_seen) top[start_half] <= block_coarsest;
+    end
+  end
+
+  for (genvar h = 0; h < 2; h++) begin : gen_half
+    assert property (@(posedge clk) disable iff (clear) $rose(drop[h]) |-> !latched[h])
+      else begin
+        lanarkite_ra_tb.miss($sformatf("%m: half %0d dropped after its lengths_ready", h));
+        $error("drop after lengths_ready");
+      end
+  end
+
+  assert property (@(posedge clk) disable iff (clear) $past(lengths_ready) |-> dropped == drop[reported_half])
+    else begin
+      lanarkite_ra_tb.miss($sformatf("%m: dropped %0d, but the queue's drop of half %0d is %0d", $sampled(dropped),
+                                     $sampled(reported_half), $sampled(drop[reported_half])));
+      $error("dropped differs from the half's drop");
+    end
+
+  // the first cycle after a start has no words yet, and top is loaded at its end
+  logic [1:0] open_top;
+  assign open_top = (coding | ~drained) & ~drop & top;
+
+  assert property (@(posedge clk) disable iff (clear) stall_request |-> open_top != 2'b00)
+    else begin
+      lanarkite_ra_tb.miss($sformatf(
+          "%m: stall request with no kept half at the window's top plane (coding %b, drained %b, drop %b, top %b)",
+          $sampled(coding), $sampled(drained), $sampled(drop), $sampled(top)));
+      $error("stall request from a candidate below the top plane");
+    end
+
+endmodule
+
+bind ra_ht_coder ra_ht_coder_probes drop_probes (
+  .clk            (coder_clk),
+  .clear          (clear),
+  .block_start    (block_start),
+  .half           (half),
+  .lengths_ready  (lengths_ready),
+  .drain_half     (drain_half),
+  .drop           (drop_now),
+  .dropped        (dropped),
+  .block_coarsest (block_coarsest),
+  .coding         (coding),
+  .drained        (drained),
+  .stall_request  (queue_nearly_full)
+);
--- a/tb/lanarkite_ra_tb.sv
+++ b/tb/lanarkite_ra_tb.sv
@@ -105,6 +105,7 @@
   string test_name;
   string case_dir;
   string records_file;
+  bit expect_a;
   logic [103:0] beats [MAX_BEATS];
   logic [31:0] records [MAX_RECORDS * RECORD_WORDS];
   logic [39:0] ring_config [1024];
@@ -204,6 +205,12 @@
     return rec(block, 49 + 4 * plane);
   endfunction
 
+  // Revision C drops a candidate that the dense-content rule marks, unless it is the coarsest plane of
+  // its window. Sit-outs leave out the finest planes, so the coarsest coded plane is always the window's.
+  function automatic bit candidate_dense(input int block, input int plane);
+    return rec(block, 48 + 4 * plane)[29];
+  endfunction
+
   // selection formulas
   function automatic longint share_of(input int block, input longint budget);
     longint product;
@@ -239,27 +246,52 @@
     return (base + num_coders > mb_of(block)) ? mb_of(block) - base : num_coders;
   endfunction
 
-  function automatic bit fits(input int block, input int plane, input longint budget);
+  function automatic bit rule_dropped(input int block, input int plane, input longint budget);
+    return candidate_dense(block, plane) && plane != window_base(block, budget) + window_size(block, budget) - 1;
+  endfunction
+
+  // the fit with the drop rule, or as it would be without it
+  function automatic bit fits_with(input int block, input int plane, input longint budget, input bit rule);
     longint limit;
     int length;
     limit = share_of(block, budget);
     length = candidate_length(block, plane);
-    return candidate_coded(block, plane) && !candidate_dropped(block, plane) && length <= limit
-           && longint'(length) <= budget;
+    return candidate_coded(block, plane) && !candidate_dropped(block, plane)
+           && !(rule && rule_dropped(block, plane, budget)) && length <= limit && longint'(length) <= budget;
+  endfunction
+
+  function automatic bit fits(input int block, input int plane, input longint budget);
+    return fits_with(block, plane, budget, 1'b1);
   endfunction
 
   // finest fitting plane from base + skip upwards, -1 if none
-  function automatic int finest_fit(input int block, input longint budget, input int skip);
+  function automatic int finest_fit_with(input int block, input longint budget, input int skip, input bit rule);
     int base;
     int size;
     base = window_base(block, budget);
     size = window_size(block, budget);
     for (int q = base + skip; q < base + size; q++) begin
-      if (fits(block, q, budget)) return q;
+      if (fits_with(block, q, budget, rule)) return q;
     end
     return -1;
   endfunction
 
+  function automatic int finest_fit(input int block, input longint budget, input int skip);
+    return finest_fit_with(block, budget, skip, 1'b1);
+  endfunction
+
+  // Planes that the drop rule costs a block at its budget, whatever the sit-outs: -1 when the rule
+  // leaves no candidate that fits though one would fit without it
+  function automatic int rule_cost(input int block, input longint budget);
+    int kept;
+    int nominal;
+    kept = finest_fit_with(block, budget, 0, 1'b1);
+    nominal = finest_fit_with(block, budget, 0, 1'b0);
+    if (nominal < 0) return 0;
+    if (kept < 0) return -1;
+    return kept - nominal;
+  endfunction
+
   // A block starts once MIN_FREE_CODERS coders have a free half, and the planes left out are the finest
   // ones of the window. This is the only place that holds the sit-out rule.
   localparam int MIN_FREE_CODERS = 1;
@@ -299,6 +331,7 @@
   bit resolved_included [MAX_RECORDS];
   int resolved_plane [MAX_RECORDS];
   int resolved_length [MAX_RECORDS];
+  int resolved_lost [MAX_RECORDS];
   int passovers;
   int left_out_planes;
   int most_left_out_planes;
@@ -364,6 +397,10 @@
       reason = $sformatf("plane %0d was dropped in the model (Lm+Le+Lv > 2048)", plane);
       return -1;
     end
+    if (rule_dropped(block, plane, start_budget)) begin
+      reason = $sformatf("plane %0d was dropped in the model by the dense-content rule", plane);
+      return -1;
+    end
     if (!fits(block, plane, start_budget)) begin
       reason = $sformatf("plane %0d len %0d does not fit S %0d B %0d", plane, length,
                          share_of(block, start_budget), start_budget);
@@ -399,6 +436,8 @@
     resolved_included[block] = 1'b0;
     resolved_plane[block] = -1;
     resolved_length[block] = 0;
+    resolved_lost[block] = rule_cost(block, start_budget);
+    if (resolved_lost[block] < 0) miss({"sent empty by the drop rule: ", describe(block, start_budget)});
     budget = start_budget;
     blocks_empty_seen++;
     most_left_out_planes += most_left_out(block, start_budget);
@@ -450,6 +489,7 @@
           resolved_included[next_block] = 1'b1;
           resolved_plane[next_block] = plane;
           resolved_length[next_block] = length;
+          resolved_lost[next_block] = rule_cost(next_block, budget_at(next_block, best == 1));
           ntb_other_taken[next_block] = (best == 1);
           budget = budget_at(next_block, best == 1) - longint'(length);
           blocks_coded_seen++;
@@ -1249,6 +1289,20 @@
       for (int k = first_block; k < stop_block; k++) bytes += resolved_length[k];
       $display("NOTE %s mean of %0d bytes a block over the measured blocks", part, bytes / (stop_block - first_block));
     end
+    begin
+      int lost;
+      int losing;
+      lost = 0;
+      losing = 0;
+      for (int k = first_block; k < stop_block; k++) begin
+        if (resolved_lost[k] > 0) begin
+          lost += resolved_lost[k];
+          losing++;
+        end
+      end
+      $display("NOTE %s planes lost per block %0.2f, %0d planes in %0d of %0d measured blocks", part,
+               real'(lost) / real'(stop_block - first_block), lost, losing, stop_block - first_block);
+    end
     return per_block;
   endfunction
 
@@ -1289,14 +1343,24 @@
 
   // The figure of sign-off comes from this run alone, so it plays the burst case after the workload
   // and reports the worse of the two.
+  // Revision C's figure also covers dense content, so the stall, dense and tail cases follow the burst
+  // case. The lanes case is left out, since no candidate of its dense blocks keeps the rate.
   task automatic run_workload();
-    int workload_cycles;
-    int burst_cycles;
-    play_workload(workload_cycles);
+    string parts [3] = '{"stall", "dense", "tail"};
+    int worst;
+    int cycles;
+    play_workload(worst);
     check_end_of_stream();
     next_case("burst");
-    play_groups("burst", burst_cycles);
-    $display("FIGURE cycles_per_block %0d", (burst_cycles > workload_cycles) ? burst_cycles : workload_cycles);
+    play_groups("burst", cycles);
+    if (cycles > worst) worst = cycles;
+    foreach (parts[i]) begin
+      check_end_of_stream();
+      next_case(parts[i]);
+      play_groups(parts[i], cycles);
+      if (cycles > worst) worst = cycles;
+    end
+    $display("FIGURE cycles_per_block %0d", worst);
   endtask
 
   task automatic run_burst();
@@ -1309,7 +1373,7 @@
   // sign-off takes its figure from the workload run.
   task automatic run_stall();
     int stall_cycles;
-    play_groups("stall", stall_cycles);
+    play_groups(test_name, stall_cycles);
   endtask
 
   // Each phase ends with a long input gap. By its end every block driven so far must have left, with the
@@ -1406,6 +1470,15 @@
     reg_expect(BUDGET, 32'(budget), "BUDGET at the end");
   endtask
 
+  // Revision C sends the coders case's dense blocks at planes 0 and 1 from coder 2, so the top case
+  // follows, with those blocks at the window's top plane in coders 0 and 1
+  task automatic run_coders();
+    run_exact();
+    check_end_of_stream();
+    next_case("top");
+    run_exact();
+  endtask
+
   // The prepare case needs its own TILE_BLOCKS and NTB, so it follows the predictor case after a reset
   task automatic run_predictor();
     run_exact();
@@ -1915,11 +1988,25 @@
     $finish;
   end
 
+  // Revision C's expectation stands beside A's in a file with _c before its extension, where the drop
+  // rule changes it. +expect=a keeps A's files, for A's RTL on the same content.
+  function automatic string expected_file(input string name);
+    string revision_name;
+    int handle;
+    if (expect_a) return name;
+    revision_name = {name.substr(0, name.len() - 5), "_c.hex"};
+    handle = $fopen({case_dir, revision_name}, "r");
+    if (handle == 0) return name;
+    $fclose(handle);
+    return revision_name;
+  endfunction
+
   // case vectors and the scoreboard of one case
   task automatic load_case(input string name, input string records_name);
     int n;
     case_dir = {"tests/cases/", name, "/"};
-    $readmemh({case_dir, "meta.hex"}, meta);
+    if (records_name == "") records_name = expected_file("blocks.hex");
+    $readmemh({case_dir, expected_file("meta.hex")}, meta);
     beat_count = int'(meta[0]);
     block_count = int'(meta[1]);
     phase_count = int'(meta[2]);
@@ -1956,17 +2043,19 @@
       resolved_included[b] = 1'b0;
       resolved_plane[b] = -1;
       resolved_length[b] = 0;
+      resolved_lost[b] = 0;
       ntb_other_taken[b] = 1'b0;
     end
     clear_scoreboard_counters();
-    $display("NOTE case %s: %0d beats, %0d blocks, %0d phases", name, beat_count, block_count, phase_count);
+    $display("NOTE case %s: %0d beats, %0d blocks, %0d phases, records %s", name, beat_count, block_count,
+             phase_count, records_name);
   endtask
 
   // the model's word stream for this coder count, in cases where no coder can sit out
   task automatic load_stream();
     if (exact_mode) begin
       stream_length = int'(meta[3 + num_coders - 2]);
-      $readmemh({case_dir, $sformatf("stream%0d.hex", num_coders)}, stream, 0, stream_length - 1);
+      $readmemh({case_dir, expected_file($sformatf("stream%0d.hex", num_coders))}, stream, 0, stream_length - 1);
     end
   endtask
 
@@ -1981,7 +2070,7 @@
     clocks(2);
     @(negedge clk);
     rst_n = 1'b1;
-    load_case(name, "blocks.hex");
+    load_case(name, "");
     load_stream();
     ring_clocks(8);
     reg_expect(CTRL, 32'h0, "CTRL after rst_n", 32'h1);
@@ -2030,7 +2119,11 @@
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
 
     // +records= names another records file of the case, such as one with a wrong CRC that must fail
-    if (!$value$plusargs("records=%s", records_file)) records_file = "blocks.hex";
+    if (!$value$plusargs("records=%s", records_file)) records_file = "";
+    begin
+      string revision;
+      expect_a = $value$plusargs("expect=%s", revision) && revision == "a";
+    end
 
     lfsr = 32'h1F2E_3D4C;
     for (int i = 0; i < test_name.len(); i++) lfsr = lfsr * 33 + 32'(test_name[i]);
@@ -2056,7 +2149,8 @@
     case (test_name)
       "workload": run_workload();
       "burst": run_burst();
-      "edges", "coders": run_exact();
+      "edges": run_exact();
+      "coders": run_coders();
       "predictor": run_predictor();
       "order": run_order();
       "budget": run_budget();
@@ -2065,7 +2159,7 @@
       "reset_ring": run_reset_ring();
       "framing": run_framing();
       "gap": run_gap();
-      "stall": run_stall();
+      "stall", "dense", "lanes", "tail": run_stall();
       "config": run_config();
       default: miss({"unknown test ", test_name});
     endcase
