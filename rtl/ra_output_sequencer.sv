// Output sequencer: selection records to pkt_* frames
//
// Records of included blocks and precinct closes wait in a queue in selection order. For the head record
// the segment is read from its coder once the half has drained (MagSgn and MEL bytes, then VLC bytes,
// then a two-byte trailer), followed by the header frame if the block closed its precinct. Every read
// becomes a chunk of up to 8 bytes that is registered on arrival in a three-entry queue, whose slots are
// handed out as credits before the read. A byte realigner packs the chunks into 32-bit words, and a skid
// buffer drives pkt_* from registers.
module ra_output_sequencer #(
  parameter int NUM_CODERS = 3,
  parameter int RECORD_DEPTH = 2 * NUM_CODERS + 2
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     restart,

  // selection records
  input  logic                     record_push,
  input  logic                     record_included,
  input  logic                     record_closes,
  input  logic [1:0]               record_coder,
  input  logic                     record_half,
  input  logic [3:0]               record_plane,
  input  logic [11:0]              record_front,
  input  logic [11:0]              record_vlc,
  input  logic [11:0]              record_scup,
  output logic [3:0]               record_count,

  // segment reads
  input  logic [NUM_CODERS*2-1:0]  coder_drained,
  output logic [NUM_CODERS-1:0]    read_enable,
  output logic                     read_half,
  output logic [7:0]               read_address,
  input  logic [NUM_CODERS*64-1:0] read_data,

  // header frames in the header buffer
  input  logic                     header_available,
  input  logic [10:0]              header_bytes,
  output logic                     header_taken,
  input  logic                     header_read_allowed,
  output logic                     header_read,
  input  logic [31:0]              header_data,

  output logic                     segment_sent,
  output logic [1:0]               segment_sent_coder,
  output logic                     segment_sent_half,

  output logic                     pkt_valid,
  input  logic                     pkt_ready,
  output logic [31:0]              pkt_data,
  output logic                     pkt_last,
  output logic                     pkt_header,
  output logic [1:0]               pkt_bytes,
  output logic                     pkt_restart
);

  localparam int N = NUM_CODERS;
  localparam int POINTER_WIDTH = $clog2(RECORD_DEPTH);

  localparam logic [1:0] KIND_SEGMENT = 2'd0;
  localparam logic [1:0] KIND_HEADER  = 2'd1;
  localparam logic [1:0] KIND_LOCAL   = 2'd2;

  // Record queue
  logic [RECORD_DEPTH-1:0]       queue_included;
  logic [RECORD_DEPTH-1:0]       queue_closes;
  logic [RECORD_DEPTH-1:0][1:0]  queue_coder;
  logic [RECORD_DEPTH-1:0]       queue_half;
  logic [RECORD_DEPTH-1:0][3:0]  queue_plane;
  logic [RECORD_DEPTH-1:0][11:0] queue_front;
  logic [RECORD_DEPTH-1:0][11:0] queue_vlc;
  logic [RECORD_DEPTH-1:0][11:0] queue_scup;
  logic [POINTER_WIDTH-1:0]      head;
  logic [POINTER_WIDTH-1:0]      tail;
  logic                          record_pop;

  always_ff @(posedge clk) begin
    if (record_push) begin
      queue_included[tail] <= record_included;
      queue_closes[tail] <= record_closes;
      queue_coder[tail] <= record_coder;
      queue_half[tail] <= record_half;
      queue_plane[tail] <= record_plane;
      queue_front[tail] <= record_front;
      queue_vlc[tail] <= record_vlc;
      queue_scup[tail] <= record_scup;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      head <= '0;
      tail <= '0;
      record_count <= '0;
    end else begin
      if (record_push) begin
        tail <= tail == POINTER_WIDTH'(RECORD_DEPTH - 1) ? '0 : tail + 1'b1;
      end
      if (record_pop) begin
        head <= head == POINTER_WIDTH'(RECORD_DEPTH - 1) ? '0 : head + 1'b1;
      end
      record_count <= record_count + 4'(record_push) - 4'(record_pop);
    end
  end

  logic        head_included;
  logic        head_closes;
  logic [1:0]  head_coder;
  logic        head_half;
  logic [3:0]  head_plane;
  logic [11:0] head_front;
  logic [11:0] head_vlc;
  logic [11:0] head_scup;
  logic [7:0]  drained_all;
  logic        head_drained;
  logic [10:0] vlc_start;

  assign head_included = queue_included[head];
  assign head_closes = queue_closes[head];
  assign head_coder = queue_coder[head];
  assign head_half = queue_half[head];
  assign head_plane = queue_plane[head];
  assign head_front = queue_front[head];
  assign head_vlc = queue_vlc[head];
  assign head_scup = queue_scup[head];
  assign drained_all = 8'(coder_drained);
  assign head_drained = drained_all[{head_coder, head_half}];
  assign vlc_start = 11'(12'd2048 - head_vlc);

  // Read issue
  typedef enum logic [2:0] {
    ISSUE_IDLE,
    ISSUE_DRAIN,
    ISSUE_FRONT,
    ISSUE_VLC,
    ISSUE_TRAILER,
    ISSUE_HEADER_WAIT,
    ISSUE_HEADER
  } issue_state_t;

  issue_state_t issue_state;
  logic [7:0]   word_address;
  logic [11:0]  bytes_left;
  logic         vlc_first;
  logic [1:0]   credits;
  logic         chunk_take;

  logic         issue_segment;
  logic         issue_local;
  logic         issue;
  logic [2:0]   issue_offset;
  logic [3:0]   issue_count;
  logic         issue_frame_end;

  assign issue_segment = credits != 2'd0 && (issue_state == ISSUE_FRONT || issue_state == ISSUE_VLC);
  assign issue_local = credits != 2'd0 && issue_state == ISSUE_TRAILER;
  assign header_read = credits != 2'd0 && issue_state == ISSUE_HEADER && header_read_allowed;
  assign issue = issue_segment || issue_local || header_read;
  assign header_taken = header_read && bytes_left <= 12'd4;
  assign record_pop = (issue_local && !head_closes) || header_taken;

  always_comb begin
    issue_offset = 3'd0;
    issue_count = 4'd8;
    issue_frame_end = 1'b0;
    case (issue_state)
      ISSUE_FRONT: begin
        if (bytes_left < 12'd8) begin
          issue_count = bytes_left[3:0];
        end
      end
      ISSUE_VLC: begin
        if (vlc_first) begin
          issue_offset = vlc_start[2:0];
          issue_count = 4'd8 - 4'(vlc_start[2:0]);
        end
      end
      ISSUE_TRAILER: begin
        issue_count = 4'd2;
        issue_frame_end = 1'b1;
      end
      default: begin
        if (bytes_left < 12'd4) begin
          issue_count = bytes_left[3:0];
        end else begin
          issue_count = 4'd4;
        end
        issue_frame_end = bytes_left <= 12'd4;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      issue_state <= ISSUE_IDLE;
      credits <= 2'd3;
    end else begin
      credits <= credits - 2'(issue) + 2'(chunk_take);
      case (issue_state)
        ISSUE_IDLE: begin
          if (record_count != 4'd0 && head_included) begin
            issue_state <= ISSUE_DRAIN;
          end else if (record_count != 4'd0) begin
            issue_state <= ISSUE_HEADER_WAIT;
          end
        end
        ISSUE_DRAIN: begin
          if (head_drained) begin
            if (head_front != 12'd0) begin
              issue_state <= ISSUE_FRONT;
            end else if (head_vlc != 12'd0) begin
              issue_state <= ISSUE_VLC;
            end else begin
              issue_state <= ISSUE_TRAILER;
            end
          end
        end
        ISSUE_FRONT: begin
          if (issue_segment && bytes_left <= 12'd8 && head_vlc != 12'd0) begin
            issue_state <= ISSUE_VLC;
          end else if (issue_segment && bytes_left <= 12'd8) begin
            issue_state <= ISSUE_TRAILER;
          end
        end
        ISSUE_VLC: begin
          if (issue_segment && word_address == 8'd255) begin
            issue_state <= ISSUE_TRAILER;
          end
        end
        ISSUE_TRAILER: begin
          if (issue_local && head_closes) begin
            issue_state <= ISSUE_HEADER_WAIT;
          end else if (issue_local) begin
            issue_state <= ISSUE_IDLE;
          end
        end
        ISSUE_HEADER_WAIT: begin
          if (header_available) begin
            issue_state <= ISSUE_HEADER;
          end
        end
        default: begin
          if (header_taken) begin
            issue_state <= ISSUE_IDLE;
          end
        end
      endcase
    end
  end

  // Read position
  always_ff @(posedge clk) begin
    case (issue_state)
      ISSUE_DRAIN: begin
        bytes_left <= head_front;
        vlc_first <= 1'b1;
        word_address <= head_front != 12'd0 ? 8'd0 : vlc_start[10:3];
      end
      ISSUE_FRONT: begin
        if (issue_segment) begin
          bytes_left <= bytes_left - 12'd8;
          word_address <= bytes_left <= 12'd8 ? vlc_start[10:3] : word_address + 8'd1;
        end
      end
      ISSUE_VLC: begin
        if (issue_segment) begin
          vlc_first <= 1'b0;
          word_address <= word_address + 8'd1;
        end
      end
      ISSUE_HEADER_WAIT: begin
        bytes_left <= 12'(header_bytes);
      end
      ISSUE_HEADER: begin
        if (header_read) begin
          bytes_left <= bytes_left - 12'd4;
        end
      end
      default: begin
      end
    endcase
  end

  // Segment read port
  always_ff @(posedge clk) begin
    if (rst || restart) begin
      read_enable <= '0;
    end else begin
      for (int k = 0; k < N; k++) begin
        read_enable[k] <= issue_segment && head_coder == 2'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_segment) begin
      read_half <= head_half;
      read_address <= word_address;
    end
  end

  // Read pipeline. The chunk description travels with the read, and the data of the coders and of the
  // header buffer arrive two cycles after the read reaches them.
  logic [2:0]       stage_valid;
  logic [2:0][1:0]  stage_kind;
  logic [2:0][1:0]  stage_coder;
  logic [2:0]       stage_half;
  logic [2:0][2:0]  stage_offset;
  logic [2:0][3:0]  stage_count;
  logic [2:0]       stage_frame_end;
  logic [2:0][15:0] stage_local;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    if (issue_local) begin
      stage_kind[0] <= KIND_LOCAL;
    end else if (header_read) begin
      stage_kind[0] <= KIND_HEADER;
    end else begin
      stage_kind[0] <= KIND_SEGMENT;
    end
    stage_coder[0] <= head_coder;
    stage_half[0] <= head_half;
    stage_offset[0] <= issue_offset;
    stage_count[0] <= issue_count;
    stage_frame_end[0] <= issue_frame_end;
    stage_local[0] <= {head_plane, head_scup};
    for (int s = 1; s < 3; s++) begin
      stage_kind[s] <= stage_kind[s-1];
      stage_coder[s] <= stage_coder[s-1];
      stage_half[s] <= stage_half[s-1];
      stage_offset[s] <= stage_offset[s-1];
      stage_count[s] <= stage_count[s-1];
      stage_frame_end[s] <= stage_frame_end[s-1];
      stage_local[s] <= stage_local[s-1];
    end
  end

  // Arriving data in transmission order, first byte in bits 63:56. A segment word holds byte address
  // 8w + i in bits 8i+7 : 8i.
  logic [63:0] segment_word;
  logic [63:0] arrival;

  always_comb begin
    segment_word = '0;
    for (int k = 0; k < N; k++) begin
      if (stage_coder[2] == 2'(k)) begin
        segment_word = read_data[64*k +: 64];
      end
    end
    case (stage_kind[2])
      KIND_HEADER: begin
        arrival = {header_data, 32'd0};
      end
      KIND_LOCAL: begin
        arrival = {stage_local[2], 48'd0};
      end
      default: begin
        for (int i = 0; i < 8; i++) begin
          arrival[8*(7-i) +: 8] = segment_word[8*i +: 8];
        end
      end
    endcase
  end

  // Chunk queue
  logic [2:0][63:0] chunk_data;
  logic [2:0][2:0]  chunk_offset;
  logic [2:0][3:0]  chunk_count;
  logic [2:0]       chunk_frame_end;
  logic [2:0]       chunk_header;
  logic [2:0]       chunk_segment_end;
  logic [2:0][1:0]  chunk_coder;
  logic [2:0]       chunk_half;
  logic [1:0]       chunk_write;
  logic [1:0]       chunk_read;
  logic [1:0]       chunk_used;

  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      chunk_data[chunk_write] <= arrival;
      chunk_offset[chunk_write] <= stage_offset[2];
      chunk_count[chunk_write] <= stage_count[2];
      chunk_frame_end[chunk_write] <= stage_frame_end[2];
      chunk_header[chunk_write] <= stage_kind[2] == KIND_HEADER;
      chunk_segment_end[chunk_write] <= stage_kind[2] == KIND_LOCAL;
      chunk_coder[chunk_write] <= stage_coder[2];
      chunk_half[chunk_write] <= stage_half[2];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      chunk_write <= 2'd0;
      chunk_read <= 2'd0;
      chunk_used <= 2'd0;
    end else begin
      if (stage_valid[2]) begin
        chunk_write <= chunk_write == 2'd2 ? 2'd0 : chunk_write + 2'd1;
      end
      if (chunk_take) begin
        chunk_read <= chunk_read == 2'd2 ? 2'd0 : chunk_read + 2'd1;
      end
      chunk_used <= chunk_used + 2'(stage_valid[2]) - 2'(chunk_take);
    end
  end

  // Byte realigner of up to 12 bytes. The first byte is in bits 95:88, and bytes beyond the filled ones
  // are zero.
  logic [95:0] realign;
  logic [3:0]  realign_bytes;
  logic        frame_end_held;
  logic        frame_header;
  logic        frame_segment_end;
  logic [1:0]  frame_coder;
  logic        frame_half;
  logic        word_ready;

  logic        emit;
  logic        emit_last;
  logic [3:0]  bytes_after;
  logic [63:0] chunk_aligned;
  logic [63:0] chunk_masked;
  logic [95:0] chunk_placed;
  logic [3:0]  head_count;

  assign head_count = chunk_count[chunk_read];
  assign emit = word_ready && (realign_bytes >= 4'd4 || (frame_end_held && realign_bytes != 4'd0));
  assign emit_last = frame_end_held && realign_bytes <= 4'd4;

  always_comb begin
    bytes_after = realign_bytes;
    if (emit) begin
      bytes_after = emit_last ? 4'd0 : realign_bytes - 4'd4;
    end
    chunk_take = chunk_used != 2'd0 && (!frame_end_held || (emit && emit_last))
                 && 5'(bytes_after) + 5'(head_count) <= 5'd12;
    chunk_aligned = chunk_data[chunk_read] << {chunk_offset[chunk_read], 3'd0};
    chunk_masked = chunk_aligned & ~({64{1'b1}} >> {head_count, 3'd0});
    chunk_placed = {chunk_masked, 32'd0} >> {bytes_after, 3'd0};
  end

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      realign <= '0;
      realign_bytes <= 4'd0;
      frame_end_held <= 1'b0;
    end else begin
      realign <= (emit ? {realign[63:0], 32'd0} : realign) | (chunk_take ? chunk_placed : 96'd0);
      realign_bytes <= bytes_after + (chunk_take ? head_count : 4'd0);
      if (chunk_take) begin
        frame_end_held <= chunk_frame_end[chunk_read];
      end else if (emit && emit_last) begin
        frame_end_held <= 1'b0;
      end
    end
  end

  // The frame flags reach pkt_* while pkt_valid is low, so they are reset to keep those outputs known
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_header <= 1'b0;
      frame_segment_end <= 1'b0;
      frame_coder <= 2'd0;
      frame_half <= 1'b0;
    end else if (chunk_take) begin
      frame_header <= chunk_header[chunk_read];
      frame_segment_end <= chunk_segment_end[chunk_read];
      frame_coder <= chunk_coder[chunk_read];
      frame_half <= chunk_half[chunk_read];
    end
  end

  // Skid buffer on pkt_*. Words already here leave after a restart, but their release of a segment half
  // is cancelled because the selector has forgotten the half.
  logic        restart_mark;
  logic        skid_valid;
  logic [31:0] skid_data;
  logic        skid_last;
  logic        skid_header;
  logic [1:0]  skid_bytes;
  logic        skid_restart;
  logic        skid_segment_end;
  logic [1:0]  skid_coder;
  logic        skid_half;
  logic        main_segment_end;
  logic [1:0]  main_coder;
  logic        main_half;

  logic [31:0] word_data;
  logic [1:0]  word_bytes;
  logic        word_segment_end;

  assign word_ready = !skid_valid;
  assign word_data = realign[95:64];
  assign word_bytes = emit_last ? realign_bytes[1:0] : 2'd0;
  assign word_segment_end = emit_last && frame_segment_end;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      restart_mark <= 1'b1;
    end else if (emit) begin
      restart_mark <= 1'b0;
    end
  end

  // Output bank and skid. pkt_ready comes late from the pin, so it reaches only the load enable of the
  // bank, the skid flag and the release of a sent segment, and the skid bank loads whenever it is empty.
  always_ff @(posedge clk) begin
    if (rst) begin
      pkt_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!pkt_valid || pkt_ready) begin
      pkt_valid <= skid_valid || emit;
      skid_valid <= 1'b0;
    end else if (emit) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!pkt_valid || pkt_ready) begin
      if (skid_valid) begin
        pkt_data <= skid_data;
        pkt_last <= skid_last;
        pkt_header <= skid_header;
        pkt_bytes <= skid_bytes;
        pkt_restart <= skid_restart;
        main_coder <= skid_coder;
        main_half <= skid_half;
      end else begin
        pkt_data <= word_data;
        pkt_last <= emit_last;
        pkt_header <= frame_header;
        pkt_bytes <= word_bytes;
        pkt_restart <= restart_mark;
        main_coder <= frame_coder;
        main_half <= frame_half;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= word_data;
      skid_last <= emit_last;
      skid_header <= frame_header;
      skid_bytes <= word_bytes;
      skid_restart <= restart_mark;
      skid_coder <= frame_coder;
      skid_half <= frame_half;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      main_segment_end <= 1'b0;
      skid_segment_end <= 1'b0;
    end else begin
      if (!pkt_valid || pkt_ready) begin
        main_segment_end <= skid_valid ? skid_segment_end : emit && word_segment_end;
      end
      if (!skid_valid) begin
        skid_segment_end <= word_segment_end;
      end
    end
  end

  // Release of the half once the last word of its segment is taken
  always_ff @(posedge clk) begin
    if (rst || restart) begin
      segment_sent <= 1'b0;
    end else begin
      segment_sent <= pkt_valid && pkt_ready && main_segment_end;
    end
  end

  always_ff @(posedge clk) begin
    segment_sent_coder <= main_coder;
    segment_sent_half <= main_half;
  end

  // Internal invariants
  always_ff @(posedge clk) begin
    if (!rst && !restart) begin
      assert (!(record_push && record_count == 4'(RECORD_DEPTH)))
      else $error("record queue overflow");
      assert (!(stage_valid[2] && chunk_used == 2'd3 && !chunk_take))
      else $error("chunk queue overflow");
    end
  end

endmodule
