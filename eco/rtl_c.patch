--- a/rtl/lanarkite_ra.sv
+++ b/rtl/lanarkite_ra.sv
@@ -126,6 +126,7 @@
   logic [N-1:0]  coder_assigned;
   logic [N*4-1:0] coder_plane;
   logic [N-1:0]  coder_half;
+  logic [N-1:0]  coder_coarsest;
   logic [4:0]    quads_per_row;
   logic [8:0]    quad_count;
   logic [N-1:0]  coder_queue_nearly_full;
@@ -246,6 +247,7 @@
       .assigned          (coder_assigned[k]),
       .plane             (coder_plane[4*k +: 4]),
       .half              (coder_half[k]),
+      .coarsest          (coder_coarsest[k]),
       .quads_per_row     (quads_per_row),
       .quad_count        (quad_count),
       .quad_valid        (quad_valid),
@@ -292,6 +294,7 @@
     .coder_assigned      (coder_assigned),
     .coder_plane         (coder_plane),
     .coder_half          (coder_half),
+    .coder_coarsest      (coder_coarsest),
     .quads_per_row       (quads_per_row),
     .quad_count          (quad_count),
     .ntb                 (ntb),
--- a/rtl/ra_ht_coder.sv
+++ b/rtl/ra_ht_coder.sv
@@ -5,7 +5,9 @@
 // the block's segment half, MagSgn up from byte 0 and VLC down from byte 2047, while MEL bytes wait in a
 // small buffer until the MagSgn length is known and then follow the last MagSgn byte. The lengths are
 // final a few cycles after the last quad, and done reports them while the queue is still draining. They
-// stay in registers until the next block's lengths, since the selection loop reads them directly.
+// stay in registers until the next block's lengths, since the selection loop reads them directly. A
+// candidate is dropped once it passes its 2 KB half or, unless it holds the block's coarsest plane, once
+// its write port falls more than 16 bytes behind.
 
 // INDEX names the coder in the fixed interface; the logic does not use it.
 /* verilator lint_off UNUSEDPARAM */
@@ -21,6 +23,7 @@
   input  logic        assigned,
   input  logic [3:0]  plane,
   input  logic        half,
+  input  logic        coarsest,
   input  logic [4:0]  quads_per_row,
   input  logic [8:0]  quad_count,
   input  logic        quad_valid,
@@ -49,6 +52,7 @@
   // Block set-up
   logic [3:0]  block_plane;
   logic        block_half;
+  logic        block_coarsest;
   logic [3:0]  last_column;
   logic [7:0]  last_index;
   logic        accepting;
@@ -147,6 +151,14 @@
   logic [1:0]  drop_flag;
   logic [1:0]  drop_now;
   logic [1:0]  drop_next;
+  logic [3:0]  magsgn_step;
+  logic [2:0]  narrow_step;
+  logic signed [6:0] backlog;
+  logic        behind;
+  logic        behind_drop;
+  logic [1:0]  drop_coming;
+  logic        all_dropped;
+  logic        all_dropped_held;
   logic        lengths_ready;
   logic        draining;
   logic [2:0]  drain_word;
@@ -216,6 +228,7 @@
     if (block_start) begin
       block_plane <= plane;
       block_half <= half;
+      block_coarsest <= coarsest;
       last_column <= 4'(quads_per_row - 5'd1);
       last_index <= 8'(quad_count - 9'd1);
     end
@@ -478,11 +491,64 @@
     end
   end
 
