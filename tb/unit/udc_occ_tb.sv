// -----------------------------------------------------------------------------
// udc_occ_tb.sv : capture pulse pair check of the clock controller
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module udc_occ_tb;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  real pll_period  = 0.941176;
  real test_period = 10.0;
  real tolerance   = 0.002;

  logic clk_pll     = 1'b0;
  logic clk_test    = 1'b0;
  logic test_mode   = 1'b0;
  logic scan_enable = 1'b0;
  logic clk_out;

  logic test_running = 1'b0;
  logic rephase      = 1'b0;
  real  rephase_delay;

  // A re-phase stretches one low phase of the PLL clock. It is only requested
  // in shift, while the PLL gate is closed.
  initial begin
    void'($value$plusargs("pll_period=%f", pll_period));
    forever begin
      #(pll_period / 2.0);
      clk_pll = 1'b1;
      #(pll_period / 2.0);
      clk_pll = 1'b0;
      if (rephase) begin
        #(rephase_delay);
        rephase = 1'b0;
      end
    end
  end

  always begin
    wait (test_running);
    #(test_period / 2.0);
    clk_test = 1'b1;
    #(test_period / 2.0);
    clk_test = 1'b0;
  end

  udc_occ u_dut (
    .clk_pll     (clk_pll),
    .clk_test    (clk_test),
    .test_mode   (test_mode),
    .scan_enable (scan_enable),
    .clk_out     (clk_out)
  );

  // ---------------------------------------------------------------------------
  // Pulse monitor
  // ---------------------------------------------------------------------------

  int  errors       = 0;
  int  pll_pulses   = 0;
  int  test_pulses  = 0;
  int  odd_pulses   = 0;
  int  unknown      = 0;
  real rise_time    = 0.0;
  real pll_rise [4];
  real first_test_rise;
  real last_pll_fall;
  real window_start;

  task automatic clear_window();
    pll_pulses      = 0;
    test_pulses     = 0;
    odd_pulses      = 0;
    unknown         = 0;
    first_test_rise = -1.0;
    last_pll_fall   = -1.0;
    window_start    = $realtime;
  endtask

  logic previous_out = 1'bx;
  logic rise_known   = 1'b0;

  // Only pulses that rise inside the window are counted.
  always @(clk_out) begin
    real width;
    if (clk_out !== 1'b0 && clk_out !== 1'b1) begin
      unknown++;
    end
    if (clk_out === 1'b1) begin
      rise_known = (previous_out === 1'b0);
      rise_time  = $realtime;
    end
    if (clk_out === 1'b0 && previous_out === 1'b1 && rise_known && rise_time >= window_start) begin
      width = $realtime - rise_time;
      if (width > pll_period / 2.0 - tolerance && width < pll_period / 2.0 + tolerance) begin
        if (pll_pulses < 4) begin
          pll_rise[pll_pulses] = rise_time;
        end
        pll_pulses++;
        last_pll_fall = $realtime;
      end else if (width > test_period / 2.0 - tolerance && width < test_period / 2.0 + tolerance) begin
        if (first_test_rise < 0.0) begin
          first_test_rise = rise_time;
        end
        test_pulses++;
      end else begin
        odd_pulses++;
        $display("ERROR %0t: pulse of %0.3f ns at %0.3f ns", $realtime, width, rise_time);
      end
    end
    previous_out = clk_out;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $realtime, message);
  endtask

  // ---------------------------------------------------------------------------
  // One capture
  // ---------------------------------------------------------------------------

  real worst_gap     = 1.0e9;
  real worst_latency = 0.0;

  task automatic capture(input real fall_offset, input real phase, input int low_cycles);
    real fall_time;
    real rise_se_time;
    real gap;
    real latency;

    // re-phase the PLL against the test clock, then shift for three cycles
    @(posedge clk_test);
    rephase_delay = phase * pll_period;
    rephase = 1'b1;
    clear_window();
    repeat (3) @(posedge clk_test);
    #(0.1);
    if (pll_pulses != 0 || test_pulses != 3 || odd_pulses != 0) begin
      fail($sformatf("shift: %0d PLL pulses, %0d test pulses, %0d odd", pll_pulses, test_pulses, odd_pulses));
    end

    // drop scan_enable
    @(posedge clk_test);
    #(fall_offset);
    scan_enable = 1'b0;
    fall_time = $realtime;
    #(0.001);
    clear_window();
    #(low_cycles * test_period - 0.001);
    scan_enable = 1'b1;
    rise_se_time = $realtime;
    if (test_pulses != 0) begin
      fail($sformatf("capture: %0d test pulses while scan_enable low (fall %0.1f)", test_pulses, fall_offset));
    end

    // return to shift
    repeat (3) #(test_period);
    if (pll_pulses != 2) begin
      fail($sformatf("capture: %0d PLL pulses (fall %0.1f, phase %0.2f, low %0d)", pll_pulses, fall_offset, phase, low_cycles));
    end else begin
      if (pll_rise[1] - pll_rise[0] < pll_period - tolerance || pll_rise[1] - pll_rise[0] > pll_period + tolerance) begin
        fail($sformatf("capture: pulses %0.3f ns apart", pll_rise[1] - pll_rise[0]));
      end
      latency = pll_rise[0] - fall_time;
      if (latency > worst_latency) begin
        worst_latency = latency;
      end
    end
    if (odd_pulses != 0 || unknown != 0) begin
      fail($sformatf("capture: %0d odd pulses, %0d unknown edges", odd_pulses, unknown));
    end
    if (test_pulses < 2) begin
      fail($sformatf("capture: shift resumed with %0d test pulses", test_pulses));
    end
    if (first_test_rise >= 0.0 && last_pll_fall >= 0.0) begin
      gap = first_test_rise - last_pll_fall;
      if (gap < 0.0) begin
        fail($sformatf("capture: test pulse %0.3f ns before the end of the pair", -gap));
      end
      if (gap < worst_gap) begin
        worst_gap = gap;
      end
    end
    if (first_test_rise >= 0.0 && first_test_rise < rise_se_time) begin
      fail("capture: test pulse before scan_enable rose");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  real offsets [6] = '{0.5, 2.5, 4.5, 5.5, 7.5, 9.5};
  real phases  [4] = '{0.0, 0.25, 0.5, 0.75};
  int  cases   = 0;

  initial begin
    // functional mode from an unknown start, test clock stopped
    repeat (4) @(posedge clk_pll);
    #(0.01);
    clear_window();
    repeat (20) @(posedge clk_pll);
    #(pll_period * 0.75);
    if (pll_pulses != 20 || test_pulses != 0 || odd_pulses != 0 || unknown != 0) begin
      fail($sformatf("func: %0d PLL pulses of 20, %0d test, %0d odd, %0d unknown", pll_pulses, test_pulses, odd_pulses, unknown));
    end

    // start the test clock, then enter shift with the PLL still running
    test_running = 1'b1;
    repeat (2) @(posedge clk_test);
    @(negedge clk_pll);
    test_mode = 1'b1;
    @(posedge clk_test);
    #(1.0);
    scan_enable = 1'b1;
    repeat (4) @(posedge clk_test);

    foreach (offsets[offset_index]) begin
      foreach (phases[phase_index]) begin
        for (int low_cycles = 1; low_cycles <= 3; low_cycles += 2) begin
          capture(offsets[offset_index], phases[phase_index], low_cycles);
          cases++;
        end
      end
    end

    // back to functional mode
    @(posedge clk_test);
    #(test_period * 0.75);
    test_mode   = 1'b0;
    scan_enable = 1'b0;
    repeat (3) @(posedge clk_pll);
    #(0.01);
    clear_window();
    repeat (10) @(posedge clk_pll);
    #(pll_period * 0.75);
    if (pll_pulses != 10 || odd_pulses != 0) begin
      fail($sformatf("func again: %0d PLL pulses of 10, %0d odd", pll_pulses, odd_pulses));
    end

    $display("udc_occ_tb: PLL period %0.6f ns, %0d captures, first pulse at most %0.3f ns after the fall, gap before shift at least %0.3f ns",
             pll_period, cases, worst_latency, worst_gap);
    if (errors == 0) begin
      $display("PASS udc_occ_tb");
    end else begin
      $display("FAIL udc_occ_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
