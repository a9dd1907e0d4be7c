// Packet builder: leaves, precinct headers and the pkt_* output
//
// Every selected block writes its leaf into the state memory of its precinct (PS0 and PS1 alternate by
// precinct), and included blocks and precinct closes become records for the output sequencer. A closed
// precinct's memory stays busy until the header encoder and packer have put its header into HB, and a
// selection that would write into a busy memory is held off with leaf_blocked, as is one that would
// overfill the record queue. HB is a ring of header words between the packer and the output sequencer.
module ra_packet_builder #(
  parameter int NUM_CODERS = 3
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     restart,
  input  logic                     test_enable,

  input  logic                     select_valid,
  input  logic [23:0]              select_desc,
  input  logic                     select_included,
  input  logic [1:0]               select_coder,
  input  logic                     select_half,
  input  logic [3:0]               select_plane,
  input  logic [3:0]               select_zbp,
  input  logic [11:0]              select_length_front,
  input  logic [11:0]              select_length_vlc,
  input  logic [11:0]              select_length_mel,
  output logic                     leaf_blocked,

  input  logic [NUM_CODERS*2-1:0]  coder_drained,
  output logic [NUM_CODERS-1:0]    read_enable,
  output logic                     read_half,
  output logic [7:0]               read_address,
  input  logic [NUM_CODERS*64-1:0] read_data,

  output logic                     segment_sent,
  output logic [1:0]               segment_sent_coder,
  output logic                     segment_sent_half,

  output logic                     pkt_valid,
  input  logic                     pkt_ready,
  output logic [31:0]              pkt_data,
  output logic                     pkt_last,
  output logic                     pkt_header,
  output logic [1:0]               pkt_bytes,
  output logic                     pkt_restart,

  output logic [1:0]               ps_busy
);

  localparam int RECORD_DEPTH = 2 * NUM_CODERS + 2;
  localparam int HEADER_DEPTH = 4;

  // Selection record, registered on arrival
  logic        selected;
  logic [1:0]  selected_band;
  logic [2:0]  selected_row;
  logic [2:0]  selected_column;
  logic        selected_closes;
  logic        selected_included;
  logic [1:0]  selected_coder;
  logic        selected_half;
  logic [3:0]  selected_plane;
  logic [3:0]  selected_zbp;
  logic [11:0] selected_front;
  logic [11:0] selected_vlc;
  logic [11:0] selected_mel;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      selected <= 1'b0;
    end else begin
      selected <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (select_valid) begin
      selected_band <= select_desc[15:14];
      selected_row <= select_desc[18:16];
      selected_column <= select_desc[21:19];
      selected_closes <= select_desc[23];
      selected_included <= select_included;
      selected_coder <= select_coder;
      selected_half <= select_half;
      selected_plane <= select_plane;
      selected_zbp <= select_zbp;
      selected_front <= select_length_front;
      selected_vlc <= select_length_vlc;
      selected_mel <= select_length_mel;
    end
  end

  // Precinct state
  logic                 current_ps;
  logic                 encoder_ps;
  logic [1:0]           busy;
  logic [1:0]           fresh;
  logic [1:0][1:0]      band_last;
  logic [1:0][2:0][2:0] rows_last;
  logic [1:0][2:0][2:0] columns_last;
  logic [1:0]           any_included;
  logic                 header_finished;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      current_ps <= 1'b0;
      busy <= '0;
      fresh <= '1;
    end else begin
      if (selected && selected_closes) begin
        current_ps <= !current_ps;
      end
      for (int x = 0; x < 2; x++) begin
        if (selected && current_ps == 1'(x)) begin
          fresh[x] <= 1'b0;
        end else if (header_finished && encoder_ps == 1'(x)) begin
          fresh[x] <= 1'b1;
        end
        if (selected && selected_closes && current_ps == 1'(x)) begin
          busy[x] <= 1'b1;
        end else if (header_finished && encoder_ps == 1'(x)) begin
          busy[x] <= 1'b0;
        end
      end
    end
  end

  assign ps_busy = busy;

  // Band count, grid of each band and inclusion of the precinct, started afresh by its first leaf
  for (genvar x = 0; x < 2; x++) begin : gen_precinct
    logic leaf_here;

    assign leaf_here = selected && current_ps == 1'(x);

    always_ff @(posedge clk) begin
      if (leaf_here && (fresh[x] || selected_band > band_last[x])) begin
        band_last[x] <= selected_band;
      end
      if (leaf_here && (fresh[x] || selected_included)) begin
        any_included[x] <= selected_included;
      end
    end

    for (genvar b = 0; b < 3; b++) begin : gen_band
      logic in_band;

      assign in_band = selected_band == 2'(b);

      always_ff @(posedge clk) begin
        if (leaf_here && fresh[x]) begin
          rows_last[x][b] <= in_band ? selected_row : 3'd0;
          columns_last[x][b] <= in_band ? selected_column : 3'd0;
        end else if (leaf_here && in_band) begin
          if (selected_row > rows_last[x][b]) begin
            rows_last[x][b] <= selected_row;
          end
          if (selected_column > columns_last[x][b]) begin
            columns_last[x][b] <= selected_column;
          end
        end
      end
    end
  end

  // Leaf word and the record of the selected block
  logic [11:0] leaf_length;
  logic [31:0] leaf_word;

  assign leaf_length = selected_front + selected_vlc + 12'd2;
  assign leaf_word = selected_included ? {15'd0, 1'b1, selected_zbp, leaf_length} : 32'd0;

  logic [3:0] record_count;
  logic       record_push;

  assign record_push = selected && (selected_included || selected_closes);

  // Held off while the block after the ones in flight would write into a busy memory or find the record
  // queue full. The selector registers leaf_blocked once more, so the selections of this cycle and the
  // last one are counted here.
  logic       select_closes;
  logic       select_record;
  logic       ps_after;
  logic [1:0] busy_view;
  logic [4:0] records_view;

  assign select_closes = select_valid && select_desc[23];
  assign select_record = select_valid && (select_included || select_desc[23]);
  assign ps_after = current_ps ^ (selected && selected_closes) ^ select_closes;
  assign records_view = 5'(record_count) + 5'(record_push) + 5'(select_record);

  always_comb begin
    busy_view = busy;
    if (selected && selected_closes) begin
      busy_view[current_ps] = 1'b1;
    end
    if (select_closes) begin
      busy_view[current_ps ^ (selected && selected_closes)] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      leaf_blocked <= 1'b0;
    end else begin
      leaf_blocked <= busy_view[ps_after] || records_view >= 5'(RECORD_DEPTH);
    end
  end

  // Precinct state memories
  logic        encoder_read;
  logic [7:0]  encoder_address;
  logic [1:0]  ps_enable;
  logic [1:0]  ps_write;
  logic [1:0][7:0]  ps_address;
  logic [1:0][31:0] ps_read_data;
  logic [7:0]  leaf_address;

  assign leaf_address = {selected_band, selected_row, selected_column};

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      ps_write[x] = selected && current_ps == 1'(x);
      ps_enable[x] = ps_write[x] || (encoder_read && encoder_ps == 1'(x));
      ps_address[x] = ps_write[x] ? leaf_address : encoder_address;
    end
  end

  // The descriptor's size, class and tile fields and the leaf word's upper bits are not needed here
  /* verilator lint_off UNUSEDSIGNAL */
  logic [14:0] descriptor_unused;
  logic [29:0] leaf_word_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign descriptor_unused = {select_desc[22], select_desc[13:0]};
  assign leaf_word_unused = {ps_read_data[1][31:17], ps_read_data[0][31:17]};

  ra_sram_256x32 u_ps0 (
    .clk        (clk),
    .enable     (ps_enable[0]),
    .write      (ps_write[0]),
    .address    (ps_address[0]),
    .write_data (leaf_word),
    .read_data  (ps_read_data[0])
  );

  ra_sram_256x32 u_ps1 (
    .clk        (clk),
    .enable     (ps_enable[1]),
    .write      (ps_write[1]),
    .address    (ps_address[1]),
    .write_data (leaf_word),
    .read_data  (ps_read_data[1])
  );

  // Header encoder and packer
  logic        encoding;
  logic        encoder_start;
  logic [2:0]  header_used;
  logic        field_valid;
  logic [21:0] field_value;
  logic [4:0]  field_length;
  logic        field_final;
  logic        field_ready;
  logic        write_request;
  logic [31:0] write_data;
  logic        write_grant;
  logic [10:0] header_length;
  logic [16:0] encoder_leaf_data;

  // A header can start once the last one is in HB and its length has a place in the header queue.
  assign encoder_start = busy[encoder_ps] && !encoding && header_used != 3'(HEADER_DEPTH);
  assign encoder_leaf_data = encoder_ps ? ps_read_data[1][16:0] : ps_read_data[0][16:0];

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      encoding <= 1'b0;
      encoder_ps <= 1'b0;
    end else begin
      if (encoder_start) begin
        encoding <= 1'b1;
      end else if (header_finished) begin
        encoding <= 1'b0;
        encoder_ps <= !encoder_ps;
      end
    end
  end

  ra_header_encoder u_header_encoder (
    .clk          (clk),
    .rst          (rst),
    .restart      (restart),
    .start        (encoder_start),
    .band_last    (band_last[encoder_ps]),
    .rows_last    (rows_last[encoder_ps]),
    .columns_last (columns_last[encoder_ps]),
    .any_included (any_included[encoder_ps]),
    .leaf_read    (encoder_read),
    .leaf_address (encoder_address),
    .leaf_data    (encoder_leaf_data),
    .field_valid  (field_valid),
    .field_value  (field_value),
    .field_length (field_length),
    .field_final  (field_final),
    .field_ready  (field_ready)
  );

  ra_header_packer u_header_packer (
    .clk           (clk),
    .rst           (rst),
    .restart       (restart),
    .field_valid   (field_valid),
    .field_value   (field_value),
    .field_length  (field_length),
    .field_final   (field_final),
    .field_ready   (field_ready),
    .write_request (write_request),
    .write_data    (write_data),
    .write_grant   (write_grant),
    .finished      (header_finished),
    .byte_count    (header_length)
  );

  // Header buffer, written by the packer and read by the output sequencer, writes first
  logic [9:0]  hb_write_pointer;
  logic [9:0]  hb_read_pointer;
  logic [9:0]  hb_used;
  logic        header_read;
  logic        hb_enable;
  logic        hb_write;
  logic [8:0]  hb_address;
  logic        hb_capture;
  logic        hb_clock;
  logic [31:0] hb_read_data;

  assign hb_used = hb_write_pointer - hb_read_pointer;
  assign write_grant = write_request && hb_used != 10'd512;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      hb_write_pointer <= '0;
      hb_read_pointer <= '0;
      hb_enable <= 1'b0;
      hb_write <= 1'b0;
      hb_capture <= 1'b0;
    end else begin
      hb_write_pointer <= hb_write_pointer + 10'(write_grant);
      hb_read_pointer <= hb_read_pointer + 10'(header_read);
      hb_enable <= write_grant || header_read;
      hb_write <= write_grant;
      hb_capture <= hb_enable && !hb_write;
    end
  end

  always_ff @(posedge clk) begin
    hb_address <= write_grant ? hb_write_pointer[8:0] : hb_read_pointer[8:0];
  end

  // The gate also lets through the edge after a read, which loads the wrapper's capture register.
  ra_clock_gate u_hb_clock_gate (
    .clk         (clk),
    .enable      (hb_enable || hb_capture),
    .test_enable (test_enable),
    .gated_clk   (hb_clock)
  );

  ra_sram_512x32 u_hb (
    .clk        (hb_clock),
    .enable     (hb_enable),
    .write      (hb_write),
    .address    (hb_address),
    .write_data (write_data),
    .read_data  (hb_read_data)
  );

  // Lengths of the headers in HB, oldest first
  logic [HEADER_DEPTH-1:0][10:0] header_queue;
  logic [1:0]                    header_head;
  logic [1:0]                    header_tail;
  logic                          header_taken;

  always_ff @(posedge clk) begin
    if (header_finished) begin
      header_queue[header_tail] <= header_length;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      header_head <= '0;
      header_tail <= '0;
      header_used <= '0;
    end else begin
      header_tail <= header_tail + 2'(header_finished);
      header_head <= header_head + 2'(header_taken);
      header_used <= header_used + 3'(header_finished) - 3'(header_taken);
    end
  end

  // Output sequencer
  ra_output_sequencer #(
    .NUM_CODERS   (NUM_CODERS),
    .RECORD_DEPTH (RECORD_DEPTH)
  ) u_output_sequencer (
    .clk                 (clk),
    .rst                 (rst),
    .restart             (restart),
    .record_push         (record_push),
    .record_included     (selected_included),
    .record_closes       (selected_closes),
    .record_coder        (selected_coder),
    .record_half         (selected_half),
    .record_plane        (selected_plane),
    .record_front        (selected_front),
    .record_vlc          (selected_vlc),
    .record_scup         (selected_mel + selected_vlc),
    .record_count        (record_count),
    .coder_drained       (coder_drained),
    .read_enable         (read_enable),
    .read_half           (read_half),
    .read_address        (read_address),
    .read_data           (read_data),
    .header_available    (header_used != 3'd0),
    .header_bytes        (header_queue[header_head]),
    .header_taken        (header_taken),
    .header_read_allowed (!write_grant),
    .header_read         (header_read),
    .header_data         (hb_read_data),
    .segment_sent        (segment_sent),
    .segment_sent_coder  (segment_sent_coder),
    .segment_sent_half   (segment_sent_half),
    .pkt_valid           (pkt_valid),
    .pkt_ready           (pkt_ready),
    .pkt_data            (pkt_data),
    .pkt_last            (pkt_last),
    .pkt_header          (pkt_header),
    .pkt_bytes           (pkt_bytes),
    .pkt_restart         (pkt_restart)
  );

  // Internal invariants
  always_ff @(posedge clk) begin
    if (!rst && !restart) begin
      assert (!(selected && busy[current_ps]))
      else $error("leaf written into a busy precinct memory");
      assert (!(ps_write[0] && encoder_read && !encoder_ps) && !(ps_write[1] && encoder_read && encoder_ps))
      else $error("leaf write into the memory being encoded");
    end
  end

endmodule
