// Lanarkite-RA rate allocator and packet builder, one video channel
//
// Code-blocks arrive on coef_*, are buffered in two input halves and broadcast to NUM_CODERS HT coders
// that code each block at neighbouring bit-planes. The selector keeps the fitting candidate with the
// lowest plane and charges it to the budget, and the packet builder sends the chosen segments and the
// precinct headers on pkt_*. A register ring on ring_clk sets budgets and weights and reads status.
module lanarkite_ra #(
  parameter int NUM_CODERS = 3
) (
  // West: coefficient input
  input  logic        coef_valid,
  output logic        coef_ready,
  input  logic [63:0] coef_data,
  input  logic [23:0] coef_desc,
  input  logic        coef_last,

  // East: packet output
  output logic        pkt_valid,
  input  logic        pkt_ready,
  output logic [31:0] pkt_data,
  output logic        pkt_last,
  output logic        pkt_header,
  output logic [1:0]  pkt_bytes,
  output logic        pkt_restart,

  // North: register ring
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  // South: clock, reset and test
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int N = NUM_CODERS;

  // Resets
  logic rst;
  logic ring_rst;

  ra_reset_sync u_clk_reset (
    .clk       (clk),
    .reset_n   (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  ra_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .reset_n   (ring_rst_n),
    .test_mode (test_mode),
    .rst       (ring_rst)
  );

  // Restart after a framing error
  logic framing_error;
  logic restart;

  always_ff @(posedge clk) begin
    if (rst) begin
      restart <= 1'b0;
    end else begin
      restart <= framing_error;
    end
  end

  // The flow stitches the scan chains onto scan_in and scan_out after synthesis, so scan_in has no
  // load in the RTL.
  assign scan_out = 8'd0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] scan_in_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_in_unused = scan_in;

  // Register file outputs
  logic           enable;
  logic [31:0]    ntb;
  logic [15:0]    tile_blocks;
  logic [16*8-1:0] weights;
  logic [16*4-1:0] mbs;
  logic           md_request;
  logic           md_write;
  logic [7:0]     md_address;
  logic [31:0]    md_write_data;
  logic           md_ack;
  logic [31:0]    md_read_data;
  logic           discarding;
  logic [1:0]     ps_busy;

  // Arriving block
  logic            arrive_start;
  logic [23:0]     arrive_desc;
  logic            arrive_half;
  logic            arrive_done;
  logic [16*11-1:0] histogram0;
  logic [16*11-1:0] histogram1;

  // Broadcast
  logic        block_start;
  logic        broadcast_start;
  logic        broadcast_hold;
  logic        quad_valid;
  logic [63:0] quad_data;

  // Next block and share
  logic            next_valid;
  logic [23:0]     next_desc;
  logic [3:0]      next_mb;
  logic [16*32-1:0] next_thresholds;
  logic [31:0]     start_budget;
  logic            share_valid;
  logic [11:0]     share;

  // Coder control and results
  logic          coder_start;
  logic [N-1:0]  coder_assigned;
  logic [N*4-1:0] coder_plane;
  logic [N-1:0]  coder_half;
  logic [4:0]    quads_per_row;
  logic [8:0]    quad_count;
  logic [N-1:0]  coder_queue_nearly_full;
  logic [N-1:0]  coder_done;
  logic [N-1:0]  coder_dropped;
  logic [N*12-1:0] coder_length_total;
  logic [N*12-1:0] coder_length_front;
  logic [N*12-1:0] coder_length_vlc;
  logic [N*12-1:0] coder_length_mel;
  logic [N*2-1:0] coder_drained;

  // Segment reads
  logic [N-1:0]  read_enable;
  logic          read_half;
  logic [7:0]    read_address;
  logic [N*64-1:0] read_data;

  // Budget and counters
  logic        ntb_taken;
  logic [31:0] budget;
  logic        count_coded;
  logic        count_empty;
  logic [2:0]  count_sitouts;

  // Selection record
  logic        select_valid;
  logic [23:0] select_desc;
  logic        select_included;
  logic [1:0]  select_coder;
  logic        select_half;
  logic [3:0]  select_plane;
  logic [3:0]  select_zbp;
  logic [11:0] select_length_front;
  logic [11:0] select_length_vlc;
  logic [11:0] select_length_mel;
  logic        leaf_blocked;
  logic        segment_sent;
  logic [1:0]  segment_sent_coder;
  logic        segment_sent_half;

  // Ring requests into the clk domain
  logic        req_valid;
  logic        req_write;
  logic [6:0]  req_address;
  logic [31:0] req_data;
  logic        rsp_valid;
  logic        rsp_error;
  logic [31:0] rsp_data;

  // Input buffer
  ra_input_buffer u_input_buffer (
    .clk            (clk),
    .rst            (rst),
    .restart        (restart),
    .enable         (enable),
    .test_enable    (scan_en),
    .coef_valid     (coef_valid),
    .coef_data      (coef_data),
    .coef_desc      (coef_desc),
    .coef_last      (coef_last),
    .coef_ready     (coef_ready),
    .framing_error  (framing_error),
    .discarding     (discarding),
    .arrive_start   (arrive_start),
    .arrive_desc    (arrive_desc),
    .arrive_half    (arrive_half),
    .arrive_done    (arrive_done),
    .histogram0     (histogram0),
    .histogram1     (histogram1),
    .block_start    (broadcast_start),
    .broadcast_hold (broadcast_hold),
    .quad_valid     (quad_valid),
    .quad_data      (quad_data)
  );

  // Rate predictor
  ra_rate_predictor u_rate_predictor (
    .clk             (clk),
    .rst             (rst),
    .restart         (restart),
    .arrive_start    (arrive_start),
    .arrive_desc     (arrive_desc),
    .arrive_half     (arrive_half),
    .arrive_done     (arrive_done),
    .histogram0      (histogram0),
    .histogram1      (histogram1),
    .weights         (weights),
    .mbs             (mbs),
    .tile_blocks     (tile_blocks),
    .md_request      (md_request),
    .md_write        (md_write),
    .md_address      (md_address),
    .md_write_data   (md_write_data),
    .md_ack          (md_ack),
    .md_read_data    (md_read_data),
    .next_valid      (next_valid),
    .next_desc       (next_desc),
    .next_mb         (next_mb),
    .next_thresholds (next_thresholds),
    .block_start     (block_start),
    .start_budget    (start_budget),
    .share_valid     (share_valid),
    .share           (share)
  );

  // Candidate coders
  assign broadcast_hold = |coder_queue_nearly_full;

  for (genvar k = 0; k < N; k++) begin : gen_coder
    ra_ht_coder #(
      .INDEX (k)
    ) u_coder (
      .clk               (clk),
      .rst               (rst),
      .restart           (restart),
      .test_enable       (scan_en),
      .start             (coder_start),
      .assigned          (coder_assigned[k]),
      .plane             (coder_plane[4*k +: 4]),
      .half              (coder_half[k]),
      .quads_per_row     (quads_per_row),
      .quad_count        (quad_count),
      .quad_valid        (quad_valid),
      .quad_data         (quad_data),
      .queue_nearly_full (coder_queue_nearly_full[k]),
      .done              (coder_done[k]),
      .dropped           (coder_dropped[k]),
      .length_total      (coder_length_total[12*k +: 12]),
      .length_front      (coder_length_front[12*k +: 12]),
      .length_vlc        (coder_length_vlc[12*k +: 12]),
      .length_mel        (coder_length_mel[12*k +: 12]),
      .drained           (coder_drained[2*k +: 2]),
      .read_enable       (read_enable[k]),
      .read_half         (read_half),
      .read_address      (read_address),
      .read_data         (read_data[64*k +: 64])
    );
  end

  // Selector
  ra_selector #(
    .NUM_CODERS (N)
  ) u_selector (
    .clk                 (clk),
    .rst                 (rst),
    .restart             (restart),
    .next_valid          (next_valid),
    .next_desc           (next_desc),
    .next_mb             (next_mb),
    .next_thresholds     (next_thresholds),
    .share_valid         (share_valid),
    .share               (share),
    .coder_done          (coder_done),
    .coder_dropped       (coder_dropped),
    .coder_length_total  (coder_length_total),
    .coder_length_front  (coder_length_front),
    .coder_length_vlc    (coder_length_vlc),
    .coder_length_mel    (coder_length_mel),
    .coder_drained       (coder_drained),
    .block_start         (block_start),
    .broadcast_start     (broadcast_start),
    .start_budget        (start_budget),
    .coder_start         (coder_start),
    .coder_assigned      (coder_assigned),
    .coder_plane         (coder_plane),
    .coder_half          (coder_half),
    .quads_per_row       (quads_per_row),
    .quad_count          (quad_count),
    .ntb                 (ntb),
    .ntb_taken           (ntb_taken),
    .budget              (budget),
    .count_coded         (count_coded),
    .count_empty         (count_empty),
    .count_sitouts       (count_sitouts),
    .select_valid        (select_valid),
    .select_desc         (select_desc),
    .select_included     (select_included),
    .select_coder        (select_coder),
    .select_half         (select_half),
    .select_plane        (select_plane),
    .select_zbp          (select_zbp),
    .select_length_front (select_length_front),
    .select_length_vlc   (select_length_vlc),
    .select_length_mel   (select_length_mel),
    .leaf_blocked        (leaf_blocked),
    .segment_sent        (segment_sent),
    .segment_sent_coder  (segment_sent_coder),
    .segment_sent_half   (segment_sent_half)
  );

  // Packet builder
  ra_packet_builder #(
    .NUM_CODERS (N)
  ) u_packet_builder (
    .clk                 (clk),
    .rst                 (rst),
    .restart             (restart),
    .test_enable         (scan_en),
    .select_valid        (select_valid),
    .select_desc         (select_desc),
    .select_included     (select_included),
    .select_coder        (select_coder),
    .select_half         (select_half),
    .select_plane        (select_plane),
    .select_zbp          (select_zbp),
    .select_length_front (select_length_front),
    .select_length_vlc   (select_length_vlc),
    .select_length_mel   (select_length_mel),
    .leaf_blocked        (leaf_blocked),
    .coder_drained       (coder_drained),
    .read_enable         (read_enable),
    .read_half           (read_half),
    .read_address        (read_address),
    .read_data           (read_data),
    .segment_sent        (segment_sent),
    .segment_sent_coder  (segment_sent_coder),
    .segment_sent_half   (segment_sent_half),
    .pkt_valid           (pkt_valid),
    .pkt_ready           (pkt_ready),
    .pkt_data            (pkt_data),
    .pkt_last            (pkt_last),
    .pkt_header          (pkt_header),
    .pkt_bytes           (pkt_bytes),
    .pkt_restart         (pkt_restart),
    .ps_busy             (ps_busy)
  );

  // Register file
  ra_registers #(
    .NUM_CODERS (N)
  ) u_registers (
    .clk           (clk),
    .rst           (rst),
    .req_valid     (req_valid),
    .req_write     (req_write),
    .req_address   (req_address),
    .req_data      (req_data),
    .rsp_valid     (rsp_valid),
    .rsp_error     (rsp_error),
    .rsp_data      (rsp_data),
    .enable        (enable),
    .ntb           (ntb),
    .tile_blocks   (tile_blocks),
    .weights       (weights),
    .mbs           (mbs),
    .md_request    (md_request),
    .md_write      (md_write),
    .md_address    (md_address),
    .md_write_data (md_write_data),
    .md_ack        (md_ack),
    .md_read_data  (md_read_data),
    .framing_error (framing_error),
    .ntb_taken     (ntb_taken),
    .budget        (budget),
    .discarding    (discarding),
    .ps_busy       (ps_busy),
    .count_coded   (count_coded),
    .count_empty   (count_empty),
    .count_sitouts (count_sitouts)
  );

  // Ring node
  ra_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .clk            (clk),
    .rst            (rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .req_valid      (req_valid),
    .req_write      (req_write),
    .req_address    (req_address),
    .req_data       (req_data),
    .rsp_valid      (rsp_valid),
    .rsp_error      (rsp_error),
    .rsp_data       (rsp_data)
  );

endmodule
