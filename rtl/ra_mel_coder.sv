// MEL run-length coder of the cleanup pass, one quad per cycle
module ra_mel_coder (
  input  logic       clk,
  input  logic       clear,
  input  logic       block_start,
  input  logic       in_valid,
  input  logic       in_event,
  input  logic       in_significant,
  input  logic       in_last,
  input  logic       in_half,
  output logic       out_valid,
  output logic [5:0] out_bits,
  output logic [2:0] out_length,
  output logic       out_last,
  output logic       out_half
);

  logic [3:0] state;
  logic [4:0] run;
  logic [2:0] exponent;
  logic [5:0] run_incremented;
  logic       run_full;
  logic [3:0] state_next;
  logic [4:0] run_next;
  logic [5:0] bits;
  logic [2:0] length;

  // Exponent table E[k]
  always_comb begin
    case (state)
      4'd0, 4'd1, 4'd2: exponent = 3'd0;
      4'd3, 4'd4, 4'd5: exponent = 3'd1;
      4'd6, 4'd7, 4'd8: exponent = 3'd2;
      4'd9, 4'd10: exponent = 3'd3;
      4'd11: exponent = 3'd4;
      default: exponent = 3'd5;
    endcase
  end

  assign run_incremented = {1'b0, run} + 6'd1;
  assign run_full = (run_incremented == (6'd1 << exponent));

  always_comb begin
    state_next = state;
    run_next = run;
    bits = '0;
    length = '0;

    if (in_event && in_significant) begin
      // a zero bit, then the run count most significant bit first
      for (int i = 0; i < 5; i++) begin
        if (i < int'(exponent)) begin
          bits[1 + i] = run[int'(exponent) - 1 - i];
        end
      end
      length = exponent + 3'd1;
      run_next = '0;
      if (state != 4'd0) begin
        state_next = state - 4'd1;
      end
    end else if (in_event) begin
      if (run_full) begin
        bits[0] = 1'b1;
        length = 3'd1;
        run_next = '0;
        if (state != 4'd12) begin
          state_next = state + 4'd1;
        end
      end else begin
        run_next = run_incremented[4:0];
      end
    end

    // An unfinished run at the end of the block emits one bit. Nothing else was emitted then.
    if (in_last && run_next != 5'd0) begin
      bits[0] = 1'b1;
      length = 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (clear || block_start) begin
      state <= '0;
      run <= '0;
    end else if (in_valid) begin
      state <= state_next;
      run <= run_next;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_last <= in_valid && in_last;
    end
  end

  always_ff @(posedge clk) begin
    out_bits <= bits;
    out_length <= length;
    out_half <= in_half;
  end

endmodule
