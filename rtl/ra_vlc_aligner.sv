// Gathers VLC bytes into words that fill the segment from its last byte down
//
// Stream byte k lands at byte 2047 - k, so each word is filled from its top byte lane down. The partly
// filled last word of a block is held as the tail until the front region's last word is known, because
// the two can share one address. It is then either merged into the front word or released to the write
// queue.
module ra_vlc_aligner (
  input  logic        clk,
  input  logic        clear,
  input  logic        in_valid,
  input  logic [23:0] in_bytes,
  input  logic [1:0]  in_count,
  input  logic        in_final,
  input  logic        in_half,
  input  logic        tail_release,
  input  logic        tail_discard,
  input  logic        tail_taken,
  output logic        push_loading,
  output logic        push_valid,
  output logic [63:0] push_data,
  output logic        push_first,
  output logic        push_half,
  output logic        tail_valid,
  output logic        tail_ready,
  output logic [63:0] tail_word,
  output logic [7:0]  tail_address,
  output logic        tail_first,
  output logic        tail_half
);

  logic [55:0] hold;
  logic [2:0]  hold_count;
  logic [7:0]  address;
  logic        block_first;

  logic [79:0] lanes;
  logic [3:0]  total;
  logic        full;
  logic [55:0] hold_next;
  logic [63:0] full_reversed;
  logic [63:0] hold_reversed;

  assign push_loading = in_valid && full;
  assign lanes = {24'd0, hold} | ({56'd0, in_bytes} << {hold_count, 3'b000});
  assign total = {1'b0, hold_count} + {2'd0, in_count};
  assign full = total[3];
  assign hold_next = full ? {40'd0, lanes[79:64]} : lanes[55:0];

  // Byte lanes in memory order
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      full_reversed[8 * (7 - k) +: 8] = lanes[8 * k +: 8];
    end
    hold_reversed[7:0] = 8'd0;
    for (int k = 0; k < 7; k++) begin
      hold_reversed[8 * (7 - k) +: 8] = hold_next[8 * k +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (clear || (in_valid && in_final)) begin
      hold <= '0;
      hold_count <= '0;
      address <= 8'd255;
      block_first <= 1'b1;
    end else if (in_valid) begin
      hold <= hold_next;
      hold_count <= total[2:0];
      address <= address - {7'd0, full};
      block_first <= block_first && !full;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      push_valid <= 1'b0;
    end else begin
      push_valid <= in_valid && full;
    end
  end

  always_ff @(posedge clk) begin
    push_data <= full_reversed;
    push_first <= block_first;
    push_half <= in_half;
  end

  // Tail of the block
  always_ff @(posedge clk) begin
    if (clear || tail_taken || tail_discard) begin
      tail_valid <= 1'b0;
      tail_ready <= 1'b0;
    end else if (in_valid && in_final) begin
      tail_valid <= (total[2:0] != 3'd0);
    end else if (tail_release) begin
      tail_ready <= tail_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_final) begin
      tail_word <= hold_reversed;
      tail_address <= address - {7'd0, full};
      tail_first <= block_first && !full;
      tail_half <= in_half;
    end
  end

endmodule
