// Byte stuffing of the MagSgn stream, one unstuffed 64-bit word a cycle
//
// The window holds the previous word's top byte below the new word, and byte starts ripple up through it:
// an 8-bit byte at y is followed by a byte at y + 8, which has 7 bits when bits y to y + 7 are all ones,
// and a 7-bit byte by an 8-bit byte at y + 7. Only the first start in the next window is carried from
// word to word, so the loop is one ripple long. The second stage gathers the 8 or 9 bytes, byte j starting
// at 8j - z after z earlier 7-bit bytes.
module ra_byte_stuffer (
  input  logic        clk,
  input  logic        clear,
  input  logic        in_valid,
  input  logic [63:0] in_word,
  input  logic [6:0]  in_word_bits,
  input  logic        in_final,
  input  logic        in_half,
  output logic        out_valid,
  output logic [71:0] out_bytes,
  output logic [3:0]  out_count,
  output logic        out_final,
  output logic        out_half
);

  localparam int OUTPUT_BYTES = 9;
  localparam int SHORTFALL = 4;

  logic [7:0]  field;
  logic [7:0]  start;
  logic        start_short;
  logic        flushing;
  logic [2:0]  flush_end;
  logic        flush_half;

  logic [71:0] window;
  logic [6:0]  end_position;
  logic        active;
  logic [64:0] ones;
  logic [72:0] start8;
  logic [72:0] start7;
  logic [65:0] before_end;
  logic [65:0] emit8;
  logic [65:0] emit7;
  logic [7:0]  next_start;
  logic        next_short;
  logic        need_flush;
  logic [2:0]  offset;
  logic [71:0] relative_window;
  logic [65:0] relative8;
  logic [65:0] relative7;

  localparam int CANDIDATES = SHORTFALL + 1;

  // Start flags of byte j at 8j - z, bit CANDIDATES * j + z
  logic [CANDIDATES*OUTPUT_BYTES-1:0] byte_start;
  logic [OUTPUT_BYTES-1:0]            byte_short;

  logic        stage_valid;
  logic        stage_final;
  logic        stage_half;
  logic [71:0] stage_window;
  logic [CANDIDATES*OUTPUT_BYTES-1:0] stage_start;
  logic [OUTPUT_BYTES-1:0]            stage_short;
  logic [3:0]                         byte_count;
  logic [3:0]                         stage_count;

  assign window = flushing ? {64'd0, field} : {in_word, field};
  assign active = in_valid || flushing;

  always_comb begin
    if (flushing) begin
      end_position = {4'd0, flush_end};
    end else if (in_final) begin
      end_position = in_word_bits + 7'd8;
    end else begin
      end_position = 7'd72;
    end
  end

  // All-ones bytes at every position
  always_comb begin
    for (int x = 0; x <= 64; x++) begin
      ones[x] = &window[x +: 8];
    end
  end

  // Byte start ripple
  always_comb begin
    start8 = '0;
    start7 = '0;
    for (int y = 1; y <= 72; y++) begin
      if (y <= 8) begin
        start8[y] = start[y - 1] && !start_short;
        start7[y] = start[y - 1] && start_short;
      end
      if (y >= 9) begin
        start8[y] = start8[y] || (start8[y - 8] && !ones[y - 8]);
        start7[y] = start7[y] || (start8[y - 8] && ones[y - 8]);
      end
      if (y >= 8) begin
        start8[y] = start8[y] || start7[y - 7];
      end
    end
  end

  // Bytes that end inside the window and start before the end of the data
  always_comb begin
    for (int y = 0; y <= 65; y++) begin
      before_end[y] = (7'(y) < end_position);
    end
    emit8 = '0;
    emit7 = '0;
    for (int y = 1; y <= 64; y++) begin
      emit8[y] = start8[y] && before_end[y];
    end
    for (int y = 1; y <= 65; y++) begin
      emit7[y] = start7[y] && before_end[y];
    end
  end

  // First byte start of the next window; a 7-bit byte at 65 still ends inside this one
  always_comb begin
    next_start = '0;
    next_short = 1'b0;
    need_flush = 1'b0;
    for (int k = 1; k <= 8; k++) begin
      next_start[k - 1] = start8[64 + k] || (k >= 2 && start7[64 + k]);
      if (k >= 2) begin
        next_short = next_short || start7[64 + k];
      end
      need_flush = need_flush || (next_start[k - 1] && (7'(64 + k) < end_position));
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      field <= '0;
      start <= 8'b1000_0000;
      start_short <= 1'b0;
      flushing <= 1'b0;
      flush_end <= '0;
    end else if (flushing || (in_valid && in_final && !need_flush)) begin
      field <= '0;
      start <= 8'b1000_0000;
      start_short <= 1'b0;
      flushing <= 1'b0;
    end else if (in_valid) begin
      field <= in_word[63:56];
      start <= next_start;
      start_short <= next_short;
      flushing <= in_final;
      flush_end <= 3'(end_position - 7'd64);
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      flush_half <= in_half;
    end
  end

  // Window and starts relative to the first start
  always_comb begin
    offset = '0;
    for (int k = 0; k < 8; k++) begin
      if (start[k]) begin
        offset = 3'(k);
      end
    end
  end

  assign relative_window = window >> ({1'b0, offset} + 4'd1);
  assign relative8 = emit8 >> ({1'b0, offset} + 4'd1);
  assign relative7 = emit7 >> ({1'b0, offset} + 4'd1);

  always_ff @(posedge clk) begin
    if (clear) begin
      stage_valid <= 1'b0;
      stage_final <= 1'b0;
    end else begin
      stage_valid <= active;
      stage_final <= flushing || (in_valid && in_final && !need_flush);
    end
  end

  // Byte j starts at 8j - z for z up to the number of earlier 7-bit bytes
  always_comb begin
    byte_start = '0;
    for (int j = 0; j < OUTPUT_BYTES; j++) begin
      byte_short[j] = 1'b0;
      for (int z = 0; z <= SHORTFALL; z++) begin
        if (z <= (j + 1) / 2) begin
          byte_start[CANDIDATES * j + z] = relative8[8 * j - z] || relative7[8 * j - z];
          byte_short[j] = byte_short[j] || relative7[8 * j - z];
        end
      end
    end
  end

  // The count is taken before the stage register, because the coder's drop check and the front
  // aligner use it in the cycle the bytes come out
  always_comb begin
    byte_count = '0;
    for (int j = 0; j < OUTPUT_BYTES; j++) begin
      if (byte_start[CANDIDATES * j +: CANDIDATES] != '0) begin
        byte_count = 4'(j + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_window <= relative_window;
    stage_half <= flushing ? flush_half : in_half;
    stage_start <= byte_start;
    stage_short <= byte_short;
    stage_count <= byte_count;
  end

  // Gather the bytes
  always_comb begin
    out_bytes = '0;
    for (int j = 0; j < OUTPUT_BYTES; j++) begin
      for (int z = 0; z <= SHORTFALL; z++) begin
        if (z <= (j + 1) / 2 && stage_start[CANDIDATES * j + z]) begin
          out_bytes[8 * j +: 8] = out_bytes[8 * j +: 8] | stage_window[8 * j - z +: 8];
        end
      end
      if (stage_short[j]) begin
        out_bytes[8 * j + 7] = 1'b0;
      end
    end
  end

  assign out_valid = stage_valid;
  assign out_count = stage_count;
  assign out_final = stage_final;
  assign out_half = stage_half;

endmodule
