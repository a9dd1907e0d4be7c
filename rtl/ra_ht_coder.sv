// HT cleanup-pass coder of one candidate bit-plane, taking one quad a cycle
//
// Each quad gives its significance pattern, exponent and context, and from them MagSgn, VLC and MEL bits.
// Each stream is packed and byte-stuffed on its own. MagSgn and VLC words go through a write queue into
// the block's segment half, MagSgn up from byte 0 and VLC down from byte 2047, while MEL bytes wait in a
// small buffer until the MagSgn length is known and then follow the last MagSgn byte. The lengths are
// final a few cycles after the last quad, and done reports them while the queue is still draining. They
// stay in registers until the next block's lengths, since the selection loop reads them directly.

// INDEX names the coder in the fixed interface; the logic does not use it.
/* verilator lint_off UNUSEDPARAM */
module ra_ht_coder #(
  parameter int INDEX = 0
) (
/* verilator lint_on UNUSEDPARAM */
  input  logic        clk,
  input  logic        rst,
  input  logic        restart,
  input  logic        test_enable,
  input  logic        start,
  input  logic        assigned,
  input  logic [3:0]  plane,
  input  logic        half,
  input  logic [4:0]  quads_per_row,
  input  logic [8:0]  quad_count,
  input  logic        quad_valid,
  input  logic [63:0] quad_data,
  output logic        queue_nearly_full,
  output logic        done,
  output logic        dropped,
  output logic [11:0] length_total,
  output logic [11:0] length_front,
  output logic [11:0] length_vlc,
  output logic [11:0] length_mel,
  output logic [1:0]  drained,
  input  logic        read_enable,
  input  logic        read_half,
  input  logic [7:0]  read_address,
  output logic [63:0] read_data
);

  logic        clear;
  logic        coder_clk;
  logic        segment_clk;
  logic        coder_enable;
  logic        segment_enable;
  logic        block_start;

  // Block set-up
  logic [3:0]  block_plane;
  logic        block_half;
  logic [3:0]  last_column;
  logic [7:0]  last_index;
  logic        accepting;
  logic [3:0]  column;
  logic        first_row;
  logic [7:0]  index;
  logic        take;
  logic [1:0]  coding;
  logic [1:0]  coding_next;

  // Quad input register
  logic        in_valid;
  logic [63:0] in_data;
  logic [3:0]  in_column;
  logic        in_first_row;
  logic        in_first_column;
  logic        in_last;
  logic        in_half;

  // Significance and context
  logic [59:0] values;
  logic [14:0] value_union;
  logic [3:0]  rho;
  logic [3:0]  exponent;
  logic        left_significant;
  logic [15:0] above_significant;
  logic [1:0]  quad_context;
  logic        s1_valid;
  logic [59:0] s1_values;
  logic [3:0]  s1_signs;
  logic [3:0]  s1_rho;
  logic [3:0]  s1_exponent;
  logic [1:0]  s1_context;
  logic        s1_last;
  logic        s1_half;

  // Quad bits
  logic        quad_bits_valid;
  logic [20:0] vlc_bits;
  logic [4:0]  vlc_bit_count;
  logic [63:0] magsgn_bits;
  logic [6:0]  magsgn_bit_count;
  logic        quad_bits_last;
  logic        quad_bits_half;
  logic        mel_bits_valid;
  logic [5:0]  mel_bits;
  logic [2:0]  mel_bit_count;
  logic        mel_bits_last;
  logic        mel_bits_half;

  // MagSgn stream
  logic        word_valid;
  logic [63:0] word;
  logic [6:0]  word_bits;
  logic        word_final;
  logic        word_half;
  logic        magsgn_valid;
  logic [71:0] magsgn_bytes;
  logic [3:0]  magsgn_count;
  logic        magsgn_final;
  logic        magsgn_half;

  // VLC and MEL streams
  logic        vlc_valid;
  logic [23:0] vlc_bytes;
  logic [1:0]  vlc_count;
  logic        vlc_final;
  logic        vlc_half;
  logic        mel_valid;
  logic [7:0]  mel_byte;
  logic        mel_count;
  logic        vlc_loading;
  logic        vlc_push;
  logic [63:0] vlc_push_data;
  logic        vlc_push_first;
  logic        vlc_push_half;
  logic        tail_valid;
  logic        tail_ready;
  logic        tail_taken;
  logic        tail_release;
  logic        tail_discard;
  logic [63:0] tail_word;
  logic [7:0]  tail_address;
  logic        tail_first;
  logic        tail_half;
  logic        tail_merged;

  // Lengths and the end of the block
  logic [11:0] magsgn_length;
  logic [11:0] mel_length;
  logic [11:0] vlc_length;
  logic [11:0] total_length;
  logic        over_length;
  logic [1:0]  drop_flag;
  logic [1:0]  drop_now;
  logic [1:0]  drop_next;
  logic        lengths_ready;
  logic        draining;
  logic [2:0]  drain_word;
  logic [6:0]  drain_offset;
  logic [5:0]  drain_length;
  logic        drain_half;
  logic [63:0] mel_word;
  logic [3:0]  drain_count;
  logic        drain_final;

  // Front region
  logic        front_valid;
  logic [71:0] front_bytes;
  logic [3:0]  front_count;
  logic        front_final;
  logic        front_half;
  logic        front_push0;
  logic [63:0] front_data0;
  logic        front_first0;
  logic        front_push1;
  logic [63:0] front_data1;
  logic        front_push_half;

  // Write port and segment read
  logic        write_valid;
  logic        write_half;
  logic [7:0]  write_address;
  logic [63:0] write_data;
  logic [1:0]  queue_empty_next;
  logic        queue_busy;
  logic [1:0]  macro_enable;
  logic [1:0]  macro_write;
  logic [7:0]  macro_address0;
  logic [7:0]  macro_address1;
  logic [63:0] macro_read_data0;
  logic [63:0] macro_read_data1;
  logic        read_enable_delayed;
  logic        read_half_delayed;
  logic        read_select;

  assign clear = rst || restart;
  assign block_start = start && assigned;

  // Clock gates
  assign coder_enable = clear || start || accepting || (|coding) || done || queue_busy;
  assign segment_enable = clear || write_valid || read_enable || read_enable_delayed;

  ra_clock_gate u_coder_gate (
    .clk         (clk),
    .enable      (coder_enable),
    .test_enable (test_enable),
    .gated_clk   (coder_clk)
  );

  ra_clock_gate u_segment_gate (
    .clk         (clk),
    .enable      (segment_enable),
    .test_enable (test_enable),
    .gated_clk   (segment_clk)
  );

  // Block set-up and quad position
  assign take = quad_valid && accepting;

  always_ff @(posedge coder_clk) begin
    if (block_start) begin
      block_plane <= plane;
      block_half <= half;
      last_column <= 4'(quads_per_row - 5'd1);
      last_index <= 8'(quad_count - 9'd1);
    end
  end

  always_ff @(posedge coder_clk) begin
    if (clear) begin
      accepting <= 1'b0;
      column <= '0;
      first_row <= 1'b1;
      index <= '0;
    end else if (block_start) begin
      accepting <= 1'b1;
      column <= '0;
      first_row <= 1'b1;
      index <= '0;
    end else if (take) begin
      accepting <= (index != last_index);
      column <= (column == last_column) ? 4'd0 : column + 4'd1;
      first_row <= first_row && (column != last_column);
      index <= index + 8'd1;
    end
  end

  always_ff @(posedge coder_clk) begin
    if (clear) begin
      in_valid <= 1'b0;
      in_last <= 1'b0;
    end else begin
      in_valid <= take;
      in_last <= take && (index == last_index);
    end
  end

  always_ff @(posedge coder_clk) begin
    in_data <= quad_data;
    in_column <= column;
    in_first_row <= first_row;
    in_first_column <= (column == 4'd0);
    in_half <= block_half;
  end

  // Significance, exponent and context
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      values[15 * i +: 15] = in_data[16 * i +: 15] >> block_plane;
      rho[i] = (values[15 * i +: 15] != 15'd0);
    end
    value_union = values[14:0] | values[29:15] | values[44:30] | values[59:45];
    exponent = '0;
    for (int b = 0; b < 15; b++) begin
      if (value_union[b]) begin
        exponent = 4'(b + 1);
      end
    end
  end

  assign quad_context = {!in_first_row && above_significant[in_column], !in_first_column && left_significant};

  always_ff @(posedge coder_clk) begin
    if (in_valid) begin
      left_significant <= (rho != 4'd0);
      above_significant[in_column] <= (rho != 4'd0);
    end
  end

  always_ff @(posedge coder_clk) begin
    if (clear) begin
      s1_valid <= 1'b0;
      s1_last <= 1'b0;
    end else begin
      s1_valid <= in_valid;
      s1_last <= in_valid && in_last;
    end
  end

  always_ff @(posedge coder_clk) begin
    s1_values <= values;
    s1_signs <= {in_data[63], in_data[47], in_data[31], in_data[15]};
    s1_rho <= rho;
    s1_exponent <= exponent;
    s1_context <= quad_context;
    s1_half <= in_half;
  end

  // Quad bits
  ra_quad_coder u_quad_coder (
    .clk               (coder_clk),
    .clear             (clear),
    .in_valid          (s1_valid),
    .in_values         (s1_values),
    .in_signs          (s1_signs),
    .in_rho            (s1_rho),
    .in_exponent       (s1_exponent),
    .in_context        (s1_context),
    .in_last           (s1_last),
    .in_half           (s1_half),
    .out_valid         (quad_bits_valid),
    .out_vlc_bits      (vlc_bits),
    .out_vlc_length    (vlc_bit_count),
    .out_magsgn_bits   (magsgn_bits),
    .out_magsgn_length (magsgn_bit_count),
    .out_last          (quad_bits_last),
    .out_half          (quad_bits_half)
  );

  ra_mel_coder u_mel_coder (
    .clk            (coder_clk),
    .clear          (clear),
    .block_start    (block_start),
    .in_valid       (s1_valid),
    .in_event       (s1_context == 2'd0),
    .in_significant (s1_rho != 4'd0),
    .in_last        (s1_last),
    .in_half        (s1_half),
    .out_valid      (mel_bits_valid),
    .out_bits       (mel_bits),
    .out_length     (mel_bit_count),
    .out_last       (mel_bits_last),
    .out_half       (mel_bits_half)
  );

  // MagSgn packing and stuffing
  ra_bit_packer u_bit_packer (
    .clk           (coder_clk),
    .clear         (clear),
    .in_valid      (quad_bits_valid),
    .in_bits       (magsgn_bits),
    .in_length     (magsgn_bit_count),
    .in_last       (quad_bits_last),
    .in_half       (quad_bits_half),
    .out_valid     (word_valid),
    .out_word      (word),
    .out_word_bits (word_bits),
    .out_final     (word_final),
    .out_half      (word_half)
  );

  ra_byte_stuffer u_byte_stuffer (
    .clk          (coder_clk),
    .clear        (clear),
    .in_valid     (word_valid),
    .in_word      (word),
    .in_word_bits (word_bits),
    .in_final     (word_final),
    .in_half      (word_half),
    .out_valid    (magsgn_valid),
    .out_bytes    (magsgn_bytes),
    .out_count    (magsgn_count),
    .out_final    (magsgn_final),
    .out_half     (magsgn_half)
  );

  // VLC and MEL packing
  ra_byte_packer #(
    .WIDTH (21),
    .BYTES (3)
  ) u_vlc_packer (
    .clk       (coder_clk),
    .clear     (clear),
    .in_valid  (quad_bits_valid),
    .in_bits   (vlc_bits),
    .in_length (vlc_bit_count),
    .in_last   (quad_bits_last),
    .in_half   (quad_bits_half),
    .out_valid (vlc_valid),
    .out_bytes (vlc_bytes),
    .out_count (vlc_count),
    .out_final (vlc_final),
    .out_half  (vlc_half)
  );

  // The MEL length is final well before the MagSgn length, so the end mark and half are not used
  /* verilator lint_off PINCONNECTEMPTY */
  ra_byte_packer #(
    .WIDTH (6),
    .BYTES (1)
  ) u_mel_packer (
    .clk       (coder_clk),
    .clear     (clear),
    .in_valid  (mel_bits_valid),
    .in_bits   (mel_bits),
    .in_length (mel_bit_count),
    .in_last   (mel_bits_last),
    .in_half   (mel_bits_half),
    .out_valid (mel_valid),
    .out_bytes (mel_byte),
    .out_count (mel_count),
    .out_final (),
    .out_half  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  ra_vlc_aligner u_vlc_aligner (
    .clk          (coder_clk),
    .clear        (clear),
    .in_valid     (vlc_valid),
    .in_bytes     (vlc_bytes),
    .in_count     (vlc_count),
    .in_final     (vlc_final),
    .in_half      (vlc_half),
    .tail_release (tail_release),
    .tail_discard (tail_discard),
    .tail_taken   (tail_taken),
    .push_loading (vlc_loading),
    .push_valid   (vlc_push),
    .push_data    (vlc_push_data),
    .push_first   (vlc_push_first),
    .push_half    (vlc_push_half),
    .tail_valid   (tail_valid),
    .tail_ready   (tail_ready),
    .tail_word    (tail_word),
    .tail_address (tail_address),
    .tail_first   (tail_first),
    .tail_half    (tail_half)
  );

  ra_mel_buffer u_mel_buffer (
    .clk         (coder_clk),
    .write       (mel_valid && mel_count),
    .write_index (mel_length[5:0]),
    .write_byte  (mel_byte),
    .read_word   (drain_word),
    .read_data   (mel_word)
  );

  // Byte counts of the block being coded
  always_ff @(posedge coder_clk) begin
    if (clear || block_start) begin
      magsgn_length <= '0;
      mel_length <= '0;
      vlc_length <= '0;
    end else begin
      if (magsgn_valid) begin
        magsgn_length <= magsgn_length + {8'd0, magsgn_count};
      end
      if (mel_valid && mel_count) begin
        mel_length <= mel_length + 12'd1;
      end
      if (vlc_valid) begin
        vlc_length <= vlc_length + {10'd0, vlc_count};
      end
    end
  end

  // The flag of the half being coded is also checked live, so the write queue takes no word of a
  // candidate from the cycle its counts pass the half, and discards the ones it already holds
  assign total_length = magsgn_length + mel_length + vlc_length;
  assign over_length = (total_length > 12'd2048);
  assign drop_now[0] = drop_flag[0] || (over_length && !block_half);
  assign drop_now[1] = drop_flag[1] || (over_length && block_half);

  always_comb begin
    drop_next = drop_now;
    if (block_start) begin
      drop_next[half] = 1'b0;
    end
  end

  always_ff @(posedge coder_clk) begin
    if (clear) begin
      drop_flag <= '0;
    end else begin
      drop_flag <= drop_next;
    end
  end

  // Final lengths, then the MEL bytes after the last MagSgn byte
  always_ff @(posedge coder_clk) begin
    if (clear) begin
      lengths_ready <= 1'b0;
      done <= 1'b0;
    end else begin
      lengths_ready <= magsgn_valid && magsgn_final;
      done <= lengths_ready;
    end
  end

  always_ff @(posedge coder_clk) begin
    if (clear) begin
      dropped <= 1'b0;
      length_total <= '0;
      length_front <= '0;
      length_vlc <= '0;
      length_mel <= '0;
    end else if (lengths_ready) begin
      dropped <= over_length;
      length_total <= total_length + 12'd2;
      length_front <= magsgn_length + mel_length;
      length_vlc <= vlc_length;
      length_mel <= mel_length;
    end
  end

  always_ff @(posedge coder_clk) begin
    if (magsgn_valid && magsgn_final) begin
      drain_half <= magsgn_half;
    end
    if (lengths_ready) begin
      drain_length <= mel_length[5:0];
    end
  end

  // The drain starts the cycle after lengths_ready, from the held MEL length, because the next block
  // may reset the byte counts before the drain ends
  always_ff @(posedge coder_clk) begin
    if (clear) begin
      draining <= 1'b0;
      drain_word <= '0;
    end else if (lengths_ready) begin
      draining <= 1'b1;
      drain_word <= '0;
    end else if (draining) begin
      draining <= !drain_final;
      drain_word <= drain_word + 3'd1;
    end
  end

  assign drain_offset = {1'b0, drain_word, 3'b000};
  assign drain_final = (drain_offset + 7'd8 >= {1'b0, drain_length});
  assign drain_count = drain_final ? 4'({1'b0, drain_length} - drain_offset) : 4'd8;

  // Front region input
  always_comb begin
    if (draining) begin
      front_valid = 1'b1;
      front_bytes = '0;
      for (int b = 0; b < 8; b++) begin
        if (b < int'(drain_count)) begin
          front_bytes[8 * b +: 8] = mel_word[8 * b +: 8];
        end
      end
      front_count = drain_count;
      front_final = drain_final;
      front_half = drain_half;
    end else begin
      front_valid = magsgn_valid;
      front_bytes = magsgn_bytes;
      front_count = magsgn_count;
      front_final = 1'b0;
      front_half = magsgn_half;
    end
  end

  ra_front_aligner u_front_aligner (
    .clk          (coder_clk),
    .clear        (clear),
    .in_valid     (front_valid),
    .in_bytes     (front_bytes),
    .in_count     (front_count),
    .in_final     (front_final),
    .in_half      (front_half),
    .tail_valid   (tail_valid),
    .tail_word    (tail_word),
    .tail_address (tail_address),
    .push0_valid  (front_push0),
    .push0_data   (front_data0),
    .push0_first  (front_first0),
    .push1_valid  (front_push1),
    .push1_data   (front_data1),
    .push_half    (front_push_half),
    .tail_merged  (tail_merged)
  );

  // The VLC tail goes into the front region's last word or to the write queue
  assign tail_discard = front_valid && front_final && tail_merged;
  assign tail_release = front_valid && front_final && !tail_merged;

  ra_write_queue u_write_queue (
    .clk              (coder_clk),
    .clear            (clear),
    .front_push0      (front_push0),
    .front_data0      (front_data0),
    .front_first0     (front_first0),
    .front_push1      (front_push1),
    .front_data1      (front_data1),
    .front_half       (front_push_half),
    .vlc_valid        (vlc_push),
    .vlc_data         (vlc_push_data),
    .vlc_first        (vlc_push_first),
    .vlc_half         (vlc_push_half),
    .vlc_loading      (vlc_loading),
    .vlc_loading_half (vlc_half),
    .tail_ready       (tail_ready),
    .tail_data        (tail_word),
    .tail_first       (tail_first),
    .tail_half        (tail_half),
    .tail_releasing   (tail_release && tail_valid),
    .tail_taken       (tail_taken),
    .drop             (drop_now),
    .write_valid      (write_valid),
    .write_half       (write_half),
    .write_address    (write_address),
    .write_data       (write_data),
    .empty_next       (queue_empty_next),
    .busy             (queue_busy),
    .nearly_full      (queue_nearly_full)
  );

  // Halves being coded and drained
  always_comb begin
    coding_next = coding;
    if (front_valid && front_final) begin
      coding_next[front_half] = 1'b0;
    end
    if (block_start) begin
      coding_next[half] = 1'b1;
    end
  end

  always_ff @(posedge coder_clk) begin
    if (clear) begin
      coding <= '0;
      drained <= 2'b11;
    end else begin
      coding <= coding_next;
      drained <= ~coding_next & queue_empty_next;
    end
  end

  // Segment halves
  assign macro_write[0] = write_valid && !write_half;
  assign macro_write[1] = write_valid && write_half;
  assign macro_enable[0] = macro_write[0] || (read_enable && !read_half);
  assign macro_enable[1] = macro_write[1] || (read_enable && read_half);
  assign macro_address0 = macro_write[0] ? write_address : read_address;
  assign macro_address1 = macro_write[1] ? write_address : read_address;

  ra_sram_256x64 u_sb0 (
    .clk        (segment_clk),
    .enable     (macro_enable[0]),
    .write      (macro_write[0]),
    .address    (macro_address0),
    .write_data (write_data),
    .read_data  (macro_read_data0)
  );

  ra_sram_256x64 u_sb1 (
    .clk        (segment_clk),
    .enable     (macro_enable[1]),
    .write      (macro_write[1]),
    .address    (macro_address1),
    .write_data (write_data),
    .read_data  (macro_read_data1)
  );

  // Read data of the half read two cycles earlier
  always_ff @(posedge segment_clk) begin
    if (clear) begin
      read_enable_delayed <= 1'b0;
    end else begin
      read_enable_delayed <= read_enable;
    end
  end

  always_ff @(posedge segment_clk) begin
    if (read_enable) begin
      read_half_delayed <= read_half;
    end
    if (read_enable_delayed) begin
      read_select <= read_half_delayed;
    end
  end

  assign read_data = read_select ? macro_read_data1 : macro_read_data0;

  // Protocol checks
  always_ff @(posedge coder_clk) begin
    if (start) begin
      assert (!quad_valid) else $error("quad in the cycle of start");
    end
    if (block_start) begin
      assert (drained[half]) else $error("block started into a half that is still being written");
    end
    if (write_valid && read_enable) begin
      assert (write_half != read_half) else $error("read of the half being written");
    end
    if (draining) begin
      assert (!magsgn_valid) else $error("MagSgn bytes during the MEL drain");
    end
  end

endmodule
