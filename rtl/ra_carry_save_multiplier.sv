// Unsigned multiplier with a carry-save result, sum + carry = multiplier * multiplicand
//
// The partial products are reduced by levels of 3:2 compressors until two rows are left, so the delay
// grows with the log of the multiplier width. The final carry-propagate add is left to the next
// pipeline stage.
module ra_carry_save_multiplier #(
  parameter int MULTIPLIER_WIDTH = 12,
  parameter int MULTIPLICAND_WIDTH = 24
) (
  input  logic [MULTIPLIER_WIDTH-1:0]                    multiplier,
  input  logic [MULTIPLICAND_WIDTH-1:0]                  multiplicand,
  output logic [MULTIPLIER_WIDTH+MULTIPLICAND_WIDTH-1:0] sum,
  output logic [MULTIPLIER_WIDTH+MULTIPLICAND_WIDTH-1:0] carry
);

  localparam int WIDTH = MULTIPLIER_WIDTH + MULTIPLICAND_WIDTH;

  // Rows left after a number of compressor levels
  function automatic int rows_after(input int levels);
    int count;
    count = MULTIPLIER_WIDTH;
    for (int l = 0; l < levels; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int levels_needed();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = levels_needed();

  // Level 0 holds the partial products, each later level the rows left by the compressors
  for (genvar l = 0; l <= LEVELS; l++) begin : gen_level
    logic [WIDTH-1:0] row [MULTIPLIER_WIDTH];

    if (l == 0) begin : gen_partial
      for (genvar i = 0; i < MULTIPLIER_WIDTH; i++) begin : gen_row
        assign row[i] = multiplier[i] ? WIDTH'(multiplicand) << i : '0;
      end
    end else begin : gen_compress
      localparam int COUNT = rows_after(l - 1);
      localparam int GROUPS = COUNT / 3;
      localparam int NEXT = rows_after(l);

      for (genvar g = 0; g < GROUPS; g++) begin : gen_group
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;

        assign a = gen_level[l - 1].row[3*g];
        assign b = gen_level[l - 1].row[3*g + 1];
        assign c = gen_level[l - 1].row[3*g + 2];
        assign row[2*g] = a ^ b ^ c;
        assign row[2*g + 1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar r = 2 * GROUPS; r < NEXT; r++) begin : gen_pass
        assign row[r] = gen_level[l - 1].row[r + GROUPS];
      end

      for (genvar r = NEXT; r < MULTIPLIER_WIDTH; r++) begin : gen_unused
        assign row[r] = '0;
      end
    end
  end

  assign sum = gen_level[LEVELS].row[0];
  assign carry = gen_level[LEVELS].row[1];

endmodule
