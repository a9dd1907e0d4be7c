// Assertions inside lanarkite_ra, bound into the design by scripts/run_bench.sh alone
`timescale 1ns / 1ps

module lanarkite_ra_probes #(
  parameter int CODERS = 3
) (
  input logic              clk,
  input logic              share_valid,
  input logic [CODERS-1:0] assigned,
  input logic [31:0]       ntb,
  input logic              ntb_taken,
  input logic [31:0]       budget
);

  // The longest MEL stream of any block is 257 bits, 33 bytes with stuffing
  localparam int MEL_BYTES = 33;

  // no share before the first block has its coders
  assert property (@(posedge clk) assigned == '0 |-> !share_valid)
    else begin
      lanarkite_ra_tb.miss("u_selector: share_valid high while no coder is assigned");
      $error("share_valid while no coder is assigned");
    end

  // NTB at a first_of_tile start. ntb_taken marks the loop cycle of such a start, so NTB must not have
  // changed at the edge that began it, and the budget register takes the value NTB held in it, which is
  // the old value when a ring write lands at the loop edge itself.
  assert property (@(posedge clk) ntb_taken |-> ntb == $past(ntb))
    else begin
      lanarkite_ra_tb.miss($sformatf("first_of_tile start in the cycle after NTB changed to %0d", ntb));
      $error("first_of_tile start right after an NTB write");
    end

  assert property (@(posedge clk) $past(ntb_taken) |-> budget == $past(ntb))
    else begin
      lanarkite_ra_tb.miss($sformatf("first_of_tile start: budget %0d, NTB in the loop cycle %0d", budget,
                                     $past(ntb)));
      $error("budget not the NTB of the loop cycle");
    end

  // MEL write position of every coder
  for (genvar k = 0; k < CODERS; k++) begin : gen_mel
    logic mel_clk;
    logic write;
    logic [5:0] write_index;

    assign mel_clk = gen_coder[k].u_coder.u_mel_buffer.clk;
    assign write = gen_coder[k].u_coder.u_mel_buffer.write;
    assign write_index = gen_coder[k].u_coder.u_mel_buffer.write_index;

    assert property (@(posedge mel_clk) write |-> int'(write_index) < MEL_BYTES)
      else begin
        lanarkite_ra_tb.miss($sformatf("coder %0d: MEL byte written at index %0d", k, $sampled(write_index)));
        $error("MEL write index past the bound");
      end
  end

  initial $display("NOTE probes on u_selector, NTB and %0d MEL buffers", CODERS);

endmodule

bind lanarkite_ra lanarkite_ra_probes #(
  .CODERS (NUM_CODERS)
) probes (
  .clk         (clk),
  .share_valid (u_selector.share_valid),
  .assigned    (u_selector.current_assigned),
  .ntb         (ntb),
  .ntb_taken   (ntb_taken),
  .budget      (budget)
);

// The wrapper's capture enable (read_pending) decides read_data only if the macro's output can move at an
// edge without a read. The kit's model moves A_DOUT only on a read or a write-through, and the wrapper
// drives A_REN for reads alone, so we hold every 256x32 instance to that.
module ra_sram_256x32_probes (
  input logic        clk,
  input logic        read_enable,
  input logic [31:0] macro_read_data
);

  assert property (@(posedge clk) !$past(read_enable) |-> macro_read_data == $past(macro_read_data))
    else begin
      lanarkite_ra_tb.miss($sformatf("%m: macro read data changed at an edge without a read, %08x to %08x",
                                     $past(macro_read_data), macro_read_data));
      $error("macro read data changed without a read");
    end

endmodule

bind ra_sram_256x32 ra_sram_256x32_probes read_probes (
  .clk             (clk),
  .read_enable     (read_enable),
  .macro_read_data (macro_read_data)
);
