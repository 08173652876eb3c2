// -----------------------------------------------------------------------------
// udc_occ.sv : on-chip clock controller for a PLL domain
// -----------------------------------------------------------------------------

module udc_occ (
  input  logic clk_pll,
  input  logic clk_test,
  input  logic test_mode,
  input  logic scan_enable,
  output logic clk_out
);

  // ---------------------------------------------------------------------------
  // Test clock path
  // ---------------------------------------------------------------------------

  // Sampled on the falling edge so the test gate has already closed when the
  // PLL side starts its pulses. The test gate also waits for this sample after
  // scan_enable rises, so shift never meets the tail of a pulse pair. A rise of
  // scan_enable while clk_test is low therefore skips one shift edge here.
  logic shift_sampled;
  logic test_enable;
  logic test_gated;

  always_ff @(negedge clk_test) begin
    shift_sampled <= scan_enable;
  end

  assign test_enable = test_mode && scan_enable && shift_sampled;

  udc_clock_gate u_test_gate (
    .clk         (clk_test),
    .enable      (test_enable),
    .test_enable (1'b0),
    .gclk        (test_gated)
  );

  // ---------------------------------------------------------------------------
  // PLL clock path
  // ---------------------------------------------------------------------------

  // No reset: every flop below is a pure shift of its input, so the state is
  // defined a few cycles after the clocks run, from any start.
  logic shift_at_pll;
  logic shift_history;
  logic capture_start;
  logic capture_second;
  logic pll_enable;
  logic pll_gated;

  udc_sync #(.STAGES(3), .RESET_VALUE(1'b0)) u_shift_sync (
    .clk   (clk_pll),
    .rst_n (1'b1),
    .d     (shift_sampled),
    .q     (shift_at_pll)
  );

  assign capture_start = shift_history && !shift_at_pll;

  always_ff @(posedge clk_pll) begin
    shift_history  <= shift_at_pll;
    capture_second <= capture_start;
    pll_enable     <= !test_mode || capture_start || capture_second;
  end

  udc_clock_gate u_pll_gate (
    .clk         (clk_pll),
    .enable      (pll_enable),
    .test_enable (1'b0),
    .gclk        (pll_gated)
  );

  // ---------------------------------------------------------------------------
  // Merge
  // ---------------------------------------------------------------------------

  udc_clock_or u_merge (
    .clk_a (pll_gated),
    .clk_b (test_gated),
    .clk   (clk_out)
  );

endmodule
