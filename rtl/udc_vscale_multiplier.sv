// -----------------------------------------------------------------------------
// udc_vscale_multiplier.sv : two-stage coefficient by sample multiplier
// -----------------------------------------------------------------------------

module udc_vscale_multiplier (
  input  logic               clk,
  input  logic signed [10:0] coefficient,
  input  logic        [9:0]  sample,
  output logic signed [20:0] product
);

  logic signed [15:0] low_part;
  logic signed [15:0] high_part;

  // Half products
  always_ff @(posedge clk) begin
    low_part  <= coefficient * $signed({1'b0, sample[4:0]});
    high_part <= coefficient * $signed({1'b0, sample[9:5]});
  end

  // Recombine
  always_ff @(posedge clk) begin
    product <= $signed({high_part, 5'd0}) + $signed({{5{low_part[15]}}, low_part});
  end

endmodule
