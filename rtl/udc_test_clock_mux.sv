// -----------------------------------------------------------------------------
// udc_test_clock_mux.sv : functional or test clock for a slow domain
// -----------------------------------------------------------------------------

// Each gate is glitch-free, but a change of test_mode can merge one pulse of
// each clock, so test_mode is changed only while the domain is idle.
module udc_test_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  logic func_gated;
  logic test_gated;

  udc_clock_gate u_func_gate (
    .clk         (clk_func),
    .enable      (!test_mode),
    .test_enable (1'b0),
    .gclk        (func_gated)
  );

  udc_clock_gate u_test_gate (
    .clk         (clk_test),
    .enable      (test_mode),
    .test_enable (1'b0),
    .gclk        (test_gated)
  );

  udc_clock_or u_merge (
    .clk_a (func_gated),
    .clk_b (test_gated),
    .clk   (clk_out)
  );

endmodule
