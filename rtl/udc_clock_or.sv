// -----------------------------------------------------------------------------
// udc_clock_or.sv : merge of two gated clocks
// -----------------------------------------------------------------------------

module udc_clock_or (
  input  logic clk_a,
  input  logic clk_b,
  output logic clk
);

  OR2x2_ASAP7_75t_R u_or (
    .A (clk_a),
    .B (clk_b),
    .Y (clk)
  );

endmodule
