// Reset synchronizer for one clock domain
//
// Both edges of reset_n pass through two flops, so the domain enters and leaves reset on its own
// clock edge and rst can serve as a synchronous reset. The flops have no reset of their own, so
// reset_n must be held low for at least four cycles with the clock running. In test mode the
// synchronizer is bypassed and the tester drives the reset directly.
module ra_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic rst
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= reset_n;
    stage2 <= stage1;
  end

  assign rst = test_mode ? ~reset_n : ~stage2;

endmodule
