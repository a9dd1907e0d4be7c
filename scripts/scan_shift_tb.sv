// Scan shift through the eight chains of the lanarkite_ra netlist
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int CHECKED_BITS = 256;
  localparam int MARGIN = 64;
  localparam int MAX_BITS = 4096;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'd0;
  logic [7:0] scan_out;

  int length [CHAINS];
  int inverted [CHAINS];
  int shifts;
  int failures = 0;

  bit pattern [CHAINS][MAX_BITS];
  bit observed [CHAINS][MAX_BITS];

  // Shift mode, functional inputs held still
  lanarkite_ra dut (
    .coef_valid     (1'b0),
    .coef_ready     (),
    .coef_data      (64'd0),
    .coef_desc      (24'd0),
    .coef_last      (1'b0),
    .pkt_valid      (),
    .pkt_ready      (1'b0),
    .pkt_data       (),
    .pkt_last       (),
    .pkt_header     (),
    .pkt_bytes      (),
    .pkt_restart    (),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (16'd0),
    .ring_out_valid (),
    .ring_out_data  (),
    .clk            (clk),
    .rst_n          (1'b1),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Both clocks at 25 MHz, ring_clk a quarter period behind
  always #20 clk = ~clk;

  initial begin
    #10;
    forever #20 ring_clk = ~ring_clk;
  end

  // Patterns from a 31-bit LFSR seeded apart for each chain
  initial begin
    string key;
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      key = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(key, length[chain])) begin
        $display("FAIL chain %0d has no length", chain);
        $finish;
      end
      key = $sformatf("inverted%0d=%%d", chain);
      if (!$value$plusargs(key, inverted[chain])) begin
        inverted[chain] = 0;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    shifts = longest + CHECKED_BITS + MARGIN;
    if (shifts > MAX_BITS) begin
      $display("FAIL chains longer than the bench holds (%0d shifts)", shifts);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [30:0] state;
      state = 31'h2A5F_0C93 ^ (31'(chain + 1) * 31'h0101_3B77);
      for (int bit_index = 0; bit_index < shifts; bit_index++) begin
        pattern[chain][bit_index] = state[30];
        state = {state[29:0], state[30] ^ state[27]};
      end
    end
  end

  // Shift: after rising edge k (from 1) scan_out holds the bit driven before edge k - length
  task automatic shift_chain(input int chain);
    scan_in[chain] = pattern[chain][0];
    for (int edge_count = 1; edge_count <= shifts; edge_count++) begin
      if (chain == 7) begin
        @(negedge ring_clk);
      end else begin
        @(negedge clk);
      end
      observed[chain][edge_count - 1] = scan_out[chain] ^ inverted[chain][0];
      if (edge_count < shifts) begin
        scan_in[chain] = pattern[chain][edge_count];
      end
    end
  endtask

  // Latency at which the first checked bits appear, for the report
  function automatic int found_latency(input int chain);
    for (int latency = 1; latency - 1 + CHECKED_BITS <= shifts; latency++) begin
      bit match = 1'b1;
      for (int bit_index = 0; bit_index < CHECKED_BITS && match; bit_index++) begin
        match = observed[chain][latency + bit_index - 1] == pattern[chain][bit_index];
      end
      if (match) begin
        return latency;
      end
    end
    return -1;
  endfunction

  initial begin
    #1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    fork
      shift_chain(0);
      shift_chain(1);
      shift_chain(2);
      shift_chain(3);
      shift_chain(4);
      shift_chain(5);
      shift_chain(6);
      shift_chain(7);
    join

    // Compare
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      int first_wrong;
      wrong = 0;
      first_wrong = -1;
      for (int bit_index = 0; bit_index < CHECKED_BITS; bit_index++) begin
        if (observed[chain][length[chain] + bit_index - 1] != pattern[chain][bit_index]) begin
          if (first_wrong < 0) begin
            first_wrong = bit_index;
          end
          wrong++;
        end
      end
      if (wrong == 0) begin
        $display("PASS chain %0d %-8s length %0d, %0d bits out after exactly %0d shifts",
                 chain, chain == 7 ? "ring_clk" : "clk", length[chain], CHECKED_BITS, length[chain]);
      end else begin
        int latency;
        latency = found_latency(chain);
        failures++;
        $display("FAIL chain %0d %-8s length %0d, %0d of %0d bits wrong from bit %0d, %s",
                 chain, chain == 7 ? "ring_clk" : "clk", length[chain], wrong, CHECKED_BITS, first_wrong,
                 latency < 0 ? "pattern not seen" : $sformatf("pattern seen after %0d shifts", latency));
      end
    end
    $display("SCAN SHIFT %s", failures ? "FAIL" : "PASS");
    $finish;
  end

endmodule
