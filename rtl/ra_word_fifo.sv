// Small FIFO of words with one push and one pop a cycle; the head is always entry 0
module ra_word_fifo #(
  parameter int WIDTH = 66,
  parameter int DEPTH = 5
) (
  input  logic                       clk,
  input  logic                       clear,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic [WIDTH-1:0]           head,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  logic [WIDTH-1:0]           storage [DEPTH];
  logic [$clog2(DEPTH+1)-1:0]  write_index;

  // Entries move towards the head on a pop, and a push lands behind the last entry that remains
  assign write_index = pop ? count - 1'b1 : count;

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && int'(write_index) == i) begin
        storage[i] <= push_data;
      end else if (pop && i < DEPTH - 1) begin
        storage[i] <= storage[i + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      count <= '0;
    end else if (push && !pop) begin
      count <= count + 1'b1;
    end else if (pop && !push) begin
      count <= count - 1'b1;
    end
  end

  assign head = storage[0];

  always_ff @(posedge clk) begin
    if (push && !pop) begin
      assert (int'(count) < DEPTH) else $error("write FIFO overflow");
    end
    if (pop) begin
      assert (count != '0) else $error("write FIFO underflow");
    end
  end

endmodule
