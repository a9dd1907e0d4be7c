// Selection loop, budget register and plane assignment
//
// One clock edge lies between the coders' length registers and the next block's window base, coder
// assignment and budget. Everything that does not depend on the lengths (fit limit, per-plane limits,
// fallback base, upper budget bits, coder order) is registered a cycle ahead in the prepared_* registers,
// so the loop cycle only compares 12-bit lengths, picks the winner and encodes the bases. Selecting a
// block and starting the next have separate conditions, and a block starts from idle when none is coded.
module ra_selector #(
  parameter int NUM_CODERS = 3
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      restart,

  input  logic                      next_valid,
  input  logic [23:0]               next_desc,
  input  logic [3:0]                next_mb,
  input  logic [16*32-1:0]          next_thresholds,
  input  logic                      share_valid,
  input  logic [11:0]               share,

  input  logic [NUM_CODERS-1:0]     coder_done,
  input  logic [NUM_CODERS-1:0]     coder_dropped,
  input  logic [NUM_CODERS*12-1:0]  coder_length_total,
  input  logic [NUM_CODERS*12-1:0]  coder_length_front,
  input  logic [NUM_CODERS*12-1:0]  coder_length_vlc,
  input  logic [NUM_CODERS*12-1:0]  coder_length_mel,
  input  logic [NUM_CODERS*2-1:0]   coder_drained,

  output logic                      block_start,
  output logic                      broadcast_start,
  output logic [31:0]               start_budget,
  output logic                      coder_start,
  output logic [NUM_CODERS-1:0]     coder_assigned,
  output logic [NUM_CODERS*4-1:0]   coder_plane,
  output logic [NUM_CODERS-1:0]     coder_half,
  output logic [4:0]                quads_per_row,
  output logic [8:0]                quad_count,

  input  logic [31:0]               ntb,
  output logic                      ntb_taken,
  output logic [31:0]               budget,
  output logic                      count_coded,
  output logic                      count_empty,
  output logic [2:0]                count_sitouts,

  output logic                      select_valid,
  output logic [23:0]               select_desc,
  output logic                      select_included,
  output logic [1:0]                select_coder,
  output logic                      select_half,
  output logic [3:0]                select_plane,
  output logic [3:0]                select_zbp,
  output logic [11:0]               select_length_front,
  output logic [11:0]               select_length_vlc,
  output logic [11:0]               select_length_mel,
  input  logic                      leaf_blocked,
  input  logic                      segment_sent,
  input  logic [1:0]                segment_sent_coder,
  input  logic                      segment_sent_half
);

  localparam int N = NUM_CODERS;
  localparam int BELOW = (N - 1) / 2;

  localparam logic [1:0] HALF_FREE     = 2'd0;
  localparam logic [1:0] HALF_CODING   = 2'd1;
  localparam logic [1:0] HALF_DRAINING = 2'd2;
  localparam logic [1:0] HALF_HELD     = 2'd3;

  logic selection;
  logic start;

  // Registered inputs
  logic         leaf_blocked_q;
  logic         segment_sent_q;
  logic [1:0]   segment_sent_coder_q;
  logic         segment_sent_half_q;
  logic [N-1:0][1:0] drained_q;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      leaf_blocked_q <= 1'b0;
      segment_sent_q <= 1'b0;
    end else begin
      leaf_blocked_q <= leaf_blocked;
      segment_sent_q <= segment_sent;
    end
  end

  always_ff @(posedge clk) begin
    segment_sent_coder_q <= segment_sent_coder;
    segment_sent_half_q <= segment_sent_half;
    drained_q <= coder_drained;
  end

  // Block in progress
  logic                coding_active;
  logic [N-1:0]        pending;
  logic [23:0]         current_desc;
  logic [3:0]          current_mb;
  logic [N-1:0]        current_assigned;
  logic [N-1:0]        current_half;
  logic [N-1:0][1:0]   current_offset;
  logic [N-1:0][N-1:0] current_finer;
  logic [N-1:0][3:0]   current_plane;
  logic [3:0]          base;
  logic                start_q;

  logic [31:0]         budget_q;
  logic [N-1:0][1:0][1:0] half_state;

  // Coder order from the free halves
  logic [N-1:0][1:0]   free_count;
  logic [N-1:0]        has_free;
  logic [N-1:0][1:0]   position;
  logic [2:0]          free_coders;
  logic [2:0]          window_size;
  logic [2:0]          coded_planes;
  logic [2:0]          left_out;
  logic [N-1:0]        order_assigned;
  logic [N-1:0]        order_half;
  logic [N-1:0][1:0]   order_offset;
  logic [N-1:0][N-1:0] order_finer;

  always_comb begin
    free_coders = 3'd0;
    for (int k = 0; k < N; k++) begin
      free_count[k] = 2'(half_state[k][0] == HALF_FREE) + 2'(half_state[k][1] == HALF_FREE);
      has_free[k] = free_count[k] != 2'd0;
      order_half[k] = half_state[k][0] != HALF_FREE;
      free_coders = free_coders + 3'(has_free[k]);
    end

    for (int k = 0; k < N; k++) begin
      position[k] = 2'd0;
      for (int j = 0; j < N; j++) begin
        if (j < k && free_count[j] >= free_count[k]) begin
          position[k] = position[k] + 2'd1;
        end
        if (j > k && free_count[j] > free_count[k]) begin
          position[k] = position[k] + 2'd1;
        end
      end
    end

    if (next_mb < 4'(N)) begin
      window_size = next_mb[2:0];
    end else begin
      window_size = 3'(N);
    end
    if (free_coders < window_size) begin
      coded_planes = free_coders;
    end else begin
      coded_planes = window_size;
    end
    left_out = window_size - coded_planes;

    for (int k = 0; k < N; k++) begin
      order_assigned[k] = has_free[k] && (3'(position[k]) < coded_planes);
      order_offset[k] = 2'(left_out) + position[k];
    end

    for (int k = 0; k < N; k++) begin
      for (int j = 0; j < N; j++) begin
        order_finer[k][j] = order_assigned[j] && (position[j] < position[k]);
      end
    end
  end

  // Lowest set bit, as a tree of halves. The top bit of each half never decides the result (with all
  // lower bits clear the answer is the top position anyway), hence the waiver.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [3:0] lowest_set(input logic [15:0] vector);
    logic [7:0] eighth;
    logic [3:0] quarter;
    lowest_set[3] = vector[7:0] == 8'd0;
    eighth = lowest_set[3] ? vector[15:8] : vector[7:0];
    lowest_set[2] = eighth[3:0] == 4'd0;
    quarter = lowest_set[2] ? eighth[7:4] : eighth[3:0];
    lowest_set[1] = quarter[1:0] == 2'd0;
    lowest_set[0] = lowest_set[1] ? !quarter[2] : !quarter[0];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Window base candidates: bit b is set when p* - BELOW <= b, with the clamp at max(mb - N, 0)
  function automatic logic [15:0] base_candidates(input logic [15:0] qualifies, input logic [15:0] clamp);
    base_candidates = clamp;
    for (int p = 0; p <= BELOW; p++) begin
      base_candidates[0] = base_candidates[0] | qualifies[p];
    end
    for (int b = 1; b + BELOW < 16; b++) begin
      base_candidates[b] = base_candidates[b] | qualifies[b + BELOW];
    end
  endfunction

  // Values for the prepared registers
  logic          first_of_tile;
  logic [31:0]   base_source;
  logic [15:0]   base_clamp;
  logic [15:0][32:0] plane_difference;
  logic [15:0]   source_qualifies;
  logic [15:0][11:0] plane_limit;
  logic [11:0]   fit_limit;

  assign first_of_tile = next_desc[22];
  assign base_source = first_of_tile ? ntb : budget_q;

  always_comb begin
    base_clamp = '0;
    if (next_mb > 4'(N)) begin
      base_clamp[next_mb - 4'(N)] = 1'b1;
    end else begin
      base_clamp[0] = 1'b1;
    end
  end

  // A first_of_tile block takes its base from NTB and never uses the plane limits
  always_comb begin
    for (int p = 0; p < 16; p++) begin
      plane_difference[p] = {1'b0, base_source} - {1'b0, next_thresholds[32*p +: 32]};
      source_qualifies[p] = !plane_difference[p][32];
      if (plane_difference[p][31:12] != 20'd0) begin
        plane_limit[p] = 12'hFFF;
      end else begin
        plane_limit[p] = plane_difference[p][11:0];
      end
    end
  end

  always_comb begin
    if (budget_q[31:12] != 20'd0 || share <= budget_q[11:0]) begin
      fit_limit = share;
    end else begin
      fit_limit = budget_q[11:0];
    end
  end

  // Prepared registers, loaded every cycle
  logic [11:0]         prepared_fit_limit;
  logic [15:0][11:0]   prepared_limit;
  logic [15:0]         prepared_never;
  logic [15:0]         prepared_clamp;
  logic [3:0]          prepared_base;
  logic [19:0]         prepared_budget_high;
  logic [31:0]         prepared_ntb;
  logic                prepared_free;
  logic [N-1:0]        prepared_assigned;
  logic [N-1:0]        prepared_half;
  logic [N-1:0][1:0]   prepared_offset;
  logic [N-1:0][N-1:0] prepared_finer;
  logic [2:0]          prepared_left_out;

  always_ff @(posedge clk) begin
    prepared_fit_limit <= fit_limit;
    prepared_limit <= plane_limit;
    prepared_never <= ~source_qualifies;
    prepared_clamp <= base_clamp;
    prepared_base <= lowest_set(base_candidates(source_qualifies, base_clamp));
    prepared_budget_high <= budget_q[31:12] - 20'd1;
    prepared_ntb <= ntb;
    prepared_free <= free_coders != 3'd0;
    prepared_assigned <= order_assigned;
    prepared_half <= order_half;
    prepared_offset <= order_offset;
    prepared_finer <= order_finer;
    prepared_left_out <= left_out;
  end

  // Validity of the prepared registers
  logic share_ready;
  logic next_prepared;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      share_ready <= 1'b0;
      next_prepared <= 1'b0;
    end else begin
      share_ready <= share_valid && !start;
      next_prepared <= next_valid && !start && !selection;
    end
  end

  // Loop cycle: fit, winner, and each candidate's base for the next block
  logic [N-1:0]        lengths_in;
  logic [N-1:0][11:0]  length;
  logic [N-1:0]        fit;
  logic [N-1:0]        winner;
  logic                any_fit;
  logic [N-1:0][15:0]  qualifies;
  logic [N-1:0][3:0]   candidate_base;

  always_comb begin
    for (int k = 0; k < N; k++) begin
      lengths_in[k] = !pending[k] || coder_done[k];
      length[k] = coder_length_total[12*k +: 12];
      fit[k] = current_assigned[k] && !coder_dropped[k] && length[k] <= prepared_fit_limit;
    end
    for (int k = 0; k < N; k++) begin
      winner[k] = fit[k] && ((fit & current_finer[k]) == '0);
    end
    any_fit = fit != '0;

    for (int k = 0; k < N; k++) begin
      for (int p = 0; p < 16; p++) begin
        qualifies[k][p] = !prepared_never[p] && length[k] <= prepared_limit[p];
      end
      candidate_base[k] = lowest_set(base_candidates(qualifies[k], prepared_clamp));
    end
  end

  // Base and budget of the next block
  logic [3:0]  base_next;
  logic [11:0] winner_length;
  logic [12:0] charged_low;
  logic [31:0] charged;
  logic [31:0] budget_next;

  always_comb begin
    base_next = '0;
    winner_length = '0;
    for (int k = 0; k < N; k++) begin
      base_next = base_next | (candidate_base[k] & {4{winner[k]}});
      winner_length = winner_length | (length[k] & {12{winner[k]}});
    end
    // From idle the coders' lengths are the last block's, so only the prepared base applies
    if (!coding_active || first_of_tile || !any_fit) begin
      base_next = prepared_base;
    end

    // A fitting length is at most B, so the borrow never runs past bit 31
    charged_low = {1'b0, budget_q[11:0]} - {1'b0, winner_length};
    charged = {charged_low[12] ? prepared_budget_high : budget_q[31:12], charged_low[11:0]};

    if (start && first_of_tile) begin
      budget_next = prepared_ntb;
    end else if (selection && any_fit) begin
      budget_next = charged;
    end else begin
      budget_next = budget_q;
    end
  end

  // Selection and start
  logic ntb_steady;

  assign ntb_steady = ntb == prepared_ntb;

  always_comb begin
    selection = coding_active && (lengths_in == '1) && share_ready && !leaf_blocked_q && !restart;
    start = next_valid && next_prepared && prepared_free && (!first_of_tile || ntb_steady)
            && (!coding_active || selection) && !restart;
  end

  // Budget register, kept through a restart
  always_ff @(posedge clk) begin
    if (rst) begin
      budget_q <= '0;
    end else begin
      budget_q <= budget_next;
    end
  end

  // Block in progress
  always_ff @(posedge clk) begin
    if (rst || restart) begin
      coding_active <= 1'b0;
      start_q <= 1'b0;
      current_assigned <= '0;
      pending <= '0;
    end else begin
      start_q <= start;
      if (start) begin
        coding_active <= 1'b1;
        current_assigned <= prepared_assigned;
        pending <= prepared_assigned;
      end else begin
        if (selection) begin
          coding_active <= 1'b0;
        end
        pending <= pending & ~coder_done;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      base <= base_next;
      current_desc <= next_desc;
      current_mb <= next_mb;
      current_half <= prepared_half;
      current_offset <= prepared_offset;
      current_finer <= prepared_finer;
    end
  end

  // Coder set-up, a cycle after the loop edge. The coders get their own copies of the assignment and
  // half, so that the loop's registers stay in this module.
  always_ff @(posedge clk) begin
    if (start_q) begin
      coder_assigned <= current_assigned;
      coder_half <= current_half;
      for (int k = 0; k < N; k++) begin
        current_plane[k] <= base + 4'(current_offset[k]);
      end
      quads_per_row <= 5'(current_desc[4:1]) + 5'd1;
      quad_count <= 9'((5'(current_desc[4:1]) + 5'd1) * (5'(current_desc[9:6]) + 5'd1));
    end
  end

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      coder_start <= 1'b0;
    end else begin
      coder_start <= start_q;
    end
  end

  assign coder_plane = current_plane;

  // Half states
  always_ff @(posedge clk) begin
    if (rst || restart) begin
      half_state <= '0;
    end else begin
      for (int k = 0; k < N; k++) begin
        for (int h = 0; h < 2; h++) begin
          case (half_state[k][h])
            HALF_FREE: begin
              if (start && prepared_assigned[k] && prepared_half[k] == 1'(h)) begin
                half_state[k][h] <= HALF_CODING;
              end
            end
            HALF_CODING: begin
              if (selection) begin
                if (winner[k]) begin
                  half_state[k][h] <= HALF_HELD;
                end else if (drained_q[k][h]) begin
                  half_state[k][h] <= HALF_FREE;
                end else begin
                  half_state[k][h] <= HALF_DRAINING;
                end
              end
            end
            HALF_DRAINING: begin
              if (drained_q[k][h]) begin
                half_state[k][h] <= HALF_FREE;
              end
            end
            default: begin
              if (segment_sent_q && segment_sent_coder_q == 2'(k) && segment_sent_half_q == 1'(h)) begin
                half_state[k][h] <= HALF_FREE;
              end
            end
          endcase
        end
      end
    end
  end

  // Selection record, registered at the loop edge
  always_ff @(posedge clk) begin
    if (rst || restart) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= selection;
    end
  end

  logic [1:0]  record_coder;
  logic        record_half;
  logic [3:0]  record_plane;
  logic [11:0] record_front;
  logic [11:0] record_vlc;
  logic [11:0] record_mel;

  always_comb begin
    record_coder = '0;
    record_half = 1'b0;
    record_plane = '0;
    record_front = '0;
    record_vlc = '0;
    record_mel = '0;
    for (int k = 0; k < N; k++) begin
      if (winner[k]) begin
        record_coder = record_coder | 2'(k);
        record_half = record_half | current_half[k];
        record_plane = record_plane | current_plane[k];
        record_front = record_front | coder_length_front[12*k +: 12];
        record_vlc = record_vlc | coder_length_vlc[12*k +: 12];
        record_mel = record_mel | coder_length_mel[12*k +: 12];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (selection) begin
      select_desc <= current_desc;
      select_included <= any_fit;
      select_coder <= record_coder;
      select_half <= record_half;
      select_plane <= record_plane;
      select_zbp <= any_fit ? current_mb - 4'd1 - record_plane : 4'd0;
      select_length_front <= record_front;
      select_length_vlc <= record_vlc;
      select_length_mel <= record_mel;
    end
  end

  // Start and counters
  assign block_start = start;
  assign broadcast_start = start_q;
  assign start_budget = budget_q;
  assign ntb_taken = start && first_of_tile;
  assign count_sitouts = start ? prepared_left_out : 3'd0;
  assign count_coded = select_valid && select_included;
  assign count_empty = select_valid && !select_included;
  assign budget = budget_q;

  // Internal invariants
  always_ff @(posedge clk) begin
    if (!rst && !restart) begin
      assert ((winner & (winner - 1'b1)) == '0)
      else $error("more than one winner");
      assert (!start || prepared_assigned != '0)
      else $error("block started with no coder");
      assert (!segment_sent_q || half_state[segment_sent_coder_q][segment_sent_half_q] == HALF_HELD)
      else $error("segment sent from a half that is not held");
    end
  end

endmodule