+  // Early drop when the write port falls behind. The backlog is kept per quad at the stage where a quad's
+  // MagSgn bytes are counted, so that stalls do not change it. A quad's VLC and MEL bytes come a cycle
+  // before its MagSgn bytes, so they are added, and the port's 8 bytes taken, a cycle ahead, which can
+  // leave the register at -8 until the MagSgn bytes come. Past the limit it holds at the limit plus one,
+  // since only the first crossing matters.
+  localparam logic signed [6:0] BACKLOG_LIMIT = 7'sd16;
+
+  assign magsgn_step = magsgn_valid ? magsgn_count : 4'd0;
+  assign narrow_step = {2'd0, mel_valid && mel_count} + (vlc_valid ? {1'b0, vlc_count} : 3'd0);
+
+  // behind is max(0, backlog + MagSgn step) > BACKLOG_LIMIT, taken apart so that the late MagSgn count meets only the low four
+  // bits' sum: the clamp at 0 cannot pass the limit, and the upper three bits with their carry decide the
+  // rest, a sum above 63 wrapping to a negative value as in the seven-bit sum
+  logic [4:0] backlog_low_next;
+
+  assign backlog_low_next = {1'b0, backlog[3:0]} + {1'b0, magsgn_step};
+
+  always_comb begin
+    if (backlog_low_next[4]) begin
+      behind = (backlog[6:4] == 3'd1) || (backlog[6:4] == 3'd2)
+               || (backlog[6:4] == 3'd0 && backlog_low_next[3:0] != 4'd0);
+    end else begin
+      behind = (backlog[6:4] == 3'd2) || (backlog[6:4] == 3'd3)
+               || (backlog[6:4] == 3'd1 && backlog_low_next[3:0] != 4'd0);
+    end
+  end
+  assign behind_drop = behind && !block_coarsest && !block_start;
+
+  // The next backlog is max(0, backlog + MagSgn step) + narrow step - credit, taken apart so that the late
+  // MagSgn count passes one three-input sum and not two sums in a row: the narrow step less the credit
+  // does not depend on the backlog, and where the clamp acts the sum is that term alone
+  logic signed [6:0] narrow_less_credit;
+  logic signed [6:0] backlog_sum;
+  logic signed [6:0] backlog_raw;
+
+  assign narrow_less_credit = signed'({4'd0, narrow_step}) - ((vlc_valid && !vlc_final) ? 7'sd8 : 7'sd0);
+  assign backlog_raw = backlog + signed'({3'd0, magsgn_step});
+  assign backlog_sum = backlog + signed'({3'd0, magsgn_step}) + narrow_less_credit;
+
+  always_ff @(posedge coder_clk) begin
+    if (clear || block_start) begin
+      backlog <= 7'sd0;
+    end else if (behind) begin
+      backlog <= BACKLOG_LIMIT + 7'sd1;
+    end else if (backlog_raw < 7'sd0) begin
+      backlog <= narrow_less_credit;
+    end else begin
+      backlog <= backlog_sum;
+    end
+  end
+
+  // Drops
   assign drop_now[0] = drop_flag[0] || (over_length && !block_half);
   assign drop_now[1] = drop_flag[1] || (over_length && block_half);
 
   always_comb begin
     drop_next = drop_now;
+    drop_next[block_half] = drop_now[block_half] || behind_drop;
     if (block_start) begin
       drop_next[half] = 1'b0;
     end
@@ -496,6 +562,45 @@
     end
   end
 
+  // total_next > 2048, taken apart so that the late step meets only the low four bits' sum and the upper
+  // bits' compares come from the register alone
+  logic [4:0] total_low_next;
+  logic       over_coming;
+
+  assign total_low_next = {1'b0, total_length[3:0]} + {1'b0, total_step};
+
+  always_comb begin
+    if (total_low_next[4]) begin
+      over_coming = (total_length[11:4] >= 8'd128 && total_length[11:4] != 8'd255)
+                    || (total_length[11:4] == 8'd127 && total_low_next[3:0] != 4'd0);
+    end else begin
+      over_coming = (total_length[11:4] >= 8'd129)
+                    || (total_length[11:4] == 8'd128 && total_low_next[3:0] != 4'd0);
+    end
+  end
+
+  // The write queue withdraws its stall request once every half that holds or can still get words is
+  // dropped. all_dropped says so for the next cycle, and it passes a register on its way to the queue, whose
+  // request therefore falls one edge after the drop takes effect. Only a start can end that state, in the
+  // cycle after the start, so a start clears the register at once and the request returns at the same edge
+  // as without the register.
+  always_comb begin
+    drop_coming = drop_next;
+    if (!block_start) begin
+      drop_coming[block_half] = drop_next[block_half] || over_coming;
+    end
+  end
+
+  assign all_dropped = &(drop_coming | drained);
+
+  always_ff @(posedge coder_clk) begin
+    if (clear) begin
+      all_dropped_held <= 1'b0;
+    end else begin
+      all_dropped_held <= all_dropped && !block_start;
+    end
+  end
+
   // Final lengths, then the MEL bytes after the last MagSgn byte
   always_ff @(posedge coder_clk) begin
     if (clear) begin
@@ -515,7 +620,7 @@
       length_vlc <= '0;
       length_mel <= '0;
     end else if (lengths_ready) begin
-      dropped <= over_length;
+      dropped <= drop_now[block_half];
       length_total <= total_length + 12'd2;
       length_front <= magsgn_length + mel_length;
       length_vlc <= vlc_length;
@@ -625,6 +730,7 @@
     .tail_releasing   (tail_release && tail_valid),
     .tail_taken       (tail_taken),
     .drop             (drop_now),
+    .all_dropped      (all_dropped_held),
     .write_valid      (write_valid),
     .write_half       (write_half),
     .write_address    (write_address),
--- a/rtl/ra_input_buffer.sv
+++ b/rtl/ra_input_buffer.sv
@@ -1,7 +1,8 @@
 // Input buffer with port registers, framing, two input halves, exponent histograms and the quad broadcast
 //
 // Every coef_* pin is captured by a plain register, and the captured beat is framed one cycle later against
-// the quad count of its block. A first beat that finds no free half waits in a one-beat skid register.
+// the quad count of its block. A correctly framed first beat that finds no free half waits in a one-beat skid
+// register; a first beat with a framing error is framed as soon as it is taken.
 // Taken blocks are written into a free half (IB0 or IB1) with lanes outside the block set to zero, while a
 // 16-bin exponent histogram is kept per half, and the broadcast sends one quad per cycle from a short read
 // queue once the selector starts the block.
@@ -138,6 +139,7 @@
 
   // Framing of the captured beat
   logic       half_free;
+  logic       no_half;
   logic       stall;
   logic       accept;
   logic       first_take;
@@ -159,8 +161,11 @@
   assign height_single = stage_desc[9:6] == 4'd0;
   assign row_end = quad_column == width_m1[4:1];
 
-  // Beats that follow a framing error are dropped here, and the restart flushes the rest
-  assign stall = stage_valid && boundary && first_take && !half_free && !error_seen;
+  // Beats that follow a framing error are dropped here, and the restart flushes the rest. A first beat
+  // waits for a free half only if it is framed correctly: one with a framing error claims no half, so it
+  // is taken and framed at once.
+  assign no_half = stage_valid && boundary && first_take && !half_free && !error_seen;
+  assign stall = no_half && (stage_last == (width_single && height_single));
   assign accept = stage_valid && !stall && !error_seen;
 
   always_comb begin
@@ -214,10 +219,13 @@
     end
   end
 
-  // Skid register for a first beat that finds no free half
+  // Skid register for a correctly framed first beat that finds no free half. Its data loads for any first
+  // beat that finds no half, since held_valid alone decides whether the beat waits there.
   logic held_load;
+  logic held_data_load;
 
   assign held_load = port_take && stall;
+  assign held_data_load = port_take && no_half;
 
   always_ff @(posedge clk) begin
     if (rst || restart) begin
@@ -228,13 +236,13 @@
   end
 
   always_ff @(posedge clk) begin
-    if (held_load) begin
+    if (held_data_load) begin
       held_last <= port_last;
     end
   end
 
   always_ff @(posedge gated_clk) begin
-    if (held_load) begin
+    if (held_data_load) begin
       held_data <= port_data;
       held_desc <= port_desc;
     end
--- a/rtl/ra_ring_node.sv
+++ b/rtl/ra_ring_node.sv
@@ -383,10 +383,12 @@
         access_busy <= 1'b0;
       end
 
-      if (access_busy && ring_reset_clk) begin
-        reply_drop <= 1'b1;
-      end else if (rsp_valid) begin
+      // The end of an access clears the flag first, so that a ring reset seen in its last cycle does not
+      // outlive it; that access's reply is dropped by ring_reset_clk below
+      if (rsp_valid) begin
         reply_drop <= 1'b0;
+      end else if (access_busy && ring_reset_clk) begin
+        reply_drop <= 1'b1;
       end
 
       if (ring_reset_clk) begin
--- a/rtl/ra_selector.sv
+++ b/rtl/ra_selector.sv
@@ -35,6 +35,7 @@
   output logic [NUM_CODERS-1:0]     coder_assigned,
   output logic [NUM_CODERS*4-1:0]   coder_plane,
   output logic [NUM_CODERS-1:0]     coder_half,
+  output logic [NUM_CODERS-1:0]     coder_coarsest,
   output logic [4:0]                quads_per_row,
   output logic [8:0]                quad_count,
 
@@ -472,6 +473,18 @@
 
   assign coder_plane = current_plane;
 
+  // The coder at the top of the window holds the coarsest coded plane, which is never dropped for falling
+  // behind. It reads this with coder_start, while the block's offsets and mb still stand.
+  logic [1:0] top_offset;
+
+  assign top_offset = (current_mb < 4'(N)) ? 2'(current_mb - 4'd1) : 2'(N - 1);
+
+  always_comb begin
+    for (int k = 0; k < N; k++) begin
+      coder_coarsest[k] = (current_offset[k] == top_offset);
+    end
+  end
+
   // Half states
   always_ff @(posedge clk) begin
     if (rst || restart) begin
--- a/rtl/ra_write_queue.sv
+++ b/rtl/ra_write_queue.sv
@@ -30,6 +30,7 @@
   input  logic        tail_releasing,
   output logic        tail_taken,
   input  logic [1:0]  drop,
+  input  logic        all_dropped,
   output logic        write_valid,
   output logic        write_half,
   output logic [7:0]  write_address,
@@ -225,7 +226,7 @@
     if (clear) begin
       nearly_full <= 1'b0;
     end else begin
-      nearly_full <= (int'(level) >= NEARLY_FULL);
+      nearly_full <= (int'(level) >= NEARLY_FULL) && !all_dropped;
     end
   end
 
