// Bit packer with byte stuffing for the narrow streams (VLC and MEL)
//
// Bits are packed least significant first. After a completed 0xFF byte the next byte takes seven bits
// and its bit 7 is 0. Up to seven bits wait for the next input. The cycle after the last input emits the
// partly filled byte, if any, and marks the end of the stream.
module ra_byte_packer #(
  parameter int WIDTH = 21,
  parameter int BYTES = 3
) (
  input  logic                       clk,
  input  logic                       clear,
  input  logic                       in_valid,
  input  logic [WIDTH-1:0]           in_bits,
  input  logic [$clog2(WIDTH+1)-1:0] in_length,
  input  logic                       in_last,
  input  logic                       in_half,
  output logic                       out_valid,
  output logic [8*BYTES-1:0]         out_bytes,
  output logic [$clog2(BYTES+1)-1:0] out_count,
  output logic                       out_final,
  output logic                       out_half
);

  localparam int WINDOW = WIDTH + 7;
  localparam int POSITION_BITS = $clog2(WINDOW + 1);
  localparam int COUNT_BITS = $clog2(BYTES + 1);

  logic [6:0]               rest;
  logic [2:0]               rest_count;
  logic                     rest_short;
  logic                     ending;
  logic                     ending_half;

  logic [WINDOW-1:0]        window;
  logic [POSITION_BITS-1:0] total;
  logic [POSITION_BITS-1:0] position;
  logic                     short_byte;
  logic                     complete;
  logic [7:0]               candidate;
  logic [8*BYTES-1:0]       bytes;
  logic [COUNT_BITS-1:0]    count;
  logic [6:0]               remainder;

  assign window = {{WIDTH{1'b0}}, rest} | ({7'd0, in_bits} << rest_count);
  assign total = POSITION_BITS'(rest_count) + POSITION_BITS'(in_length);

  // Bytes in order, each seven or eight bits long
  always_comb begin
    position = '0;
    short_byte = rest_short;
    complete = 1'b1;
    bytes = '0;
    count = '0;
    for (int j = 0; j < BYTES; j++) begin
      candidate = 8'(window >> position);
      if (short_byte) begin
        candidate[7] = 1'b0;
      end
      complete = complete && (position + (short_byte ? POSITION_BITS'(7) : POSITION_BITS'(8)) <= total);
      if (complete) begin
        bytes[8*j +: 8] = candidate;
        count = count + COUNT_BITS'(1);
        position = position + (short_byte ? POSITION_BITS'(7) : POSITION_BITS'(8));
        short_byte = !short_byte && (candidate == 8'hFF);
      end
    end
  end

  assign remainder = 7'(window >> position);

  // Leftover bits
  always_ff @(posedge clk) begin
    if (clear || ending) begin
      rest <= '0;
      rest_count <= '0;
      rest_short <= 1'b0;
    end else if (in_valid) begin
      rest <= remainder;
      rest_count <= 3'(total - position);
      rest_short <= short_byte;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      ending <= 1'b0;
      out_valid <= 1'b0;
      out_final <= 1'b0;
    end else begin
      ending <= in_valid && in_last;
      out_valid <= in_valid || ending;
      out_final <= ending;
    end
  end

  // The partly filled byte already has zeros above its bits
  always_ff @(posedge clk) begin
    if (in_valid) begin
      ending_half <= in_half;
    end
  end

  always_ff @(posedge clk) begin
    if (ending) begin
      out_bytes <= (8*BYTES)'({1'b0, rest});
      out_count <= (rest_count != 3'd0) ? COUNT_BITS'(1) : COUNT_BITS'(0);
      out_half <= ending_half;
    end else begin
      out_bytes <= bytes;
      out_count <= count;
      out_half <= in_half;
    end
  end

endmodule
