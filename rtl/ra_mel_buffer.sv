// MEL bytes of one block, kept until the MagSgn length is known
//
// 33 bytes are enough. A search over every significance pattern of every block shape, stuffing included,
// finds no MEL stream longer than 257 bits or 33 bytes (model/mel_bound.c), so the fifth word holds a
// single byte.
module ra_mel_buffer (
  input  logic        clk,
  input  logic        write,
  input  logic [5:0]  write_index,
  input  logic [7:0]  write_byte,
  input  logic [2:0]  read_word,
  output logic [63:0] read_data
);

  localparam int BYTES = 33;
  localparam int WORDS = (BYTES + 7) / 8;

  logic [8*BYTES-1:0] storage;
  logic [64*WORDS-1:0] words;

  always_ff @(posedge clk) begin
    for (int b = 0; b < BYTES; b++) begin
      if (write && (int'(write_index) == b)) begin
        storage[8 * b +: 8] <= write_byte;
      end
    end
  end

  assign words = {{(64 * WORDS - 8 * BYTES){1'b0}}, storage};
  assign read_data = (int'(read_word) < WORDS) ? words[64 * read_word +: 64] : 64'd0;

  always_ff @(posedge clk) begin
    if (write) begin
      assert (int'(write_index) < BYTES) else $error("MEL stream longer than its buffer");
    end
  end

endmodule
