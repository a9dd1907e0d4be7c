// Gathers MagSgn and then MEL bytes into the words of the segment's front region
//
// Up to nine bytes come in a cycle and up to two words leave. The last input of a block pushes the
// partly filled word, which also takes the VLC region's last word when both fall on the same address.
module ra_front_aligner (
  input  logic        clk,
  input  logic        clear,
  input  logic        in_valid,
  input  logic [71:0] in_bytes,
  input  logic [3:0]  in_count,
  input  logic        in_final,
  input  logic        in_half,
  input  logic        tail_valid,
  input  logic [63:0] tail_word,
  input  logic [7:0]  tail_address,
  output logic        push0_valid,
  output logic [63:0] push0_data,
  output logic        push0_first,
  output logic        push1_valid,
  output logic [63:0] push1_data,
  output logic        push_half,
  output logic        tail_merged
);

  logic [55:0]  hold;
  logic [2:0]   hold_count;
  logic [7:0]   address;
  logic         block_first;

  logic [127:0] lanes;
  logic [4:0]   total;
  logic         full0;
  logic         full1;
  logic         partial;
  logic [7:0]   partial_address;
  logic [63:0]  merge_word;

  // At most 16 bytes are in play, hold_count + in_count <= 16
  assign lanes = {72'd0, hold} | ({56'd0, in_bytes} << {hold_count, 3'b000});
  assign total = {2'd0, hold_count} + {1'd0, in_count};
  assign full0 = (total >= 5'd8);
  assign full1 = (total >= 5'd16);
  assign partial = in_final && (total[2:0] != 3'd0);

  // Shared last word
  assign partial_address = full0 ? address + 8'd1 : address;
  assign tail_merged = in_valid && partial && tail_valid && (tail_address == partial_address);
  assign merge_word = tail_merged ? tail_word : 64'd0;

  assign push0_valid = in_valid && (full0 || partial);
  assign push0_data = full0 ? lanes[63:0] : (lanes[63:0] | merge_word);
  assign push0_first = block_first;
  assign push1_valid = in_valid && (full1 || (full0 && partial));
  assign push1_data = full1 ? lanes[127:64] : (lanes[127:64] | merge_word);
  assign push_half = in_half;

  always_ff @(posedge clk) begin
    if (clear || (in_valid && in_final)) begin
      hold <= '0;
      hold_count <= '0;
      address <= '0;
      block_first <= 1'b1;
    end else if (in_valid) begin
      if (full1) begin
        hold <= '0;
      end else if (full0) begin
        hold <= lanes[119:64];
      end else begin
        hold <= lanes[55:0];
      end
      hold_count <= total[2:0];
      address <= address + {7'd0, full0} + {7'd0, full1};
      block_first <= block_first && !full0;
    end
  end

endmodule
