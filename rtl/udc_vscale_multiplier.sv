// -----------------------------------------------------------------------------
// udc_vscale_multiplier.sv : two-stage coefficient by sample multiplier
// -----------------------------------------------------------------------------

module udc_vscale_multiplier (
  input  logic               clk,
  input  logic signed [10:0] coefficient,
  input  logic        [9:0]  sample,
  output logic signed [20:0] product,
  output logic signed [15:0] rounded
);

  logic signed [10:0] factor;
  logic        [20:0] row [10];
  logic        [20:0] level_one [7];
  logic        [20:0] level_two [5];
  logic        [20:0] level_three [4];
  logic        [20:0] level_four [3];
  logic        [20:0] partial_sum;
  logic        [20:0] partial_carry;
  logic        [20:0] round_sum;
  logic        [20:0] round_carry;
  // Bits below the rounding point only carry into the kept bits
  /* verilator lint_off UNUSEDSIGNAL */
  logic        [20:0] round_total;
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [41:0] compress (input logic [20:0] a, input logic [20:0] b, input logic [20:0] c);
    logic [20:0] sum;
    logic [20:0] carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {sum, carry};
  endfunction

  // Local coefficient copy
  // Each multiplier keeps its own copy of the tap, which is steady for a
  // whole line, so the tap register does not fan out to all eight arrays.
  always_ff @(posedge clk) begin
    factor <= coefficient;
  end

  // Partial products and carry-save tree
  always_comb begin
    for (int i = 0; i < 10; i++) begin
      row[i] = sample[i] ? (21'(factor) << i) : 21'd0;
    end
    {level_one[0], level_one[1]}     = compress(row[0], row[1], row[2]);
    {level_one[2], level_one[3]}     = compress(row[3], row[4], row[5]);
    {level_one[4], level_one[5]}     = compress(row[6], row[7], row[8]);
    level_one[6]                     = row[9];
    {level_two[0], level_two[1]}     = compress(level_one[0], level_one[1], level_one[2]);
    {level_two[2], level_two[3]}     = compress(level_one[3], level_one[4], level_one[5]);
    level_two[4]                     = level_one[6];
    {level_three[0], level_three[1]} = compress(level_two[0], level_two[1], level_two[2]);
    level_three[2]                   = level_two[3];
    level_three[3]                   = level_two[4];
    {level_four[0], level_four[1]}   = compress(level_three[0], level_three[1], level_three[2]);
    level_four[2]                    = level_three[3];
  end

  always_ff @(posedge clk) begin
    {partial_sum, partial_carry} <= compress(level_four[0], level_four[1], level_four[2]);
  end

  // Carry-propagate sums
  // The rounded product for the partial sums comes from its own adder with
  // the rounding constant as a third operand, so no incrementer follows.
  assign {round_sum, round_carry} = compress(partial_sum, partial_carry, 21'd16);
  assign round_total              = round_sum + round_carry;

  always_ff @(posedge clk) begin
    product <= $signed(partial_sum + partial_carry);
    rounded <= $signed(round_total[20:5]);
  end

endmodule
