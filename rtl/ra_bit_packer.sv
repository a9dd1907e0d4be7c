// Packs the MagSgn bits of each quad into whole 64-bit words of the unstuffed stream
//
// A word leaves as soon as 64 bits are in. The cycle after the last quad sends the partly filled word with
// its bit count and the final mark; bits above the count are zero.
module ra_bit_packer (
  input  logic        clk,
  input  logic        clear,
  input  logic        in_valid,
  input  logic [63:0] in_bits,
  input  logic [6:0]  in_length,
  input  logic        in_last,
  input  logic        in_half,
  output logic        out_valid,
  output logic [63:0] out_word,
  output logic [6:0]  out_word_bits,
  output logic        out_final,
  output logic        out_half
);

  logic [63:0]  accumulator;
  logic [5:0]   fill;
  logic         ending;
  logic [127:0] combined;
  logic [6:0]   total;

  assign combined = {64'd0, accumulator} | ({64'd0, in_bits} << fill);
  assign total = {1'b0, fill} + in_length;

  // The accumulator is reset too, because stale bits above the fill would be ORed into the stream
  always_ff @(posedge clk) begin
    if (clear || ending) begin
      accumulator <= '0;
      fill <= '0;
    end else if (in_valid) begin
      if (total[6]) begin
        accumulator <= combined[127:64];
      end else begin
        accumulator <= combined[63:0];
      end
      fill <= total[5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      ending <= 1'b0;
      out_valid <= 1'b0;
      out_final <= 1'b0;
    end else begin
      ending <= in_valid && in_last;
      out_valid <= ending || (in_valid && total[6]);
      out_final <= ending;
    end
  end

  always_ff @(posedge clk) begin
    if (ending) begin
      out_word <= accumulator;
      out_word_bits <= {1'b0, fill};
    end else begin
      out_word <= combined[63:0];
      out_word_bits <= 7'd64;
    end
    out_half <= in_half;
  end

endmodule
