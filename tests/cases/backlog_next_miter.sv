// Miter of the coder's next backlog (revision C, eco/rtl_c.patch): the first form, max(0, backlog + MagSgn
// step) + narrow step - credit, against the form in the patch, one three-input sum with the clamp as a
// select. The expressions are copied from the two versions of the patch, not read from the RTL. With
// BAD_SELECT the select is swapped, and the proof must fail.
module backlog_next_miter (
  input  logic signed [6:0] backlog,
  input  logic [3:0]        magsgn_step,
  input  logic [2:0]        narrow_step,
  input  logic              credit,
  output logic              same
);
  logic signed [6:0] backlog_now, first_next, narrow_less_credit, backlog_raw, backlog_sum, patch_next;

  always_comb begin
    backlog_now = backlog + signed'({3'd0, magsgn_step});
    if (backlog_now < 7'sd0) begin
      backlog_now = 7'sd0;
    end
    first_next = backlog_now + signed'({4'd0, narrow_step}) - (credit ? 7'sd8 : 7'sd0);
  end

  assign narrow_less_credit = signed'({4'd0, narrow_step}) - (credit ? 7'sd8 : 7'sd0);
  assign backlog_raw = backlog + signed'({3'd0, magsgn_step});
  assign backlog_sum = backlog + signed'({3'd0, magsgn_step}) + narrow_less_credit;
`ifdef BAD_SELECT
  assign patch_next = (backlog_raw < 7'sd0) ? backlog_sum : narrow_less_credit;
`else
  assign patch_next = (backlog_raw < 7'sd0) ? narrow_less_credit : backlog_sum;
`endif
  assign same = (first_next == patch_next);
endmodule
