// -----------------------------------------------------------------------------
// udc_hscale_tb.sv : horizontal scaler and coefficient store unit testbench
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module udc_hscale_tb;
  import udc_pkg::*;

  parameter int HTAPS    = 8;
  parameter int SEED     = 1;
  parameter bit BAD_COEF = 1'b0;

  // ---------------------------------------------------------------------------
  // Clock, reset and device under test
  // ---------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n;

  always #5 clk = !clk;

  udc_cfg_t             cfg;
  logic                 in_valid;
  logic                 in_ready;
  udc_pixel_t           in_pixel;
  logic                 out_valid;
  logic                 out_ready;
  udc_pixel_t           out_pixel;
  logic                 coef_req;
  logic [5:0]           coef_phase;
  logic                 coef_grant;
  logic                 coef_valid;
  logic [COEF_WORD-1:0] coef_data;
  logic                 coef_side;

  logic                 push_swap;
  logic                 pull_swap;
  logic                 push_bank;
  logic                 pull_bank;
  logic                 v_req;
  logic                 v_side;
  logic [5:0]           v_phase;
  logic                 v_grant;
  logic                 v_valid;
  logic [43:0]          v_data;
  logic                 wr_req;
  logic [5:0]           wr_phase;
  logic [2:0]           wr_word;
  logic [31:0]          wr_data;
  logic                 wr_ack;

  assign coef_side = !cfg.h_shrink;

  udc_hscale #(.HTAPS(HTAPS)) u_hscale (
    .clk        (clk),
    .rst_n      (rst_n),
    .cfg        (cfg),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_pixel   (in_pixel),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_pixel  (out_pixel),
    .coef_req   (coef_req),
    .coef_phase (coef_phase),
    .coef_grant (coef_grant),
    .coef_valid (coef_valid),
    .coef_data  (coef_data)
  );

  udc_coef_store u_coef_store (
    .clk       (clk),
    .rst_n     (rst_n),
    .push_swap (push_swap),
    .pull_swap (pull_swap),
    .push_bank (push_bank),
    .pull_bank (pull_bank),
    .h_req     (coef_req),
    .h_side    (coef_side),
    .h_phase   (coef_phase),
    .h_grant   (coef_grant),
    .h_valid   (coef_valid),
    .h_data    (coef_data),
    .v_req     (v_req),
    .v_side    (v_side),
    .v_phase   (v_phase),
    .v_grant   (v_grant),
    .v_valid   (v_valid),
    .v_data    (v_data),
    .wr_req    (wr_req),
    .wr_phase  (wr_phase),
    .wr_word   (wr_word),
    .wr_data   (wr_data),
    .wr_ack    (wr_ack)
  );

  // ---------------------------------------------------------------------------
  // Bank images as written through the handshake
  // ---------------------------------------------------------------------------

  logic [255:0] image [2][64];
  int           errors;
  int           checked;

  function automatic int coef(input int bank, input int phase, input int index);
    logic [10:0] raw;
    raw = image[bank][phase][11 * index +: 11];
    return int'($signed(raw));
  endfunction

  task automatic write_word(input int phase, input int word, input logic [31:0] data);
    int bank;
    @(posedge clk);
    #1;
    wr_phase = 6'(phase);
    wr_word  = 3'(word);
    wr_data  = data;
    wr_req   = 1'b1;
    bank = !pull_bank;
    do @(posedge clk); while (!wr_ack);
    #1;
    image[bank][phase][32 * word +: 32] = data;
    wr_req = 1'b0;
    do @(posedge clk); while (wr_ack);
  endtask

  function automatic logic [255:0] make_phase_word(input int phase, input int flavour);
    logic [255:0] word;
    int           value;
    word = '0;
    for (int n = 0; n < 22; n++) begin
      if (phase == 63 && n < 10) begin
        value = (n % 2 == 0) ? 1023 : -1024;
      end else if (flavour == 0) begin
        value = $urandom_range(420, 0) - 120;
      end else begin
        value = $urandom_range(300, 0) - 60;
      end
      word[11 * n +: 11] = 11'(value);
    end
    return word;
  endfunction

  task automatic load_bank(input int flavour);
    logic [255:0] word;
    for (int phase = 0; phase < 64; phase++) begin
      word = make_phase_word(phase, flavour);
      for (int w = 0; w < 8; w++) begin
        write_word(phase, w, word[32 * w +: 32]);
      end
    end
  endtask

  task automatic pulse_swap(input bit push_side, input bit pull_side);
    @(posedge clk);
    #1;
    push_swap = push_side;
    pull_swap = pull_side;
    @(posedge clk);
    #1;
    push_swap = 1'b0;
    pull_swap = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Behavioural model (datapath arithmetic in its literal form)
  // ---------------------------------------------------------------------------

  typedef struct packed {
    bit      shrink;
    int      width_in;
    int      width_out;
    longint  init;
    longint  step;
    int      lines;
    int      frames;
  } case_t;

  udc_pixel_t expected[$];
  udc_pixel_t stimulus[$];

  function automatic int clip(input longint total);
    longint rounded;
    rounded = (total + 256) >>> 9;
    if (rounded < 0) begin
      return 0;
    end
    if (rounded > 1023) begin
      return 1023;
    end
    return int'(rounded);
  endfunction

  function automatic int clamp(input longint index, input int limit);
    if (index < 0) begin
      return 0;
    end
    if (index > limit) begin
      return limit;
    end
    return int'(index);
  endfunction

  function automatic void model_direct(input case_t c, input int bank, input int luma[], input int chroma[],
                                       input bit first);
    longint position;
    longint integer_part;
    longint sum;
    int     phase;
    int     chroma_phase;
    int     chroma_set;
    longint chroma_index;
    int     y;
    int     u;
    int     limit_c;
    udc_pixel_t pixel;
    limit_c = c.width_in / 2 - 1;
    chroma_phase = 0;
    chroma_set = 10;
    chroma_index = 0;
    for (int j = 0; j < c.width_out; j++) begin
      position = c.init + longint'(j) * c.step;
      integer_part = position >>> 24;
      phase = int'((position >>> 18) & 63);
      sum = 0;
      for (int t = 0; t < HTAPS; t++) begin
        sum += longint'(coef(bank, phase, t)) *
               longint'(luma[clamp(integer_part - HTAPS / 2 + 1 + t, c.width_in - 1)]);
      end
      y = clip(sum);
      if (j % 2 == 0) begin
        chroma_phase = phase;
        chroma_set = (integer_part % 2 == 0) ? 10 : 14;
        chroma_index = integer_part >>> 1;
      end
      sum = 0;
      for (int t = 0; t < 4; t++) begin
        sum += longint'(coef(bank, chroma_phase, chroma_set + t)) *
               longint'(chroma[2 * clamp(chroma_index - 1 + t, limit_c) + (j % 2)]);
      end
      u = clip(sum);
      pixel.sof  = first && (j == 0);
      pixel.sol  = (j == 0);
      pixel.eol  = (j == c.width_out - 1);
      pixel.data = {10'(u), 10'(y)};
      expected.push_back(pixel);
    end
  endfunction

  function automatic void model_transposed(input case_t c, input int bank, input int luma[], input int chroma[],
                                           input bit first);
    longint luma_sum[];
    longint chroma_sum[];
    longint position;
    longint integer_part;
    longint output_index;
    longint site;
    int     phase;
    int     set_base;
    udc_pixel_t pixel;
    luma_sum = new[c.width_out];
    chroma_sum = new[c.width_out];
    for (int m = 0; m < c.width_out; m++) begin
      luma_sum[m] = 0;
      chroma_sum[m] = 0;
    end
    for (int i = 0; i < c.width_in; i++) begin
      position = c.init + longint'(i) * c.step;
      integer_part = position >>> 24;
      phase = int'((position >>> 18) & 63);
      for (int t = 0; t < HTAPS; t++) begin
        output_index = integer_part - HTAPS / 2 + 1 + t;
        if (output_index >= 0 && output_index < c.width_out) begin
          luma_sum[output_index] += longint'(coef(bank, phase, t)) * longint'(luma[i]);
        end
      end
    end
    for (int s = 0; 2 * s < c.width_in; s++) begin
      position = c.init + longint'(2 * s) * c.step;
      integer_part = position >>> 24;
      phase = int'((position >>> 18) & 63);
      set_base = (integer_part % 2 == 0) ? 10 : 14;
      for (int t = 0; t < 4; t++) begin
        site = (integer_part >>> 1) - 1 + t;
        if (site >= 0 && 2 * site < c.width_out) begin
          chroma_sum[2 * site] += longint'(coef(bank, phase, set_base + t)) * longint'(chroma[2 * s]);
        end
        if (site >= 0 && 2 * site + 1 < c.width_out) begin
          chroma_sum[2 * site + 1] += longint'(coef(bank, phase, set_base + t)) * longint'(chroma[2 * s + 1]);
        end
      end
    end
    for (int m = 0; m < c.width_out; m++) begin
      pixel.sof  = first && (m == 0);
      pixel.sol  = (m == 0);
      pixel.eol  = (m == c.width_out - 1);
      pixel.data = {10'(clip(chroma_sum[m])), 10'(clip(luma_sum[m]))};
      expected.push_back(pixel);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Traffic
  // ---------------------------------------------------------------------------

  int  valid_percent;
  int  ready_percent;
  int  vertical_percent;
  bit  idle_writes;
  int  cycle;
  int  last_progress;
  int  vertical_wins;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Input driver, which keeps offering pixels while the core is in reset
  always @(posedge clk) begin
    if (in_valid && in_ready) begin
      void'(stimulus.pop_front());
    end
    if (stimulus.size() > 0 && $urandom_range(99, 0) < valid_percent) begin
      in_valid <= 1'b1;
      in_pixel <= stimulus[0];
    end else begin
      in_valid <= 1'b0;
    end
  end

  // Output checker
  always @(posedge clk) begin
    if (!rst_n) begin
      out_ready <= 1'b0;
    end else begin
      if (out_valid && out_ready) begin
        last_progress <= cycle;
        if (expected.size() == 0) begin
          $display("ERROR unexpected output %h", out_pixel);
          errors++;
        end else begin
          if (out_pixel !== expected[0]) begin
            if (errors < 20) begin
              $display("ERROR pixel %0d: got sof%0b sol%0b eol%0b C%0d Y%0d, want sof%0b sol%0b eol%0b C%0d Y%0d",
                       checked, out_pixel.sof, out_pixel.sol, out_pixel.eol, out_pixel.data[19:10],
                       out_pixel.data[9:0], expected[0].sof, expected[0].sol, expected[0].eol,
                       expected[0].data[19:10], expected[0].data[9:0]);
            end
            errors++;
          end
          void'(expected.pop_front());
          checked++;
        end
      end
      out_ready <= ($urandom_range(99, 0) < ready_percent);
    end
  end

  // Vertical requester and its return check
  logic [7:0] vertical_pipe [3];
  logic [7:0] horizontal_pipe [3];

  always @(posedge clk) begin
    v_req   <= ($urandom_range(99, 0) < vertical_percent);
    v_side  <= 1'($urandom_range(1, 0));
    v_phase <= 6'($urandom_range(63, 0));
    if (!rst_n) begin
      for (int s = 0; s < 3; s++) begin
        vertical_pipe[s] <= '0;
        horizontal_pipe[s] <= '0;
      end
    end else begin

      vertical_pipe[0]   <= {v_req && v_grant, (v_side ? pull_bank : push_bank), v_phase};
      horizontal_pipe[0] <= {coef_req && coef_grant, (coef_side ? pull_bank : push_bank), coef_phase};
      for (int s = 1; s < 3; s++) begin
        vertical_pipe[s]   <= vertical_pipe[s-1];
        horizontal_pipe[s] <= horizontal_pipe[s-1];
      end

      if (v_req && !v_grant && rst_n) begin
        $display("ERROR vertical request refused");
        errors++;
      end
      if (coef_req && v_req && ((coef_side ? pull_bank : push_bank) == (v_side ? pull_bank : push_bank))) begin
        vertical_wins++;
        if (coef_grant) begin
          $display("ERROR horizontal granted against a vertical request on the same bank");
          errors++;
        end
      end else if (coef_req && !coef_grant) begin
        $display("ERROR horizontal refused without a conflict");
        errors++;
      end

      if (v_valid !== vertical_pipe[2][7]) begin
        $display("ERROR v_valid out of step");
        errors++;
      end else if (v_valid && v_data !== image[vertical_pipe[2][6]][vertical_pipe[2][5:0]][241:198]) begin
        $display("ERROR v_data phase %0d", vertical_pipe[2][5:0]);
        errors++;
      end
      if (coef_valid !== horizontal_pipe[2][7]) begin
        $display("ERROR coef_valid out of step");
        errors++;
      end else if (coef_valid && coef_data !== image[horizontal_pipe[2][6]][horizontal_pipe[2][5:0]][241:0]) begin
        $display("ERROR coef_data phase %0d", horizontal_pipe[2][5:0]);
        errors++;
      end
    end
  end

  // Writes into the idle bank while the scaler runs
  initial begin
    wr_req = 1'b0;
    wait (rst_n);
    forever begin
      @(posedge clk);
      if (idle_writes && push_bank == pull_bank) begin
        write_word($urandom_range(63, 0), $urandom_range(7, 0), $urandom());
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Cases
  // ---------------------------------------------------------------------------

  function automatic longint fixed(input real value);
    return longint'(value * 16777216.0);
  endfunction

  task automatic start_case(input case_t c, output int bank);
    int luma[];
    int chroma[];
    udc_pixel_t pixel;
    cfg.h_shrink   = c.shrink;
    cfg.crop_width = 12'(c.width_in);
    cfg.pic_width  = 12'(c.width_out);
    cfg.h_init     = 32'(c.init);
    cfg.h_step     = 30'(c.step);
    bank = c.shrink ? push_bank : pull_bank;
    luma = new[c.width_in];
    chroma = new[c.width_in];
    for (int f = 0; f < c.frames; f++) begin
      for (int l = 0; l < c.lines; l++) begin
        for (int x = 0; x < c.width_in; x++) begin
          luma[x] = $urandom_range(1023, 0);
          if (x % 2 == 0) begin
            chroma[x] = (x * 37 + l * 11) % 1024;
          end else begin
            chroma[x] = $urandom_range(1023, 0);
          end
          if ((x + l) % 13 == 0) begin
            luma[x] = 1023;
          end
          pixel.sof  = (l == 0) && (x == 0);
          pixel.sol  = (x == 0);
          pixel.eol  = (x == c.width_in - 1);
          pixel.data = {10'(chroma[x]), 10'(luma[x])};
          stimulus.push_back(pixel);
        end
        if (c.shrink) begin
          model_transposed(c, bank, luma, chroma, l == 0);
        end else begin
          model_direct(c, bank, luma, chroma, l == 0);
        end
      end
    end
  endtask

  task automatic finish_case(input string name, input int bank, input int start_errors, input int start_cycle);
    last_progress = cycle;
    while (expected.size() != 0 || stimulus.size() != 0) begin
      @(posedge clk);
      if (cycle - last_progress > 20000) begin
        $display("ERROR case %s: timeout with %0d pixels outstanding", name, expected.size());
        errors++;
        expected.delete();
        stimulus.delete();
      end
    end
    repeat (20) @(posedge clk);
    $display("case %-28s HTAPS %0d bank %0d: %0d errors, %0d cycles", name, HTAPS, bank,
             errors - start_errors, cycle - start_cycle);
  endtask

  task automatic run_case(input string name, input case_t c);
    int bank;
    int start_errors;
    int start_cycle;
    start_errors = errors;
    start_cycle = cycle;
    start_case(c, bank);
    finish_case(name, bank, start_errors, start_cycle);
  endtask

  // Core reset in mid-line, then a line offered in the first cycle after it
  task automatic reset_case(input string name, input case_t first, input case_t second);
    int bank;
    int start_errors;
    int start_cycle;
    start_errors = errors;
    start_cycle = cycle;
    valid_percent = 100;
    start_case(first, bank);
    repeat (60) @(posedge clk);
    #1;
    rst_n = 1'b0;
    stimulus.delete();
    expected.delete();
    repeat (2) @(posedge clk);
    start_case(second, bank);
    repeat (2) @(posedge clk);
    #1;
    rst_n = 1'b1;
    @(posedge clk);
    if (!(in_valid && in_ready)) begin
      $display("ERROR case %s: first access after reset not taken", name);
      errors++;
    end
    finish_case(name, bank, start_errors, start_cycle);
  endtask

  // Nothing is accepted while the core is in reset, and registered outputs
  // clear at the first clock edge of the reset
  logic reset_seen;

  always @(posedge clk) begin
    reset_seen <= !rst_n;
    if (!rst_n && (in_ready || coef_grant || v_grant)) begin
      $display("ERROR a transfer is accepted during reset");
      errors++;
    end
    if (!rst_n && reset_seen && (out_valid || coef_valid || wr_ack)) begin
      $display("ERROR a registered output stays active in reset");
      errors++;
    end
  end

  // Cycles per line with no stall, measured on the input or the output side
  bit measure_input;
  int measure_first;
  int measure_last;
  int measure_count;

  always @(posedge clk) begin
    if (measure_input ? (in_valid && in_ready) : (out_valid && out_ready)) begin
      if (measure_first < 0) begin
        measure_first <= cycle;
      end
      measure_last  <= cycle;
      measure_count <= measure_count + 1;
    end
  end

  task automatic measure(input string name, input case_t c, input bit at_input, input int vertical);
    valid_percent = 100;
    ready_percent = 100;
    vertical_percent = vertical;
    measure_input = at_input;
    measure_first = -1;
    measure_last = -1;
    measure_count = 0;
    run_case(name, c);
    $display("throughput %-28s %0d %s pixels in %0d cycles", name, measure_count,
             at_input ? "input" : "output", measure_last - measure_first + 1);
  endtask

  case_t cases[$];
  string names[$];

  initial begin
    errors = 0;
    checked = 0;
    cycle = 0;
    vertical_wins = 0;
    idle_writes = 1'b0;
    valid_percent = 70;
    ready_percent = 70;
    vertical_percent = 30;
    push_swap = 1'b0;
    pull_swap = 1'b0;
    cfg = '0;
    for (int b = 0; b < 2; b++) begin
      for (int p = 0; p < 64; p++) begin
        image[b][p] = '0;
      end
    end
    void'($urandom(SEED));
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (5) @(posedge clk);

    // Table into the idle bank, then both sides onto it
    load_bank(0);
    pulse_swap(1'b1, 1'b1);
    if (push_bank != 1'b1 || pull_bank != 1'b1) begin
      $display("ERROR swap did not move both sides to bank 1");
      errors++;
    end
    if (BAD_COEF) begin
      image[1][48][20] = !image[1][48][20];
    end
    idle_writes = 1'b1;

    names.push_back("2:1 up, 24 to 48");
    cases.push_back('{0, 24, 48, fixed(-0.25),  fixed(0.5),  3, 2});
    names.push_back("2:1 down, 48 to 24");
    cases.push_back('{1, 48, 24, fixed(-0.25),  fixed(0.5),  3, 2});
    names.push_back("24 to 40");
    cases.push_back('{0, 24, 40, fixed(-0.2),   fixed(0.6),  3, 2});
    names.push_back("40 to 24");
    cases.push_back('{1, 40, 24, fixed(-0.2),   fixed(0.6),  3, 2});
    names.push_back("unity direct");
    cases.push_back('{0, 32, 32, fixed(0.0),    fixed(1.0),  2, 1});
    names.push_back("unity transposed");
    cases.push_back('{1, 32, 32, fixed(0.0),    fixed(1.0),  2, 1});
    names.push_back("direct, far left start");
    cases.push_back('{0, 16, 40, fixed(-7.3),   fixed(0.4),  2, 1});
    names.push_back("direct, odd width out");
    cases.push_back('{0, 24, 37, fixed(0.1),    fixed(0.63), 2, 1});
    names.push_back("direct, step 2");
    cases.push_back('{0, 40, 20, fixed(0.5),    fixed(2.0),  2, 1});
    names.push_back("transposed, late start");
    cases.push_back('{1, 40, 24, fixed(5.25),   fixed(0.55), 2, 1});
    names.push_back("transposed, early start");
    cases.push_back('{1, 40, 18, fixed(-6.5),   fixed(0.45), 2, 1});
    names.push_back("transposed, 3 to 1");
    cases.push_back('{1, 60, 20, fixed(-0.33),  fixed(0.3333333), 2, 1});

    foreach (cases[n]) begin
      run_case(names[n], cases[n]);
    end

    // Long output stalls with the input always offered
    valid_percent = 100;
    ready_percent = 10;
    run_case("2:1 up, ready 10%", cases[0]);
    run_case("2:1 down, ready 10%", cases[1]);
    valid_percent = 70;
    ready_percent = 70;

    // Split banks: push side on a new table, pull side on the old one
    idle_writes = 1'b0;
    repeat (50) @(posedge clk);
    load_bank(1);
    pulse_swap(1'b1, 1'b0);
    if (push_bank != 1'b0 || pull_bank != 1'b1) begin
      $display("ERROR push swap alone did not split the banks");
      errors++;
    end
    run_case(names[3], cases[3]);
    run_case(names[2], cases[2]);

    // Reset in mid-traffic returns both sides to bank 0
    reset_case("reset mid-line, transposed", cases[1], cases[3]);
    if (push_bank != 1'b0 || pull_bank != 1'b0) begin
      $display("ERROR reset did not return both sides to bank 0");
      errors++;
    end
    reset_case("reset mid-line, direct", cases[0], cases[2]);
    valid_percent = 70;

    // Full rate
    measure("rate, direct 480 to 960", '{0, 480, 960, fixed(-0.25), fixed(0.5), 2, 1}, 1'b0, 0);
    measure("rate, transposed 960 to 480", '{1, 960, 480, fixed(-0.25), fixed(0.5), 2, 1}, 1'b1, 0);
    measure("rate, transposed 960 to 720", '{1, 960, 720, fixed(-0.125), fixed(0.75), 2, 1}, 1'b1, 0);

    // Enlarge while the vertical side fetches from the same bank
    measure("rate, direct 960 to 1280", '{0, 960, 1280, fixed(-0.125), fixed(0.75), 2, 1}, 1'b0, 0);
    measure("rate, 960 to 1280, vertical 2%", '{0, 960, 1280, fixed(-0.125), fixed(0.75), 2, 1}, 1'b0, 2);
    measure("rate, 960 to 1280, vertical 30%", '{0, 960, 1280, fixed(-0.125), fixed(0.75), 2, 1}, 1'b0, 30);

    $display("vertical requests that won the bank: %0d", vertical_wins);
    if (errors == 0 && checked > 0) begin
      $display("PASS %0d pixels checked", checked);
    end else begin
      $display("FAIL %0d errors, %0d pixels checked", errors, checked);
    end
    $finish;
  end

endmodule
