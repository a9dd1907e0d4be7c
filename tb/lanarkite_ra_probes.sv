// Assertions inside lanarkite_ra, bound into the design by scripts/run_bench.sh alone
`timescale 1ns / 1ps

module lanarkite_ra_probes #(
  parameter int CODERS = 3
) (
  input logic              clk,
  input logic              share_valid,
  input logic [CODERS-1:0] assigned
);

  // A block's MEL stream is at most 257 bits, which is 35 bytes with stuffing
  localparam int MEL_BYTES = 35;

  // no share before the first block has its coders
  assert property (@(posedge clk) assigned == '0 |-> !share_valid)
    else begin
      lanarkite_ra_tb.miss("u_selector: share_valid high while no coder is assigned");
      $error("share_valid while no coder is assigned");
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

  initial $display("NOTE probes on u_selector and %0d MEL buffers", CODERS);

endmodule

bind lanarkite_ra lanarkite_ra_probes #(
  .CODERS (NUM_CODERS)
) probes (
  .clk         (clk),
  .share_valid (u_selector.share_valid),
  .assigned    (u_selector.current_assigned)
);
