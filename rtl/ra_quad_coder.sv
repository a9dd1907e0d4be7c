// VLC and MagSgn bits of one quad, least significant bit first
module ra_quad_coder (
  input  logic        clk,
  input  logic        clear,
  input  logic        in_valid,
  input  logic [59:0] in_values,
  input  logic [3:0]  in_signs,
  input  logic [3:0]  in_rho,
  input  logic [3:0]  in_exponent,
  input  logic [1:0]  in_context,
  input  logic        in_last,
  input  logic        in_half,
  output logic        out_valid,
  output logic [20:0] out_vlc_bits,
  output logic [4:0]  out_vlc_length,
  output logic [63:0] out_magsgn_bits,
  output logic [6:0]  out_magsgn_length,
  output logic        out_last,
  output logic        out_half
);

  logic        u_off;
  logic [2:0]  code_length;
  logic [6:0]  code_bits;
  logic        vlc_coded;
  logic [13:0] suffix_bits;
  logic [4:0]  suffix_length;
  logic [20:0] vlc_bits;
  logic [4:0]  vlc_length;

  logic [4:0]  chunk_width;
  logic [15:0] chunk0;
  logic [15:0] chunk1;
  logic [15:0] chunk2;
  logic [15:0] chunk3;
  logic [31:0] pair_low;
  logic [31:0] pair_high;
  logic [5:0]  pair_low_length;
  logic [5:0]  pair_high_length;
  logic [6:0]  magsgn_length;
  logic [63:0] magsgn_bits;

  // Codeword and exponent suffix
  assign u_off = (in_exponent >= 4'd2);
  assign vlc_coded = (in_rho != 4'd0) || (in_context != 2'd0);

  ra_vlc_table u_vlc_table (
    .quad_context (in_context),
    .rho          (in_rho),
    .u_off        (u_off),
    .length       (code_length),
    .bits         (code_bits)
  );

  always_comb begin
    suffix_bits = '0;
    suffix_length = '0;
    if (u_off) begin
      suffix_bits = (14'd1 << (in_exponent - 4'd2)) - 14'd1;
      suffix_length = {1'b0, in_exponent} - 5'd1;
    end
  end

  always_comb begin
    vlc_bits = '0;
    vlc_length = '0;
    if (vlc_coded) begin
      vlc_bits = {14'd0, code_bits} | ({7'd0, suffix_bits} << code_length);
      vlc_length = {2'd0, code_length} + suffix_length;
    end
  end

  // MagSgn: for each significant sample, U magnitude bits then the sign
  assign chunk_width = {1'b0, in_exponent} + 5'd1;
  assign chunk0 = in_rho[0] ? ({1'b0, in_values[14:0]} | ({15'd0, in_signs[0]} << in_exponent)) : 16'd0;
  assign chunk1 = in_rho[1] ? ({1'b0, in_values[29:15]} | ({15'd0, in_signs[1]} << in_exponent)) : 16'd0;
  assign chunk2 = in_rho[2] ? ({1'b0, in_values[44:30]} | ({15'd0, in_signs[2]} << in_exponent)) : 16'd0;
  assign chunk3 = in_rho[3] ? ({1'b0, in_values[59:45]} | ({15'd0, in_signs[3]} << in_exponent)) : 16'd0;

  // Lanes 0 and 1, lanes 2 and 3, then the two pairs
  assign pair_low = {16'd0, chunk0} | ({16'd0, chunk1} << (in_rho[0] ? chunk_width : 5'd0));
  assign pair_high = {16'd0, chunk2} | ({16'd0, chunk3} << (in_rho[2] ? chunk_width : 5'd0));
  assign pair_low_length = (in_rho[0] ? {1'b0, chunk_width} : 6'd0) + (in_rho[1] ? {1'b0, chunk_width} : 6'd0);
  assign pair_high_length = (in_rho[2] ? {1'b0, chunk_width} : 6'd0) + (in_rho[3] ? {1'b0, chunk_width} : 6'd0);
  assign magsgn_bits = {32'd0, pair_low} | ({32'd0, pair_high} << pair_low_length);
  assign magsgn_length = {1'b0, pair_low_length} + {1'b0, pair_high_length};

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
    out_vlc_bits <= vlc_bits;
    out_vlc_length <= vlc_length;
    out_magsgn_bits <= magsgn_bits;
    out_magsgn_length <= magsgn_length;
    out_half <= in_half;
  end

endmodule
