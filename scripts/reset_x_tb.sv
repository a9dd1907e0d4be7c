// Four-state check that the control outputs leave X soon after reset and stay known
`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CLK_PERIOD = 8.47;
  localparam real RING_PERIOD = 40.0;
  localparam real ASSERT_TIME = 30.0;
  localparam real CLK_CHECK_TIME = ASSERT_TIME + 4 * CLK_PERIOD;
  localparam real RING_CHECK_TIME = ASSERT_TIME + 4 * RING_PERIOD;
  localparam real CLK_RELEASE = ASSERT_TIME + 8 * RING_PERIOD;
  localparam real RING_RELEASE = CLK_RELEASE + 53.0;
  localparam real END_TIME = RING_RELEASE + 600 * CLK_PERIOD;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  logic        coef_ready;
  logic        pkt_valid;
  logic [31:0] pkt_data;
  logic        pkt_last;
  logic        pkt_header;
  logic [1:0]  pkt_bytes;
  logic        pkt_restart;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic [7:0]  scan_out;

  // Functional mode with the inputs idle
  lanarkite_ra dut (
    .coef_valid     (1'b0),
    .coef_ready     (coef_ready),
    .coef_data      (64'd0),
    .coef_desc      (24'd0),
    .coef_last      (1'b0),
    .pkt_valid      (pkt_valid),
    .pkt_ready      (1'b0),
    .pkt_data       (pkt_data),
    .pkt_last       (pkt_last),
    .pkt_header     (pkt_header),
    .pkt_bytes      (pkt_bytes),
    .pkt_restart    (pkt_restart),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   (16'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #7.3;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // Both resets asserted together from an unknown state, released apart
  initial begin
    #(ASSERT_TIME);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(CLK_RELEASE - ASSERT_TIME);
    rst_n = 1'b1;
    #(RING_RELEASE - CLK_RELEASE);
    ring_rst_n = 1'b1;
  end

  // Outputs sampled on the falling edge of their own clock, from 4 cycles after reset
  string names [8] = '{"coef_ready", "pkt_valid", "pkt_last", "pkt_header", "pkt_restart", "pkt_bytes",
                       "scan_out", "ring_out_valid"};
  logic [7:0] unknown = 8'd0;
  int samples = 0;

  task automatic note(input int index, input logic is_unknown);
    if (is_unknown && !unknown[index]) begin
      $display("X   %-14s first at %t", names[index], $realtime);
    end
    unknown[index] = unknown[index] | is_unknown;
  endtask

  initial begin
    $timeformat(-9, 2, " ns", 0);
    #(CLK_CHECK_TIME);
    forever begin
      @(negedge clk);
      samples++;
      note(0, $isunknown(coef_ready));
      note(1, $isunknown(pkt_valid));
      note(2, $isunknown(pkt_last));
      note(3, $isunknown(pkt_header));
      note(4, $isunknown(pkt_restart));
      note(5, $isunknown(pkt_bytes));
      note(6, $isunknown(scan_out));
    end
  end

  initial begin
    #(RING_CHECK_TIME);
    forever begin
      @(negedge ring_clk);
      note(7, $isunknown(ring_out_valid));
    end
  end

  initial begin
    #(END_TIME);
    for (int i = 0; i < 8; i++) begin
      $display("%-4s %-14s", unknown[i] ? "FAIL" : "PASS", names[i]);
    end
    $display("checked from 4 cycles of each clock after reset to %t, %0d clk samples", END_TIME, samples);
    $display("RESET X %s", unknown != 8'd0 ? "FAIL" : "PASS");
    $finish;
  end

endmodule
