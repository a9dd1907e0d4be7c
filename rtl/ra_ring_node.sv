// Register ring node and the crossings into the clk domain
//
// Ring words are registered on arrival. Packets for other nodes leave two ring_clk cycles later, requests
// with hop - 1 and replies unchanged. A request with hop 0 is taken off the ring: RING_DROPS is answered
// here, anything else is handed to the clk domain through a four-phase request handshake and comes back
// through a four-phase reply handshake, both with held data. A reply carries the sequence bit of its
// request, so a stale reply is never matched. Each domain's reset is brought into the other to clear that
// side of the handshakes, and a new access is handed over only when both sides are idle.
module ra_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        clk,
  input  logic        rst,

  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  output logic        req_valid,
  output logic        req_write,
  output logic [6:0]  req_address,
  output logic [31:0] req_data,
  input  logic        rsp_valid,
  input  logic        rsp_error,
  input  logic [31:0] rsp_data
);

  localparam logic [1:0] OP_REPLY = 2'd2;
  localparam logic [1:0] OP_ERROR = 2'd3;

  localparam logic [6:0] ADDRESS_RING_DROPS = 7'h0C;

  // Crossing signals, launched from flops on either side
  logic        request_pending;
  logic        request_hold_write;
  logic [6:0]  request_hold_address;
  logic [31:0] request_hold_data;
  logic        request_hold_sequence;
  logic        request_ack;
  logic        reply_valid;
  logic        reply_hold_error;
  logic [31:0] reply_hold_data;
  logic        reply_hold_sequence;
  logic        reply_ack;
  logic        reset_notice;
  logic        reset_notice_ack;
  logic        clk_in_reset;
  logic        ring_in_reset;

  // ring_clk domain
  logic request_ack_ring;
  logic reply_valid_ring;
  logic reset_notice_ring;
  logic clk_in_reset_ring;

  ra_sync #(
    .WIDTH (4)
  ) u_sync_to_ring (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   ({request_ack, reply_valid, reset_notice, clk_in_reset}),
    .q   ({request_ack_ring, reply_valid_ring, reset_notice_ring, clk_in_reset_ring})
  );

  // Input register and packet framing. These run through a ring reset, because the reset synchronizer
  // holds ring_rst for two cycles after ring_rst_n rises and a request that starts in the first of them
  // must still be taken. Framing restarts at every idle cycle, and a packet for another node whose
  // header arrives in reset is not forwarded.
  logic        in_valid;
  logic [15:0] in_data;

  always_ff @(posedge ring_clk) begin
    in_valid <= ring_in_valid;
    in_data <= ring_in_data;
  end

  logic [1:0] word_index;
  logic       taking;
  logic       forwarding;
  logic       is_header;
  logic       header_request;
  logic       header_take;

  assign is_header = in_valid && word_index == 2'd0;
  assign header_request = !in_data[9];
  assign header_take = header_request && in_data[15:10] == 6'd0;

  always_ff @(posedge ring_clk) begin
    if (!in_valid || word_index == 2'd2) begin
      word_index <= 2'd0;
    end else begin
      word_index <= word_index + 2'd1;
    end
    if (is_header) begin
      taking <= header_take;
      forwarding <= !header_take && !ring_rst;
    end
  end

  logic        forward_valid;
  logic [15:0] forward_data;

  assign forward_valid = in_valid && (is_header ? !header_take : forwarding);

  always_comb begin
    forward_data = in_data;
    if (is_header && header_request) begin
      forward_data[15:10] = in_data[15:10] - 6'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_in_reset <= ring_rst;
  end

  // Request taken off the ring
  logic        take_write;
  logic        take_sequence;
  logic [6:0]  take_address;
  logic [15:0] take_data_high;
  logic        take_complete;

  always_ff @(posedge ring_clk) begin
    if (is_header && header_take) begin
      take_write <= in_data[8];
      take_sequence <= in_data[7];
      take_address <= in_data[6:0];
    end
    if (in_valid && taking && word_index == 2'd1) begin
      take_data_high <= in_data;
    end
  end

  assign take_complete = in_valid && taking && word_index == 2'd2;

  // Access state
  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_HANDOVER,
    ACCESS_WAIT,
    ACCESS_SEND
  } access_state_t;

  access_state_t access_state;
  logic          access_sequence;
  logic [1:0]    reply_op;
  logic          reply_sequence;
  logic [6:0]    reply_address;
  logic [31:0]   reply_data;
  logic [1:0]    send_index;
  logic          send_start;
  logic          send_busy;
  logic [31:0]   ring_drops;
  logic          handshake_idle;
  logic          new_notice;
  logic          reply_arrives;

  assign handshake_idle = !request_pending && !request_ack_ring && !reply_valid_ring && !reply_ack
                          && !reset_notice_ring && !reset_notice_ack;
  assign new_notice = reset_notice_ring && !reset_notice_ack;
  assign reply_arrives = reply_valid_ring && !reply_ack;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      access_state <= ACCESS_IDLE;
      access_sequence <= 1'b0;
      request_pending <= 1'b0;
      reply_ack <= 1'b0;
      reset_notice_ack <= 1'b0;
      ring_drops <= '0;
    end else begin
      // Request released once the clk side has taken it
      if (request_pending && request_ack_ring) begin
        request_pending <= 1'b0;
      end

      // Every reply is acknowledged, and only the one that matches the open access is kept
      if (reply_arrives) begin
        reply_ack <= 1'b1;
      end else if (!reply_valid_ring && reply_ack) begin
        reply_ack <= 1'b0;
      end

      // Reset notice from the clk domain
      if (new_notice) begin
        reset_notice_ack <= 1'b1;
      end else if (!reset_notice_ring && reset_notice_ack) begin
        reset_notice_ack <= 1'b0;
      end

      case (access_state)
        ACCESS_IDLE: begin
          if (take_complete) begin
            if (take_address == ADDRESS_RING_DROPS || clk_in_reset_ring) begin
              access_state <= ACCESS_SEND;
            end else begin
              access_state <= ACCESS_HANDOVER;
            end
          end
        end
        ACCESS_HANDOVER: begin
          if (clk_in_reset_ring) begin
            access_state <= ACCESS_SEND;
          end else if (handshake_idle) begin
            request_pending <= 1'b1;
            access_sequence <= !access_sequence;
            access_state <= ACCESS_WAIT;
          end
        end
        ACCESS_WAIT: begin
          if (reply_arrives && reply_hold_sequence == access_sequence) begin
            access_state <= ACCESS_SEND;
          end else if (new_notice) begin
            request_pending <= 1'b0;
            access_state <= ACCESS_SEND;
          end
        end
        default: begin
          if (send_index == 2'd2) begin
            access_state <= ACCESS_IDLE;
          end
        end
      endcase

      if (take_complete && access_state != ACCESS_IDLE) begin
        ring_drops <= ring_drops + 32'd1;
      end
    end
  end

  // Held request, written only while the clk side cannot be sampling it
  always_ff @(posedge ring_clk) begin
    if (access_state == ACCESS_IDLE && take_complete) begin
      request_hold_write <= take_write;
      request_hold_address <= take_address;
      request_hold_data <= {take_data_high, in_data};
      request_hold_sequence <= !access_sequence;
    end
  end

  // Reply contents. An access that finds the clk domain in reset gets an error reply at once, and one
  // that was handed over when a clk reset came gets an error reply when the ring side hears of it.
  always_ff @(posedge ring_clk) begin
    if (access_state == ACCESS_IDLE && take_complete) begin
      reply_sequence <= take_sequence;
      reply_address <= take_address;
      if (take_address == ADDRESS_RING_DROPS) begin
        reply_op <= take_write ? OP_ERROR : OP_REPLY;
        reply_data <= ring_drops;
      end else begin
        reply_op <= OP_ERROR;
        reply_data <= '0;
      end
    end else if (access_state == ACCESS_HANDOVER) begin
      reply_op <= OP_ERROR;
      reply_data <= '0;
    end else if (access_state == ACCESS_WAIT) begin
      if (reply_arrives && reply_hold_sequence == access_sequence) begin
        reply_op <= reply_hold_error ? OP_ERROR : OP_REPLY;
        reply_data <= reply_hold_data;
      end else if (new_notice) begin
        reply_op <= OP_ERROR;
        reply_data <= '0;
      end
    end
  end

  // Output. A reply starts only between forwarded packets, and a packet that arrives while a reply is
  // leaving waits in a two-word queue. The ring carries one transaction at a time, so the queue is only
  // used when a master breaks that rule.
  logic [1:0][15:0] queue_data;
  logic [1:0]       queue_count;
  logic [15:0]      send_word;

  assign send_busy = send_index != 2'd0;
  assign send_start = access_state == ACCESS_SEND && !send_busy && queue_count == 2'd0 && !forward_valid;

  always_comb begin
    case (send_index)
      2'd1:    send_word = reply_data[31:16];
      2'd2:    send_word = reply_data[15:0];
      default: send_word = {6'd0, reply_op, reply_sequence, reply_address};
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      send_index <= 2'd0;
      queue_count <= 2'd0;
      ring_out_valid <= 1'b0;
    end else begin
      if (send_busy || send_start) begin
        send_index <= send_index == 2'd2 ? 2'd0 : send_index + 2'd1;
      end

      if (send_busy) begin
        queue_count <= queue_count + 2'(forward_valid);
      end else if (queue_count != 2'd0) begin
        queue_count <= queue_count - 2'd1 + 2'(forward_valid);
      end

      ring_out_valid <= send_busy || send_start || queue_count != 2'd0 || forward_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (send_busy) begin
      ring_out_data <= send_word;
      if (forward_valid) begin
        queue_data[queue_count[0]] <= forward_data;
      end
    end else if (queue_count != 2'd0) begin
      ring_out_data <= queue_data[0];
      queue_data[0] <= queue_data[1];
      if (forward_valid) begin
        queue_data[queue_count[1]] <= forward_data;
      end
    end else if (forward_valid) begin
      ring_out_data <= forward_data;
    end else begin
      ring_out_data <= send_word;
    end
  end

  // clk domain
  logic request_pending_clk;
  logic reply_ack_clk;
  logic reset_notice_ack_clk;
  logic ring_reset_clk;

  ra_sync #(
    .WIDTH (4)
  ) u_sync_to_clk (
    .clk (clk),
    .rst (rst),
    .d   ({request_pending, reply_ack, reset_notice_ack, ring_in_reset}),
    .q   ({request_pending_clk, reply_ack_clk, reset_notice_ack_clk, ring_reset_clk})
  );

  logic access_busy;
  logic reply_drop;
  logic accept;

  // A clk reset raises the notice and holds it until the ring side has seen it, because the reset can be
  // shorter than a ring_clk cycle. No request is taken while the notice is up. A long reset is also seen
  // as a level, so that requests made during it are refused rather than held.
  always_ff @(posedge clk) begin
    clk_in_reset <= rst;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_notice <= 1'b1;
    end else if (reset_notice_ack_clk && !request_pending_clk) begin
      reset_notice <= 1'b0;
    end
  end

  assign accept = request_pending_clk && !request_ack && !reset_notice && !ring_reset_clk;

  // The request stays acknowledged until the access is finished on this side, so the ring side sees the
  // clk side busy after a ring reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      request_ack <= 1'b0;
      access_busy <= 1'b0;
      reply_drop <= 1'b0;
      reply_valid <= 1'b0;
      req_valid <= 1'b0;
    end else begin
      req_valid <= accept;

      if (accept) begin
        request_ack <= 1'b1;
      end else if (request_ack && !request_pending_clk && !access_busy && !reply_valid) begin
        request_ack <= 1'b0;
      end

      if (accept) begin
        access_busy <= 1'b1;
      end else if (rsp_valid) begin
        access_busy <= 1'b0;
      end

      if (access_busy && ring_reset_clk) begin
        reply_drop <= 1'b1;
      end else if (rsp_valid) begin
        reply_drop <= 1'b0;
      end

      if (ring_reset_clk) begin
        reply_valid <= 1'b0;
      end else if (access_busy && rsp_valid && !reply_drop) begin
        reply_valid <= 1'b1;
      end else if (reply_ack_clk) begin
        reply_valid <= 1'b0;
      end
    end
  end

  // Request into the register file
  logic access_sequence_clk;

  always_ff @(posedge clk) begin
    if (accept) begin
      req_write <= request_hold_write;
      req_address <= request_hold_address;
      req_data <= request_hold_data;
      access_sequence_clk <= request_hold_sequence;
    end
  end

  // Held reply
  always_ff @(posedge clk) begin
    if (access_busy && rsp_valid && !reply_drop && !ring_reset_clk) begin
      reply_hold_error <= rsp_error;
      reply_hold_data <= rsp_data;
      reply_hold_sequence <= access_sequence_clk;
    end
  end

endmodule
