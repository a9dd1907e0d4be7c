// Input buffer with port registers, framing, two input halves, exponent histograms and the quad broadcast
//
// Every coef_* pin is captured by a plain register, and the captured beat is framed one cycle later against
// the quad count of its block. A first beat that finds no free half waits in a one-beat skid register.
// Taken blocks are written into a free half (IB0 or IB1) with lanes outside the block set to zero, while a
// 16-bin exponent histogram is kept per half, and the broadcast sends one quad per cycle from a short read
// queue once the selector starts the block.
module ra_input_buffer (
  input  logic             clk,
  input  logic             rst,
  input  logic             restart,
  input  logic             enable,
  input  logic             test_enable,

  input  logic             coef_valid,
  input  logic [63:0]      coef_data,
  input  logic [23:0]      coef_desc,
  input  logic             coef_last,
  output logic             coef_ready,
  output logic             framing_error,
  output logic             discarding,

  output logic             arrive_start,
  output logic [23:0]      arrive_desc,
  output logic             arrive_half,
  output logic             arrive_done,
  output logic [16*11-1:0] histogram0,
  output logic [16*11-1:0] histogram1,

  input  logic             block_start,
  input  logic             broadcast_hold,
  output logic             quad_valid,
  output logic [63:0]      quad_data
);

  localparam int QUEUE_DEPTH = 4;

  logic gated_clk;
  logic gate_enable;

  // Half states
  logic [1:0]      half_occupied;
  logic [1:0]      half_complete;
  logic [1:0]      half_fetched;
  logic            older_half;
  logic [1:0][7:0] half_last_beat;

  // Port registers. Nothing sits between the pins and these registers, and port_ready records whether
  // the beat on the pins was taken.
  logic        port_valid;
  logic        port_last;
  logic        port_ready;
  logic [63:0] port_data;
  logic [23:0] port_desc;

  always_ff @(posedge clk) begin
    port_valid <= coef_valid;
    port_last <= coef_last;
  end

  always_ff @(posedge gated_clk) begin
    port_data <= coef_data;
    port_desc <= coef_desc;
  end

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      port_ready <= 1'b0;
    end else begin
      port_ready <= coef_ready;
    end
  end

  // Skid register and framing stage input
  logic        port_take;
  logic        held_valid;
  logic        held_last;
  logic [63:0] held_data;
  logic [23:0] held_desc;
  logic        stage_valid;
  logic        stage_last;
  logic [63:0] stage_data;
  logic [23:0] stage_desc;

  assign port_take = port_valid && port_ready;

  always_comb begin
    if (held_valid) begin
      stage_valid = 1'b1;
      stage_last = held_last;
      stage_data = held_data;
      stage_desc = held_desc;
    end else begin
      stage_valid = port_take;
      stage_last = port_last;
      stage_data = port_data;
      stage_desc = port_desc;
    end
  end

  // Framing state
  logic       discard_mode;
  logic       boundary;
  logic       taking;
  logic       error_seen;
  logic       current_half;
  logic [3:0] quad_column;
  logic [3:0] quad_row;
  logic [7:0] beat;
  logic [4:0] field_width_m1;
  logic [4:0] field_height_m1;

  // Capture stage registers
  logic        capture_write;
  logic        capture_first;
  logic        capture_last;
  logic        capture_half;
  logic [7:0]  capture_beat;
  logic [3:0]  capture_column;
  logic [3:0]  capture_row;
  logic [63:0] capture_data;
  logic [23:0] capture_desc;

  // Fields of the block being framed. The first beat's descriptor is still in the capture stage for
  // one cycle before it reaches the field registers.
  logic [4:0] width_m1;
  logic [4:0] height_m1;

  always_comb begin
    if (capture_write && capture_first) begin
      width_m1 = capture_desc[4:0];
      height_m1 = capture_desc[9:5];
    end else begin
      width_m1 = field_width_m1;
      height_m1 = field_height_m1;
    end
  end

  // Framing of the captured beat
  logic       half_free;
  logic       stall;
  logic       accept;
  logic       first_take;
  logic       width_single;
  logic       height_single;
  logic       beat_taken;
  logic       beat_expect_last;
  logic       beat_error;
  logic       beat_write;
  logic       claim;
  logic       claim_half;
  logic       row_end;
  logic [3:0] next_column;
  logic [3:0] next_row;

  assign half_free = half_occupied != 2'b11;
  assign first_take = !discard_mode || stage_desc[22];
  assign width_single = stage_desc[4:1] == 4'd0;
  assign height_single = stage_desc[9:6] == 4'd0;
  assign row_end = quad_column == width_m1[4:1];

  // Beats that follow a framing error are dropped here, and the restart flushes the rest
  assign stall = stage_valid && boundary && first_take && !half_free && !error_seen;
  assign accept = stage_valid && !stall && !error_seen;

  always_comb begin
    if (boundary) begin
      beat_taken = first_take;
      beat_expect_last = width_single && height_single;
      next_column = width_single ? 4'd0 : 4'd1;
      next_row = width_single ? 4'd1 : 4'd0;
    end else begin
      beat_taken = taking;
      beat_expect_last = row_end && (quad_row == height_m1[4:1]);
      next_column = row_end ? 4'd0 : quad_column + 4'd1;
      next_row = row_end ? quad_row + 4'd1 : quad_row;
    end
    beat_error = accept && beat_taken && (stage_last != beat_expect_last);
    beat_write = accept && beat_taken && !beat_error;
    claim = beat_write && boundary;
    claim_half = half_occupied[0];
  end

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      discard_mode <= 1'b1;
      boundary <= 1'b0;
      taking <= 1'b0;
      error_seen <= 1'b0;
    end else begin
      if (claim) begin
        discard_mode <= 1'b0;
      end
      if (accept) begin
        boundary <= stage_last;
      end
      if (accept && boundary) begin
        taking <= first_take;
      end
      if (beat_error) begin
        error_seen <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      quad_column <= next_column;
      quad_row <= next_row;
      beat <= boundary ? 8'd1 : beat + 8'd1;
    end
    if (claim) begin
      current_half <= claim_half;
    end
  end

  // Skid register for a first beat that finds no free half
  logic held_load;

  assign held_load = port_take && stall;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= held_load || (held_valid && stall);
    end
  end

  always_ff @(posedge clk) begin
    if (held_load) begin
      held_last <= port_last;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (held_load) begin
      held_data <= port_data;
      held_desc <= port_desc;
    end
  end

  // Ready for the next cycle. The stage sees a beat one cycle after the port took it, so ready falls as
  // soon as the stage reaches a block boundary with no free half, and the one beat that the port may take
  // in that cycle waits in the skid register.
  logic ready_next;
  logic half_available;
  logic boundary_next;

  always_comb begin
    half_available = (!half_occupied[0] && !(claim && !claim_half)) || (!half_occupied[1] && !(claim && claim_half));
    boundary_next = accept ? stage_last : boundary;
    ready_next = enable && !error_seen && !beat_error && (!boundary_next || half_available);
  end

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      coef_ready <= 1'b0;
      framing_error <= 1'b0;
    end else begin
      coef_ready <= ready_next;
      framing_error <= beat_error;
    end
  end

  assign discarding = discard_mode && enable;

  // Capture stage
  always_ff @(posedge clk) begin
    if (rst || restart) begin
      capture_write <= 1'b0;
    end else begin
      capture_write <= beat_write;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      capture_first <= boundary;
      capture_last <= stage_last;
      capture_half <= boundary ? claim_half : current_half;
      capture_beat <= boundary ? 8'd0 : beat;
      capture_column <= boundary ? 4'd0 : quad_column;
      capture_row <= boundary ? 4'd0 : quad_row;
    end
  end

  always_ff @(posedge gated_clk) begin
    capture_data <= stage_data;
    capture_desc <= stage_desc;
  end

  always_ff @(posedge clk) begin
    if (capture_write && capture_first) begin
      field_width_m1 <= capture_desc[4:0];
      field_height_m1 <= capture_desc[9:5];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      arrive_start <= 1'b0;
    end else begin
      arrive_start <= claim;
    end
  end

  always_ff @(posedge clk) begin
    if (claim) begin
      arrive_half <= claim_half;
    end
  end

  assign arrive_desc = capture_desc;

  // Lanes outside the block and sample exponents
  logic [3:0]      lane_inside;
  logic [63:0]     masked_data;
  logic [3:0][3:0] lane_exponent;

  always_comb begin
    lane_inside[0] = 1'b1;
    lane_inside[1] = (capture_row != height_m1[4:1]) || height_m1[0];
    lane_inside[2] = (capture_column != width_m1[4:1]) || width_m1[0];
    lane_inside[3] = lane_inside[1] && lane_inside[2];
    for (int i = 0; i < 4; i++) begin
      masked_data[16*i +: 16] = capture_data[16*i +: 16] & {16{lane_inside[i]}};
      lane_exponent[i] = 4'd0;
      for (int b = 0; b < 15; b++) begin
        if (capture_data[16*i + b]) begin
          lane_exponent[i] = 4'(b + 1);
        end
      end
    end
  end

  // Lane count of each exponent bin
  logic [15:0][2:0] bin_count;

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      bin_count[e] = 3'd0;
      for (int i = 0; i < 4; i++) begin
        bin_count[e] = bin_count[e] + 3'(lane_inside[i] && lane_exponent[i] == 4'(e));
      end
    end
  end

  // Write stage
  logic             write_enable;
  logic             write_first;
  logic             write_last;
  logic             write_half;
  logic [7:0]       write_address;
  logic [63:0]      write_data;
  logic [15:0][2:0] write_bin_count;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= capture_write;
    end
  end

  always_ff @(posedge clk) begin
    write_first <= capture_first;
    write_last <= capture_last;
    write_half <= capture_half;
    write_address <= capture_beat;
  end

  always_ff @(posedge gated_clk) begin
    write_data <= masked_data;
    write_bin_count <= bin_count;
  end

  // Histograms, updated from the write stage. Each bin's lane count is registered first, which takes the
  // bins' adders off the capture paths to the bins by the predictor. A half's bins are then final one cycle
  // after arrive_done, which is the first cycle in which the predictor can read them.
  always_ff @(posedge clk) begin
    if (rst || restart) begin
      arrive_done <= 1'b0;
    end else begin
      arrive_done <= capture_write && capture_last;
    end
  end

  logic [15:0][10:0] histogram_half0;
  logic [15:0][10:0] histogram_half1;
  logic [15:0][10:0] histogram_sum;

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      histogram_sum[e] = write_half ? histogram_half1[e] : histogram_half0[e];
      if (write_first) begin
        histogram_sum[e] = 11'd0;
      end
      histogram_sum[e] = histogram_sum[e] + 11'(write_bin_count[e]);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (write_enable && !write_half) begin
      histogram_half0 <= histogram_sum;
    end
    if (write_enable && write_half) begin
      histogram_half1 <= histogram_sum;
    end
  end

  assign histogram0 = histogram_half0;
  assign histogram1 = histogram_half1;

  // Read engine
  logic       reading;
  logic       read_half;
  logic [7:0] read_address;
  logic [7:0] read_last;
  logic       read_issue;
  logic       read_final;
  logic [1:0] fetch_candidate;
  logic       fetch_start;
  logic       fetch_half;
  logic       issue_valid_1;
  logic       issue_valid_2;
  logic       issue_half_1;
  logic       issue_half_2;
  logic       issue_final_1;
  logic       issue_final_2;
  logic [2:0] queue_count;

  always_comb begin
    fetch_candidate = half_occupied & half_complete & ~half_fetched;
    fetch_start = !reading && fetch_candidate != 2'b00;
    if (fetch_candidate == 2'b11) begin
      fetch_half = older_half;
    end else begin
      fetch_half = fetch_candidate[1];
    end
    read_issue = reading && (queue_count + 3'(issue_valid_1) + 3'(issue_valid_2) < 3'(QUEUE_DEPTH));
    read_final = read_address == read_last;
  end

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      reading <= 1'b0;
      issue_valid_1 <= 1'b0;
      issue_valid_2 <= 1'b0;
    end else begin
      if (fetch_start) begin
        reading <= 1'b1;
      end else if (read_issue && read_final) begin
        reading <= 1'b0;
      end
      issue_valid_1 <= read_issue;
      issue_valid_2 <= issue_valid_1;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_start) begin
      read_half <= fetch_half;
      read_address <= 8'd0;
      read_last <= half_last_beat[fetch_half];
    end else if (read_issue) begin
      read_address <= read_address + 8'd1;
    end
    issue_half_1 <= read_half;
    issue_half_2 <= issue_half_1;
    issue_final_1 <= read_final;
    issue_final_2 <= issue_final_1;
  end

  // Input halves
  logic [63:0] half_read_data0;
  logic [63:0] half_read_data1;
  logic [1:0]  sram_enable;
  logic [1:0]  sram_write;
  logic [1:0][7:0] sram_address;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      sram_write[h] = write_enable && write_half == 1'(h);
      sram_enable[h] = sram_write[h] || (read_issue && read_half == 1'(h));
      sram_address[h] = sram_write[h] ? write_address : read_address;
    end
  end

  ra_sram_256x64 u_ib0 (
    .clk        (gated_clk),
    .enable     (sram_enable[0]),
    .write      (sram_write[0]),
    .address    (sram_address[0]),
    .write_data (write_data),
    .read_data  (half_read_data0)
  );

  ra_sram_256x64 u_ib1 (
    .clk        (gated_clk),
    .enable     (sram_enable[1]),
    .write      (sram_write[1]),
    .address    (sram_address[1]),
    .write_data (write_data),
    .read_data  (half_read_data1)
  );

  // Broadcast queue, the second stage after the capture banks
  logic [QUEUE_DEPTH-1:0][63:0] queue_data;
  logic [QUEUE_DEPTH-1:0]       queue_final;
  logic [QUEUE_DEPTH-1:0]       queue_half;
  logic [1:0]                   queue_write_pointer;
  logic [1:0]                   queue_read_pointer;
  logic                         hold;
  logic                         broadcasting;
  logic                         pop;
  logic                         pop_final;
  logic                         pop_half;

  assign pop = broadcasting && queue_count != 3'd0 && !hold;
  assign pop_final = queue_final[queue_read_pointer];
  assign pop_half = queue_half[queue_read_pointer];

  always_ff @(posedge gated_clk) begin
    if (issue_valid_2) begin
      queue_data[queue_write_pointer] <= issue_half_2 ? half_read_data1 : half_read_data0;
      queue_final[queue_write_pointer] <= issue_final_2;
      queue_half[queue_write_pointer] <= issue_half_2;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      queue_write_pointer <= 2'd0;
      queue_read_pointer <= 2'd0;
      queue_count <= 3'd0;
      hold <= 1'b0;
      broadcasting <= 1'b0;
      quad_valid <= 1'b0;
    end else begin
      if (issue_valid_2) begin
        queue_write_pointer <= queue_write_pointer + 2'd1;
      end
      if (pop) begin
        queue_read_pointer <= queue_read_pointer + 2'd1;
      end
      queue_count <= queue_count + 3'(issue_valid_2) - 3'(pop);
      hold <= broadcast_hold;
      if (block_start) begin
        broadcasting <= 1'b1;
      end else if (pop && pop_final) begin
        broadcasting <= 1'b0;
      end
      quad_valid <= pop;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (pop) begin
      quad_data <= queue_data[queue_read_pointer];
    end
  end

  // Half bookkeeping
  always_ff @(posedge clk) begin
    if (rst || restart) begin
      half_occupied <= 2'b00;
      half_complete <= 2'b00;
      half_fetched <= 2'b00;
      older_half <= 1'b0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (claim && claim_half == 1'(h)) begin
          half_occupied[h] <= 1'b1;
        end else if (pop && pop_final && pop_half == 1'(h)) begin
          half_occupied[h] <= 1'b0;
        end
        if (write_enable && write_last && write_half == 1'(h)) begin
          half_complete[h] <= 1'b1;
        end else if (pop && pop_final && pop_half == 1'(h)) begin
          half_complete[h] <= 1'b0;
        end
        if (read_issue && read_final && read_half == 1'(h)) begin
          half_fetched[h] <= 1'b1;
        end else if (pop && pop_final && pop_half == 1'(h)) begin
          half_fetched[h] <= 1'b0;
        end
      end
      if (claim) begin
        older_half <= half_occupied[!claim_half] ? !claim_half : claim_half;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_enable && write_last) begin
      half_last_beat[write_half] <= write_address;
    end
  end

  // Clock gate for the buffer datapath and both halves
  assign gate_enable = coef_ready || port_ready || held_valid || capture_write || write_enable || read_issue || issue_valid_1 || issue_valid_2 || pop;

  ra_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // Internal invariants
  always_ff @(posedge clk) begin
    if (!rst && !restart) begin
      assert (!(block_start && broadcasting))
      else $error("block start while a broadcast is running");
      assert (!(issue_valid_2 && queue_count == 3'(QUEUE_DEPTH)))
      else $error("broadcast queue overflow");
      assert (!(claim && half_occupied == 2'b11))
      else $error("block taken with no free half");
      assert (!(held_valid && port_take))
      else $error("beat taken while the skid register is full");
    end
  end

endmodule
