// Bit-stuffing packer of the packet headers into 32-bit header buffer words
//
// Fields enter a 32-bit accumulator most significant bit first, and one byte a cycle leaves from its
// top: 8 bits, or 7 bits under a 0 after a 0xFF byte. After the final field the last byte is padded with
// zeros, a 0x00 byte follows a final 0xFF, and the partly filled last word is written. Bytes are placed
// in words with the first byte in bits 31:24.
module ra_header_packer (
  input  logic        clk,
  input  logic        rst,
  input  logic        restart,

  input  logic        field_valid,
  input  logic [21:0] field_value,
  input  logic [4:0]  field_length,
  input  logic        field_final,
  output logic        field_ready,

  // header buffer word, held until granted
  output logic        write_request,
  output logic [31:0] write_data,
  input  logic        write_grant,

  // pulse once the whole header is in the buffer
  output logic        finished,
  output logic [10:0] byte_count
);

  logic [31:0] accumulator;
  logic [5:0]  filled;
  logic        after_ff;
  logic        flushing;
  logic [1:0]  byte_index;
  logic [23:0] assembly;

  // Byte out of the accumulator
  logic [5:0] byte_width;
  logic       word_slot;
  logic       emit;
  logic [7:0] emit_byte;
  logic [5:0] filled_after;
  logic [31:0] accumulator_after;

  assign byte_width = after_ff ? 6'd7 : 6'd8;
  assign word_slot = byte_index != 2'd3 || !write_request;
  assign emit = word_slot && (filled >= byte_width || (flushing && (filled != 6'd0 || after_ff)));
  assign emit_byte = after_ff ? {1'b0, accumulator[31:25]} : accumulator[31:24];

  always_comb begin
    filled_after = filled;
    accumulator_after = accumulator;
    if (emit) begin
      filled_after = filled >= byte_width ? filled - byte_width : 6'd0;
      accumulator_after = after_ff ? accumulator << 7 : accumulator << 8;
    end
  end

  // Field into the accumulator
  logic [5:0]  free_bits;
  logic [31:0] field_placed;

  assign free_bits = 6'd32 - filled_after;
  assign field_ready = !flushing && 6'(field_length) <= free_bits;
  assign field_placed = 32'(field_value) << (free_bits - 6'(field_length));

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      accumulator <= '0;
      filled <= '0;
      after_ff <= 1'b0;
      flushing <= 1'b0;
    end else begin
      if (field_valid && field_ready) begin
        accumulator <= accumulator_after | field_placed;
        filled <= filled_after + 6'(field_length);
      end else begin
        accumulator <= accumulator_after;
        filled <= filled_after;
      end
      if (emit) begin
        after_ff <= emit_byte == 8'hFF;
      end
      if (field_valid && field_ready && field_final) begin
        flushing <= 1'b1;
      end else if (finished) begin
        flushing <= 1'b0;
      end
    end
  end

  // Words
  logic flush_word;
  logic flush_done;

  assign flush_word = flushing && !emit && filled == 6'd0 && !after_ff && byte_index != 2'd0 && !write_request;
  assign flush_done = flushing && !emit && filled == 6'd0 && !after_ff && byte_index == 2'd0 && !write_request;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      byte_index <= 2'd0;
      assembly <= '0;
      write_request <= 1'b0;
      byte_count <= '0;
      finished <= 1'b0;
    end else begin
      finished <= flush_done && !finished;
      if (finished) begin
        byte_count <= '0;
      end else if (emit) begin
        byte_count <= byte_count + 11'd1;
      end

      if (emit) begin
        byte_index <= byte_index + 2'd1;
        case (byte_index)
          2'd0:    assembly[23:16] <= emit_byte;
          2'd1:    assembly[15:8] <= emit_byte;
          2'd2:    assembly[7:0] <= emit_byte;
          default: assembly <= '0;
        endcase
      end else if (flush_word) begin
        byte_index <= 2'd0;
        assembly <= '0;
      end

      if ((emit && byte_index == 2'd3) || flush_word) begin
        write_request <= 1'b1;
      end else if (write_grant) begin
        write_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (emit && byte_index == 2'd3) begin
      write_data <= {assembly, emit_byte};
    end else if (flush_word) begin
      write_data <= {assembly, 8'd0};
    end
  end

endmodule
