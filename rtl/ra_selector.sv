// Selection loop, budget register and plane assignment
//
// The coders' final lengths are captured as they come in. From them the fit tests, the winner (the
// fitting candidate with the lowest plane) and the differences B - len are registered one cycle later,
// and the next budget B' with its compares against the next block's thresholds one cycle after that.
// The selection cycle then charges the budget, sends the selection record and assigns the window's
// planes to coders with free segment halves. Segment halves are tracked per coder as free, coding,
// draining or held.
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
  input  logic [NUM_CODERS*12-1:0]  coder_length_front,
  input  logic [NUM_CODERS*12-1:0]  coder_length_vlc,
  input  logic [NUM_CODERS*12-1:0]  coder_length_mel,
  input  logic [NUM_CODERS*2-1:0]   coder_drained,

  output logic                      block_start,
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
  logic [23:0]         current_desc;
  logic [3:0]          current_mb;
  logic [N-1:0]        current_assigned;
  logic [N-1:0][3:0]   current_plane;
  logic [N-1:0]        current_half;
  logic [N-1:0][N-1:0] current_finer;

  // Results of the block in progress
  logic [N-1:0]        result_valid;
  logic [N-1:0]        result_dropped;
  logic [N-1:0][11:0]  result_front;
  logic [N-1:0][11:0]  result_vlc;
  logic [N-1:0][11:0]  result_mel;
  logic [N-1:0][13:0]  result_length;

  // Winner and differences, registered ahead of the selection cycle
  logic                evaluated;
  logic [N-1:0]        winner;
  logic                any_fit;
  logic [N-1:0][31:0]  difference;

  logic [31:0]         budget_q;
  logic [N-1:0][1:0][1:0] half_state;

  logic selection;
  logic start;

  // Result capture
  logic [N-1:0] capturing;

  always_comb begin
    for (int k = 0; k < N; k++) begin
      capturing[k] = coder_done[k] && current_assigned[k] && coding_active && !result_valid[k];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      result_valid <= '0;
    end else if (selection || start) begin
      result_valid <= '0;
    end else begin
      result_valid <= result_valid | capturing;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < N; k++) begin
      if (capturing[k]) begin
        result_dropped[k] <= coder_dropped[k];
        result_front[k] <= coder_length_front[12*k +: 12];
        result_vlc[k] <= coder_length_vlc[12*k +: 12];
        result_mel[k] <= coder_length_mel[12*k +: 12];
        result_length[k] <= 14'(coder_length_front[12*k +: 12]) + 14'(coder_length_vlc[12*k +: 12]) + 14'd2;
      end
    end
  end

  // Fit tests and differences from the captured results
  logic         results_complete;
  logic [N-1:0] fit_next;
  logic [N-1:0][32:0] difference_next;

  // A length has 14 bits at most, so the budget test needs no 32-bit borrow chain
  logic budget_large;

  assign budget_large = budget_q[31:14] != '0;

  always_comb begin
    results_complete = coding_active && ((result_valid | ~current_assigned) == {N{1'b1}});
    for (int k = 0; k < N; k++) begin
      difference_next[k] = {1'b0, budget_q} - 33'(result_length[k]);
      fit_next[k] = current_assigned[k] && result_valid[k] && !result_dropped[k];
      fit_next[k] = fit_next[k] && (budget_large || result_length[k] <= budget_q[13:0]);
      fit_next[k] = fit_next[k] && (result_length[k] <= 14'(share));
    end
  end

  // The winner is the fitting candidate with the lowest plane, which is the lowest position in the
  // order that the planes were assigned in
  logic [N-1:0] winner_next;

  always_comb begin
    for (int k = 0; k < N; k++) begin
      winner_next[k] = fit_next[k] && ((fit_next & current_finer[k]) == '0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      evaluated <= 1'b0;
      winner <= '0;
      any_fit <= 1'b0;
    end else if (selection) begin
      evaluated <= 1'b0;
      winner <= '0;
      any_fit <= 1'b0;
    end else begin
      evaluated <= results_complete && share_valid;
      winner <= winner_next;
      any_fit <= fit_next != '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < N; k++) begin
      difference[k] <= difference_next[k][31:0];
    end
  end

  // Free halves and the coder order
  logic [N-1:0][1:0] free_count;
  logic [N-1:0]      has_free;
  logic [N-1:0][1:0] position;
  logic [2:0]        free_coders;
  logic [2:0]        window_size;
  logic [2:0]        coded_planes;
  logic [2:0]        left_out;
  logic [N-1:0]      assigned_next;
  logic [N-1:0]      half_next;
  logic [N-1:0][3:0] offset_next;
  logic [N-1:0][N-1:0] finer_next;

  always_comb begin
    free_coders = 3'd0;
    for (int k = 0; k < N; k++) begin
      free_count[k] = 2'(half_state[k][0] == HALF_FREE) + 2'(half_state[k][1] == HALF_FREE);
      has_free[k] = free_count[k] != 2'd0;
      half_next[k] = half_state[k][0] != HALF_FREE;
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
      assigned_next[k] = has_free[k] && (3'(position[k]) < coded_planes);
      offset_next[k] = 4'(left_out) + 4'(position[k]);
    end

    for (int k = 0; k < N; k++) begin
      for (int j = 0; j < N; j++) begin
        finer_next[k][j] = assigned_next[j] && (position[j] < position[k]);
      end
    end
  end

  // Upper clamp of the window base, max(mb - N, 0)
  logic [15:0] base_limit;

  always_comb begin
    base_limit = '0;
    if (next_mb > 4'(N)) begin
      base_limit[next_mb - 4'(N)] = 1'b1;
    end else begin
      base_limit[0] = 1'b1;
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

  // Next budget B' and its compares with the next block's thresholds, registered ahead of the selection
  // cycle. They are redone whenever an input changes, and a ring write to NTB that lands after them
  // holds the start of a first_of_tile block for a cycle.
  logic          first_of_tile;
  logic [31:0]   budget_after;
  logic [31:0]   budget_next;
  logic [15:0]   qualifies_next;
  logic          prepared;
  logic [31:0]   prepared_budget;
  logic [31:0]   prepared_ntb;
  logic [15:0]   qualifies;

  assign first_of_tile = next_desc[22];

  always_comb begin
    budget_after = any_fit ? 32'd0 : budget_q;
    for (int k = 0; k < N; k++) begin
      budget_after = budget_after | (difference[k] & {32{winner[k]}});
    end
    if (first_of_tile) begin
      budget_next = ntb;
    end else begin
      budget_next = budget_after;
    end
    for (int p = 0; p < 16; p++) begin
      qualifies_next[p] = budget_next >= next_thresholds[32*p +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      prepared <= 1'b0;
    end else begin
      prepared <= next_valid && (evaluated || !coding_active) && !selection && !start;
    end
  end

  always_ff @(posedge clk) begin
    prepared_budget <= budget_next;
    prepared_ntb <= ntb;
    qualifies <= qualifies_next;
  end

  // The loop, with the window base from one priority encoder per plane offset. A block that cannot
  // start for want of free halves does not hold up the selection of the block before it, and it
  // starts later with a selection cycle that selects nothing.
  logic          start_possible;
  logic          start_ready;
  logic [15:0]   base_candidates;
  logic [N-1:0][3:0] offset_plane;
  logic [N-1:0][3:0] plane_next;

  always_comb begin
    start_possible = next_valid && (free_coders >= 3'd2);
    start_ready = start_possible && prepared && (!first_of_tile || ntb == prepared_ntb);
    selection = coding_active && evaluated && !leaf_blocked_q && (start_ready || !start_possible) && !restart;
    start = start_ready && (selection || !coding_active) && !restart;

    base_candidates = base_limit;
    for (int p = 0; p <= BELOW; p++) begin
      base_candidates[0] = base_candidates[0] | qualifies[p];
    end
    for (int b = 1; b + BELOW < 16; b++) begin
      base_candidates[b] = base_candidates[b] | qualifies[b + BELOW];
    end

    for (int o = 0; o < N; o++) begin
      offset_plane[o] = lowest_set(base_candidates << o);
    end
    for (int k = 0; k < N; k++) begin
      plane_next[k] = offset_plane[offset_next[k]];
    end
  end

  // Budget register
  always_ff @(posedge clk) begin
    if (rst) begin
      budget_q <= '0;
    end else if (start) begin
      budget_q <= prepared_budget;
    end else if (selection) begin
      budget_q <= budget_after;
    end
  end

  // Block in progress
  always_ff @(posedge clk) begin
    if (rst || restart) begin
      coding_active <= 1'b0;
    end else if (start) begin
      coding_active <= 1'b1;
    end else if (selection) begin
      coding_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      current_assigned <= '0;
    end else if (start) begin
      current_assigned <= assigned_next;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      current_desc <= next_desc;
      current_mb <= next_mb;
      current_plane <= plane_next;
      current_half <= half_next;
      current_finer <= finer_next;
    end
  end

  // Half states
  always_ff @(posedge clk) begin
    if (rst || restart) begin
      half_state <= '0;
    end else begin
      for (int k = 0; k < N; k++) begin
        for (int h = 0; h < 2; h++) begin
          case (half_state[k][h])
            HALF_FREE: begin
              if (start && assigned_next[k] && half_next[k] == 1'(h)) begin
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

  // Coder start
  logic [4:0] next_quads_per_row;
  logic [4:0] next_quads_per_column;
  logic [8:0] next_quad_count;

  assign next_quads_per_row = 5'(next_desc[4:1]) + 5'd1;
  assign next_quads_per_column = 5'(next_desc[9:6]) + 5'd1;
  assign next_quad_count = 9'(next_quads_per_row * next_quads_per_column);

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      coder_start <= 1'b0;
    end else begin
      coder_start <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      coder_assigned <= assigned_next;
      coder_plane <= plane_next;
      coder_half <= half_next;
      quads_per_row <= next_quads_per_row;
      quad_count <= next_quad_count;
    end
  end

  // Start of a block
  assign block_start = start;
  assign start_budget = prepared_budget;
  assign ntb_taken = start && first_of_tile;
  assign count_sitouts = start ? left_out : 3'd0;
  assign budget = budget_q;

  // Selection record
  always_comb begin
    select_coder = 2'd0;
    select_half = 1'b0;
    select_plane = 4'd0;
    select_length_front = 12'd0;
    select_length_vlc = 12'd0;
    select_length_mel = 12'd0;
    for (int k = 0; k < N; k++) begin
      if (winner[k]) begin
        select_coder = select_coder | 2'(k);
        select_half = select_half | current_half[k];
        select_plane = select_plane | current_plane[k];
        select_length_front = select_length_front | result_front[k];
        select_length_vlc = select_length_vlc | result_vlc[k];
        select_length_mel = select_length_mel | result_mel[k];
      end
    end
  end

  assign select_valid = selection;
  assign select_desc = current_desc;
  assign select_included = any_fit;
  assign select_zbp = any_fit ? current_mb - 4'd1 - select_plane : 4'd0;
  assign count_coded = selection && any_fit;
  assign count_empty = selection && !any_fit;

  // Internal invariants
  always_ff @(posedge clk) begin
    if (!rst && !restart) begin
      assert ((winner & (winner - 1'b1)) == '0)
      else $error("more than one winner");
      assert (!segment_sent_q || half_state[segment_sent_coder_q][segment_sent_half_q] == HALF_HELD)
      else $error("segment sent from a half that is not held");
    end
  end

endmodule
