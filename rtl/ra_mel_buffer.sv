// MEL bytes of one block, kept until the MagSgn length is known
//
// Five words are enough. A block codes at most 256 MEL events, and a significant quad in context 0 takes
// the events of its right and lower neighbours away, which bounds the stream at 257 bits or 35 stuffed
// bytes.
module ra_mel_buffer (
  input  logic        clk,
  input  logic        write,
  input  logic [5:0]  write_index,
  input  logic [7:0]  write_byte,
  input  logic [2:0]  read_word,
  output logic [63:0] read_data
);

  localparam int WORDS = 5;

  logic [64*WORDS-1:0] storage;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8 * WORDS; b++) begin
      if (write && (int'(write_index) == b)) begin
        storage[8 * b +: 8] <= write_byte;
      end
    end
  end

  assign read_data = (int'(read_word) < WORDS) ? storage[64 * read_word +: 64] : 64'd0;

  always_ff @(posedge clk) begin
    if (write) begin
      assert (int'(write_index) < 8 * WORDS) else $error("MEL stream longer than its buffer");
    end
  end

endmodule
