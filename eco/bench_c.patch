--- a/tb/lanarkite_ra_probes.sv
+++ b/tb/lanarkite_ra_probes.sv
@@ -93,3 +93,109 @@
   .read_enable     (read_enable),
   .macro_read_data (macro_read_data)
 );
+
+// Early drops of revision C in each coder. The selector reads `dropped` once a half's lengths are in,
+// so a drop that came later would discard words of a segment whose leaf carries the full length. We hold
+// the queue's drop input steady from the edge after lengths_ready until the next start into the half,
+// and `dropped`, loaded at that edge, equal to it. A stall request must come from a kept half at the
+// window's top plane. Since the request falls one edge after the drop that ends it, it may also come in the
+// cycle after such a half, or in the first cycle of the drop of any half that was kept. The coder's
+// registered all-dropped state, which withdraws the request, must never stand while a half that is coded
+// or not yet written is kept.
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
+  input logic       stall_request,
+  input logic       stall_withdrawn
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
+  logic [1:0] open_kept;
+  logic [1:0] open_top;
+  assign open_kept = (coding | ~drained) & ~drop;
+  assign open_top = open_kept & top;
+
+  assert property (@(posedge clk) disable iff (clear)
+                   stall_request |-> open_top != 2'b00 || $past(open_top) != 2'b00 || ($past(open_kept) & drop) != 2'b00)
+    else begin
+      lanarkite_ra_tb.miss($sformatf(
+          "%m: stall request with no kept half at the window's top plane (coding %b, drained %b, drop %b, top %b)",
+          $sampled(coding), $sampled(drained), $sampled(drop), $sampled(top)));
+      $error("stall request from a candidate below the top plane");
+    end
+
+  assert property (@(posedge clk) disable iff (clear) stall_withdrawn |-> open_kept == 2'b00)
+    else begin
+      lanarkite_ra_tb.miss($sformatf(
+          "%m: stall request withdrawn while a half is kept (coding %b, drained %b, drop %b)",
+          $sampled(coding), $sampled(drained), $sampled(drop)));
+      $error("stall request withdrawn for a kept half");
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
+  .stall_request  (queue_nearly_full),
+  .stall_withdrawn (all_dropped_held)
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
@@ -308,6 +341,7 @@
   int resume_taken;
   int resumes_silent;
   int words_seen;
+  int restart_word;
   int frames_seen;
   int stream_index;
   int word_misses;
@@ -364,6 +398,10 @@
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
@@ -399,6 +437,8 @@
     resolved_included[block] = 1'b0;
     resolved_plane[block] = -1;
     resolved_length[block] = 0;
+    resolved_lost[block] = rule_cost(block, start_budget);
+    if (resolved_lost[block] < 0) miss({"sent empty by the drop rule: ", describe(block, start_budget)});
     budget = start_budget;
     blocks_empty_seen++;
     most_left_out_planes += most_left_out(block, start_budget);
@@ -450,6 +490,7 @@
           resolved_included[next_block] = 1'b1;
           resolved_plane[next_block] = plane;
           resolved_length[next_block] = length;
+          resolved_lost[next_block] = rule_cost(next_block, budget_at(next_block, best == 1));
           ntb_other_taken[next_block] = (best == 1);
           budget = budget_at(next_block, best == 1) - longint'(length);
           blocks_coded_seen++;
@@ -733,6 +774,7 @@
     if (restart) begin
       take_restart();
       restart_due = 1'b0;
+      restart_word = words_seen;
     end else if (words_seen == 0 || restart_due) begin
       miss("first word after a reset without pkt_restart");
       restart_due = 1'b0;
@@ -1001,6 +1043,25 @@
     coef_last = 1'b0;
   endtask
 
+  // A block made by the bench, its beats back to back with random samples of up to 255. coef_valid stays
+  // 1 after the last beat, so the caller offers the next beat or drops it.
+  task automatic send_block(input logic [23:0] desc, input int quads);
+    int waited;
+    for (int k = 0; k < quads; k++) begin
+      @(negedge clk);
+      coef_valid = 1'b1;
+      coef_data = {next_random(), next_random()} & 64'h80FF_80FF_80FF_80FF;
+      coef_desc = (k == 0) ? desc : 24'(next_random());
+      coef_last = (k == quads - 1);
+      waited = 0;
+      do begin
+        @(posedge clk);
+        waited++;
+      end while (coef_ready !== 1'b1 && waited < STALL_LIMIT);
+      if (coef_ready !== 1'b1) abandon($sformatf("coef_ready low for %0d cycles in a block of the bench", waited));
+    end
+  endtask
+
   // no sit-out can happen once every segment has left and the coders are idle
   task automatic wait_quiet(input int quiet_cycles);
     int quiet;
@@ -1249,6 +1310,20 @@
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
 
@@ -1289,14 +1364,24 @@
 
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
@@ -1309,7 +1394,7 @@
   // sign-off takes its figure from the workload run.
   task automatic run_stall();
     int stall_cycles;
-    play_groups("stall", stall_cycles);
+    play_groups(test_name, stall_cycles);
   endtask
 
   // Each phase ends with a long input gap. By its end every block driven so far must have left, with the
@@ -1406,6 +1491,15 @@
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
@@ -1727,6 +1821,143 @@
     join
     wait_output(block_count, 100000, "reset_ring");
     check_counters(1'b1);
+
+    md_write_ring_resets();
+  endtask
+
+  // ring_rst_n swept a quarter ring_clk cycle at a time across an MD_DATA write that waits on the clk side
+  // for the predictor's reads of MD, which 8x8 blocks sent back to back keep busy. NTB is 0, so no
+  // candidate fits and each block, a precinct of its own, sends only the one-byte header 0x00. The write
+  // goes to a word of class 12, which the blocks do not use. After each reset the node must answer again,
+  // and MD_ADDR is one up exactly when MD holds the written word.
+  localparam int RING_RESET_STEPS = 65;
+
+  task automatic md_write_ring_resets();
+    logic [7:0] address;
+    logic [31:0] stored;
+    logic [31:0] written;
+    logic [15:0] head;
+    logic [15:0] reply_head;
+    logic [31:0] data;
+    longint at;
+    bit sending;
+    bit replied;
+    int open_resets;
+    int waited;
+    string outcomes;
+
+    address = 8'hC5;
+    reg_write(NTB, 32'h0);
+    reg_write(MD_ADDR, address, 32'hFF);
+    stored = 32'h5A5A_0000;
+    reg_write(MD_DATA, stored, 32'h0);
+    open_resets = 0;
+    outcomes = "";
+    sending = 1'b1;
+    fork
+      begin
+        while (sending) begin
+          if (exact_mode) begin
+            stream[stream_length] = {3'b0, 1'b0, 2'd1, 1'b1, 1'b1, 32'h0};
+            stream_length++;
+          end
+          send_block({1'b1, 1'b1, 3'd0, 3'd0, 2'd0, 4'd0, 5'd7, 5'd7}, 16);
+        end
+        @(negedge clk);
+        coef_valid = 1'b0;
+        coef_last = 1'b0;
+      end
+      begin
+        clocks(200);
+        for (int t = 0; t < RING_RESET_STEPS; t++) begin
+          real offset;
+          int after;
+          offset = 10.0 * t + 0.5;
+          after = 50 + (t * 47) % 251;
+          written = {16'hC0DE, 16'(t)};
+          reg_write(MD_ADDR, address, 32'hFF);
+
+          // the write, then ring_rst_n for 4 to 8 cycles
+          rx_head.delete();
+          rx_data.delete();
+          rx_cycle.delete();
+          @(negedge ring_clk);
+          ring_in_valid = 1'b1;
+          ring_in_data = {6'd0, 2'd1, ring_seq, MD_DATA};
+          @(negedge ring_clk);
+          ring_in_data = written[31:16];
+          @(negedge ring_clk);
+          ring_in_data = written[15:0];
+          @(posedge ring_clk);
+          fork
+            begin
+              @(negedge ring_clk);
+              ring_in_valid = 1'b0;
+              ring_in_data = 16'h0;
+            end
+            begin
+              #(offset);
+              ring_rst_n = 1'b0;
+              #(40.0 * (4 + t % 5));
+              ring_rst_n = 1'b1;
+            end
+          join
+          ring_seq = ~ring_seq;
+          clocks(after);
+          replied = rx_head.size() != 0;
+          if (!replied) open_resets++;
+
+          rx_head.delete();
+          rx_data.delete();
+          rx_cycle.delete();
+          ring_send({6'd0, 2'd0, ring_seq, MD_ADDR}, 32'h0);
+          ring_receive(head, data, at, 400);
+          reply_head = {6'd0, 2'd2, ring_seq, MD_ADDR};
+          ring_seq = ~ring_seq;
+          if (at < 0) begin
+            miss($sformatf("ring_rst_n %0.1f ns after an MD_DATA write: no reply to a read of MD_ADDR %0d cycles on",
+                           offset, after));
+            outcomes = {outcomes, "X"};
+
+            // A node that answers nothing is reset once more, and the word written again, so that every
+            // offset gets its own attempt
+            @(negedge ring_clk);
+            ring_rst_n = 1'b0;
+            ring_clocks(6);
+            @(negedge ring_clk);
+            ring_rst_n = 1'b1;
+            ring_clocks(10);
+            reg_write(MD_ADDR, address, 32'hFF);
+            reg_write(MD_DATA, stored, 32'h0);
+          end else if (head != reply_head || (data[7:0] != address && data[7:0] != address + 1)) begin
+            miss($sformatf("ring_rst_n %0.1f ns after an MD_DATA write: reply %04x %08x to a read of MD_ADDR", offset,
+                           head, data));
+          end else begin
+            if (data[7:0] == address + 1) stored = written;
+            outcomes = {outcomes, replied ? "r" : (data[7:0] == address + 1) ? "w" : "."};
+            reg_write(MD_ADDR, address, 32'hFF);
+            reg_expect(MD_DATA, stored, $sformatf("ring_rst_n %0.1f ns after an MD_DATA write, MD_ADDR %02x",
+                                                  offset, data[7:0]));
+            reg_expect(NTB, 32'h0, $sformatf("ring_rst_n %0.1f ns after an MD_DATA write", offset));
+            reg_expect(RING_DROPS, 32'h0, $sformatf("ring_rst_n %0.1f ns after an MD_DATA write", offset));
+          end
+        end
+        sending = 1'b0;
+      end
+    join
+
+    // r a reply came out, w none came and the write was done, . not done, X no reply to the next request
+    $display("NOTE ring_rst_n after an MD_DATA write, a quarter ring_clk cycle apart: %s", outcomes);
+    if (open_resets == 0) miss("no ring_rst_n came while an MD_DATA write was open");
+    if (exact_mode) begin
+      waited = 0;
+      while (stream_index < stream_length && waited < 20000) begin
+        @(posedge clk);
+        waited++;
+      end
+    end else begin
+      wait_quiet(600);
+    end
   endtask
 
   task automatic run_framing();
@@ -1777,6 +2008,88 @@
     end
     reg_expect(FRAMING_ERRORS, errors, "FRAMING_ERRORS at the end");
     check_counters(1'b0);
+
+    first_beat_error(1'b1, errors);
+    first_beat_error(1'b0, errors + 1);
+  endtask
+
+  // With pkt_ready held at 0, 2N + 2 blocks of 8x8 take every segment half and both input halves. In the
+  // cycle after them, with coef_ready still 1, the first beat of a faulty block is taken and has no half to
+  // go to. Its framing error must restart the block within a few cycles all the same, though no half frees
+  // while the output is held. The scoreboard then goes back to the restart point of the case's last tile,
+  // and that tile is sent again after the one-beat block before it, which ends the discard.
+  task automatic first_beat_error(input bit early, input int errors_before);
+    string what;
+    logic [31:0] value;
+    longint beat_cycle;
+    int tile;
+    int first;
+    int stop;
+    int waited;
+    int released;
+
+    what = early ? "coef_last on the first beat of an 11x3 block" : "a 1x2 block whose only beat lacks coef_last";
+    tile = resume_blocks[resume_count - 1];
+    first = int'(rec(tile, 5));
+    stop = int'(rec(block_count - 1, 5) + rec(block_count - 1, 3));
+    if (!first_of_tile(tile) || first == 0 || !beats[first - 1][90] || !beats[first - 1][88] || stop != beat_count)
+      abandon({what, ": the case does not end with a tile after a one-beat block"});
+
+    // every half taken
+    gap_percent = 0;
+    pkt_hold = 1'b1;
+    for (int b = 0; b < 2 * num_coders + 2; b++)
+      send_block({1'b0, b == 0, 3'(b % 8), 3'(b / 8), 2'd0, 4'd0, 5'd7, 5'd7}, 16);
+
+    @(negedge clk);
+    if (coef_ready !== 1'b1) abandon({what, ": coef_ready low in the cycle after the last 8x8 block"});
+    coef_data = {next_random(), next_random()};
+    coef_desc = early ? {10'd0, 4'd0, 5'd2, 5'd10} : {10'd0, 4'd0, 5'd1, 5'd0};
+    coef_last = early;
+    @(posedge clk);
+    beat_cycle = cycle;
+    @(negedge clk);
+    coef_valid = 1'b0;
+    coef_last = 1'b0;
+
+    // the restart with the output still held
+    clocks(50);
+    reg_expect(FRAMING_ERRORS, errors_before + 1, {"FRAMING_ERRORS 50 cycles after ", what});
+    reg_expect(CTRL, 0, {"CTRL 50 cycles after ", what}, 32'h1);
+    enable_requested = 1'b0;
+    watch_ready_low = 1'b1;
+    while (cycle - beat_cycle < 3000) @(posedge clk);
+    reg_expect(FRAMING_ERRORS, errors_before + 1, {"FRAMING_ERRORS 3000 cycles after ", what});
+    reg_expect(CTRL, 0, {"CTRL 3000 cycles after ", what}, 32'h1);
+
+    // the case's last tile again from its restart point
+    next_block = tile;
+    precinct_start = tile;
+    resume_taken = resume_count - 1;
+    restarts_seen = resume_count - 1;
+    released = words_seen;
+    pkt_hold = 1'b0;
+    waited = 0;
+    value = 32'h1;
+    while (value[0] && waited < 40) begin
+      reg_read(STATUS, value);
+      waited++;
+    end
+    if (value[0]) miss({what, ": CTRL.enable still set after the output was released"});
+    reg_expect(FRAMING_ERRORS, errors_before + 1, {"FRAMING_ERRORS once the output is released after ", what});
+    clocks(30);
+    watch_ready_low = 1'b0;
+    enable();
+    reg_read(STATUS, value);
+    if (value[2] != 1'b1 || value[0] != 1'b1)
+      miss($sformatf("%s: STATUS %08x after enable, expected enabled and discarding", what, value));
+    gap_percent = 10;
+    drive_beats(first - 1, stop);
+    wait_output(block_count, 100000, {what, ": the last tile after the restart"});
+    if (restart_word < released) miss({what, ": no pkt_restart after the output was released"});
+    else if (restart_word - released > 4)
+      miss($sformatf("%s: %0d words of the old stream before pkt_restart, at most 4 allowed", what,
+                     restart_word - released));
   endtask
 
   // The beats from first on are triples: a one-quad tile start A, a one-beat block without coef_last
@@ -1915,11 +2228,25 @@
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
@@ -1956,17 +2283,19 @@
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
 
@@ -1981,7 +2310,7 @@
     clocks(2);
     @(negedge clk);
     rst_n = 1'b1;
-    load_case(name, "blocks.hex");
+    load_case(name, "");
     load_stream();
     ring_clocks(8);
     reg_expect(CTRL, 32'h0, "CTRL after rst_n", 32'h1);
@@ -2030,7 +2359,11 @@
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
@@ -2056,7 +2389,8 @@
     case (test_name)
       "workload": run_workload();
       "burst": run_burst();
-      "edges", "coders": run_exact();
+      "edges": run_exact();
+      "coders": run_coders();
       "predictor": run_predictor();
       "order": run_order();
       "budget": run_budget();
@@ -2065,7 +2399,7 @@
       "reset_ring": run_reset_ring();
       "framing": run_framing();
       "gap": run_gap();
-      "stall": run_stall();
+      "stall", "dense", "lanes", "tail": run_stall();
       "config": run_config();
       default: miss({"unknown test ", test_name});
     endcase
