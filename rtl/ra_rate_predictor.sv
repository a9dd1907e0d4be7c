// Rate predictor for the lengths, thresholds and share of each block
//
// Each arriving block gets its remaining block count r from the tile block counter. After the last beat
// the predictor reads the class's cost words from MD one plane per cycle, turns the exponent histogram
// into the counts n[p] as a running sum, and passes each plane through the pipelined L and T multipliers
// into the next-block registers. When the selector starts that block, a serial divider forms the share
// S from the budget register, which holds the block's start budget from the cycle after the start.
module ra_rate_predictor (
  input  logic             clk,
  input  logic             rst,
  input  logic             restart,

  input  logic             arrive_start,
  input  logic [23:0]      arrive_desc,
  input  logic             arrive_half,
  input  logic             arrive_done,
  input  logic [16*11-1:0] histogram0,
  input  logic [16*11-1:0] histogram1,

  input  logic [16*8-1:0]  weights,
  input  logic [16*4-1:0]  mbs,
  input  logic [15:0]      tile_blocks,

  input  logic             md_request,
  input  logic             md_write,
  input  logic [7:0]       md_address,
  input  logic [31:0]      md_write_data,
  output logic             md_ack,
  output logic [31:0]      md_read_data,

  output logic             next_valid,
  output logic [23:0]      next_desc,
  output logic [3:0]       next_mb,
  output logic [16*32-1:0] next_thresholds,

  input  logic             block_start,
  input  logic [31:0]      start_budget,
  output logic             share_valid,
  output logic [11:0]      share
);

  // Blocks by input half, from arrival until their thresholds are computed
  logic [1:0]       slot_valid;
  logic [1:0]       slot_arrived;
  logic             slot_older;
  logic [1:0][23:0] slot_desc;
  logic [1:0][3:0]  slot_mb;
  logic [1:0][15:0] slot_remaining;
  logic [1:0][7:0]  slot_weight;

  logic [3:0] arrive_class;
  logic       done_half;

  assign arrive_class = arrive_desc[13:10];

  // The next block can start arriving before the previous one has seen arrive_done
  always_comb begin
    if (slot_valid[0] && !slot_arrived[0] && slot_valid[1] && !slot_arrived[1]) begin
      done_half = slot_older;
    end else begin
      done_half = slot_valid[1] && !slot_arrived[1];
    end
  end

  // Tile block counter and r
  logic [15:0] tile_index;
  logic [15:0] block_index;

  always_comb begin
    if (arrive_desc[22]) begin
      block_index = 16'd0;
    end else if (tile_index == 16'hFFFF) begin
      block_index = tile_index;
    end else begin
      block_index = tile_index + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      tile_index <= 16'd0;
    end else if (arrive_start) begin
      tile_index <= block_index;
    end
  end

  always_ff @(posedge clk) begin
    if (arrive_start) begin
      slot_desc[arrive_half] <= arrive_desc;
      slot_weight[arrive_half] <= weights[8*arrive_class +: 8];
      if (tile_blocks > block_index) begin
        slot_remaining[arrive_half] <= tile_blocks - block_index;
      end else begin
        slot_remaining[arrive_half] <= 16'd1;
      end
      if (mbs[4*arrive_class +: 4] == 4'd0) begin
        slot_mb[arrive_half] <= 4'd15;
      end else begin
        slot_mb[arrive_half] <= mbs[4*arrive_class +: 4];
      end
    end
  end

  // Computation start for the oldest arrived block, once the next-block registers are free
  logic compute_go;
  logic compute_half;
  logic go_half;
  logic go_arrived;
  logic next_free;
  logic reading;
  logic computing;

  always_comb begin
    if (slot_valid == 2'b11) begin
      go_half = slot_older;
    end else begin
      go_half = slot_valid[1];
    end
    go_arrived = slot_arrived[go_half] || (arrive_done && done_half == go_half);
    next_free = !next_valid;
    compute_go = slot_valid[go_half] && go_arrived && !reading && !computing && next_free;
  end

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      slot_valid <= 2'b00;
      slot_arrived <= 2'b00;
      slot_older <= 1'b0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (arrive_start && arrive_half == 1'(h)) begin
          slot_valid[h] <= 1'b1;
          slot_arrived[h] <= 1'b0;
        end else begin
          if (compute_go && go_half == 1'(h)) begin
            slot_valid[h] <= 1'b0;
          end
          if (arrive_done && done_half == 1'(h)) begin
            slot_arrived[h] <= 1'b1;
          end
        end
      end
      if (arrive_start) begin
        slot_older <= slot_valid[!arrive_half] ? !arrive_half : arrive_half;
      end
    end
  end

  // MD port. The cost reads run from plane 14 down to plane 0, the first one in the go cycle, and a
  // ring access waits until they are issued. Plane 15 needs no read because no sample has an exponent
  // above 15, so n[15], L[15] and T[15] are always 0.
  logic [3:0]  read_plane;
  logic [3:0]  read_class;
  logic [3:0]  issue_plane;
  logic [3:0]  issue_class;
  logic        cost_issue;
  logic        ring_busy;
  logic        ring_issue;
  logic        md_enable;
  logic        md_write_enable;
  logic [7:0]  md_sram_address;
  logic [31:0] md_sram_read_data;
  logic        read_valid_1;
  logic        read_valid_2;
  logic        read_ring_1;
  logic        read_ring_2;
  logic [3:0]  read_plane_1;
  logic        write_ack;

  always_comb begin
    cost_issue = compute_go || reading;
    if (compute_go) begin
      issue_plane = 4'd14;
      issue_class = slot_desc[go_half][13:10];
    end else begin
      issue_plane = read_plane;
      issue_class = read_class;
    end
    ring_issue = md_request && !ring_busy && !cost_issue;
    md_enable = cost_issue || ring_issue;
    md_write_enable = ring_issue && md_write;
    md_sram_address = cost_issue ? {issue_class, issue_plane} : md_address;
  end

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      reading <= 1'b0;
    end else if (compute_go) begin
      reading <= 1'b1;
    end else if (reading && read_plane == 4'd0) begin
      reading <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (compute_go) begin
      compute_half <= go_half;
      read_class <= issue_class;
    end
    if (cost_issue) begin
      read_plane <= issue_plane - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_busy <= 1'b0;
      read_valid_1 <= 1'b0;
      read_valid_2 <= 1'b0;
      write_ack <= 1'b0;
    end else begin
      if (ring_issue) begin
        ring_busy <= 1'b1;
      end else if (md_ack) begin
        ring_busy <= 1'b0;
      end
      read_valid_1 <= md_enable && !md_write_enable;
      read_valid_2 <= read_valid_1;
      write_ack <= md_write_enable;
    end
  end

  always_ff @(posedge clk) begin
    read_ring_1 <= !cost_issue;
    read_ring_2 <= read_ring_1;
    read_plane_1 <= issue_plane;
  end

  ra_sram_256x32 u_md (
    .clk        (clk),
    .enable     (md_enable),
    .write      (md_write_enable),
    .address    (md_sram_address),
    .write_data (md_write_data),
    .read_data  (md_sram_read_data)
  );

  assign md_ack = write_ack || (read_valid_2 && read_ring_2);
  assign md_read_data = md_sram_read_data;

  // Count stage, n[p] as a running sum from the top plane
  logic [15:0][10:0] histogram;
  logic [10:0]       running;
  logic [10:0]       running_above;
  logic [10:0]       count;
  logic              count_valid;
  logic [3:0]        count_plane;

  assign histogram = compute_half ? histogram1 : histogram0;
  assign running_above = read_plane_1 == 4'd14 ? histogram[15] : running;

  always_ff @(posedge clk) begin
    running <= running_above + histogram[read_plane_1];
    count <= running_above;
    count_plane <= read_plane_1;
  end

  // L stage A, n * cost in carry-save form
  logic              length_a_valid;
  logic [3:0]        length_a_plane;
  logic [26:0]       length_sum_next;
  logic [26:0]       length_carry_next;
  logic [26:0]       length_sum;
  logic [26:0]       length_carry;

  ra_carry_save_multiplier #(
    .MULTIPLIER_WIDTH   (11),
    .MULTIPLICAND_WIDTH (16)
  ) u_length_multiplier (
    .multiplier   (count),
    .multiplicand (md_sram_read_data[15:0]),
    .sum          (length_sum_next),
    .carry        (length_carry_next)
  );

  always_ff @(posedge clk) begin
    length_sum <= length_sum_next;
    length_carry <= length_carry_next;
    length_a_plane <= count_plane;
  end

  // L stage B, L = min(4095, (n * cost) >> 8)
  logic              length_b_valid;
  logic [3:0]        length_b_plane;
  logic [18:0]       length_product;
  logic [11:0]       length;

  assign length_product = 19'((length_sum + length_carry) >> 8);

  always_ff @(posedge clk) begin
    if (length_product > 19'd4095) begin
      length <= 12'd4095;
    end else begin
      length <= length_product[11:0];
    end
    length_b_plane <= length_a_plane;
  end

  // T stage A, L * D in carry-save form. In the go cycle the same multiplier forms D = r * weight.
  logic              threshold_a_valid;
  logic [3:0]        threshold_a_plane;
  logic [11:0]       multiplier_a;
  logic [23:0]       multiplier_b;
  logic [35:0]       threshold_sum_next;
  logic [35:0]       threshold_carry_next;
  logic [35:0]       threshold_sum;
  logic [35:0]       threshold_carry;
  logic [35:0]       threshold_product;
  logic              product_load;
  logic [23:0]       product;

  always_comb begin
    if (compute_go) begin
      multiplier_a = 12'(slot_weight[go_half]);
      multiplier_b = 24'(slot_remaining[go_half]);
    end else begin
      multiplier_a = length;
      multiplier_b = product;
    end
  end

  ra_carry_save_multiplier #(
    .MULTIPLIER_WIDTH   (12),
    .MULTIPLICAND_WIDTH (24)
  ) u_threshold_multiplier (
    .multiplier   (multiplier_a),
    .multiplicand (multiplier_b),
    .sum          (threshold_sum_next),
    .carry        (threshold_carry_next)
  );

  always_ff @(posedge clk) begin
    threshold_sum <= threshold_sum_next;
    threshold_carry <= threshold_carry_next;
    threshold_a_plane <= length_b_plane;
  end

  assign threshold_product = threshold_sum + threshold_carry;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      product_load <= 1'b0;
    end else begin
      product_load <= compute_go;
    end
  end

  always_ff @(posedge clk) begin
    if (product_load) begin
      product <= threshold_product[23:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      computing <= 1'b0;
      count_valid <= 1'b0;
      length_a_valid <= 1'b0;
      length_b_valid <= 1'b0;
      threshold_a_valid <= 1'b0;
    end else begin
      if (compute_go) begin
        computing <= 1'b1;
      end else if (threshold_a_valid && threshold_a_plane == 4'd0) begin
        computing <= 1'b0;
      end
      count_valid <= read_valid_1 && !read_ring_1;
      length_a_valid <= count_valid;
      length_b_valid <= length_a_valid;
      threshold_a_valid <= length_b_valid;
    end
  end

  // T stage B, T = (L * D) >> 4 shifted in from plane 14 down
  logic [14:0][31:0] threshold;

  always_ff @(posedge clk) begin
    if (threshold_a_valid) begin
      threshold[0] <= threshold_product[35:4];
      for (int p = 1; p < 15; p++) begin
        threshold[p] <= threshold[p - 1];
      end
    end
  end

  assign next_thresholds = {32'd0, threshold};

  // Next block

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      next_valid <= 1'b0;
    end else if (threshold_a_valid && threshold_a_plane == 4'd0) begin
      next_valid <= 1'b1;
    end else if (block_start) begin
      next_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (compute_go) begin
      next_desc <= slot_desc[go_half];
      next_mb <= slot_mb[go_half];
    end
  end

  // Share S = min(4095, 16 * B / D) by restoring division, 4095 when D is 0. The start clears
  // share_valid at its own edge, and the budget is read a cycle later, once the register holds it.
  logic        divide_load;
  logic        dividing;
  logic [3:0]  divide_step;
  logic [23:0] divisor;
  logic [23:0] partial;
  logic [11:0] dividend_low;
  logic [11:0] quotient;
  logic [24:0] partial_shifted;
  logic        saturate;

  assign saturate = divisor == 24'd0 || start_budget >= {divisor, 8'd0};
  assign partial_shifted = {partial[23:0], dividend_low[11]};

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      divide_load <= 1'b0;
      dividing <= 1'b0;
      share_valid <= 1'b0;
      divide_step <= 4'd0;
    end else if (block_start) begin
      divide_load <= 1'b1;
      dividing <= 1'b0;
      share_valid <= 1'b0;
    end else if (divide_load) begin
      divide_load <= 1'b0;
      dividing <= !saturate;
      share_valid <= saturate;
      divide_step <= 4'd0;
    end else if (dividing) begin
      divide_step <= divide_step + 4'd1;
      if (divide_step == 4'd11) begin
        dividing <= 1'b0;
        share_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (block_start) begin
      divisor <= product;
    end
    if (divide_load) begin
      partial <= start_budget[31:8];
      dividend_low <= {start_budget[7:0], 4'd0};
      quotient <= 12'hFFF;
    end else if (dividing) begin
      dividend_low <= {dividend_low[10:0], 1'b0};
      if (partial_shifted >= {1'b0, divisor}) begin
        partial <= 24'(partial_shifted - {1'b0, divisor});
        quotient <= {quotient[10:0], 1'b1};
      end else begin
        partial <= partial_shifted[23:0];
        quotient <= {quotient[10:0], 1'b0};
      end
    end
  end

  assign share = quotient;

  // Internal invariants
  always_ff @(posedge clk) begin
    if (!rst && !restart) begin
      assert (!(arrive_start && slot_valid[arrive_half]))
      else $error("block arrives into a half whose block is not computed");
    end
  end

endmodule
