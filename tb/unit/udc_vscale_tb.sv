// -----------------------------------------------------------------------------
// udc_vscale_tb.sv : vertical scaler unit testbench
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module udc_vscale_tb;
  import udc_pkg::*;

  parameter int SEED      = 1;
  parameter bit BAD_TAPS  = 1'b0;
  parameter bit FULL_RATE = 1'b0;

  // ---------------------------------------------------------------------------
  // Clock, reset and device under test
  // ---------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n;

  always #0.47 clk = !clk;

  udc_cfg_t    cfg_push;
  udc_cfg_t    cfg_pull;
  logic        in_valid;
  logic        in_ready;
  udc_pixel_t  in_pixel;
  logic        pull_start;
  logic        out_valid;
  logic        out_ready;
  udc_pixel_t  out_pixel;
  logic        out_cut;
  logic [11:0] out_cut_lines;
  logic        tap_req;
  logic        tap_side;
  logic [5:0]  tap_phase;
  logic        tap_grant;
  logic        tap_valid;
  logic [43:0] tap_data;

  udc_vscale u_vscale (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_push      (cfg_push),
    .cfg_pull      (cfg_pull),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_pixel      (in_pixel),
    .pull_start    (pull_start),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_pixel     (out_pixel),
    .out_cut       (out_cut),
    .out_cut_lines (out_cut_lines),
    .tap_req       (tap_req),
    .tap_side      (tap_side),
    .tap_phase     (tap_phase),
    .tap_grant     (tap_grant),
    .tap_valid     (tap_valid),
    .tap_data      (tap_data)
  );

  // ---------------------------------------------------------------------------
  // Cases
  // ---------------------------------------------------------------------------

  typedef struct packed {
    int     width;
    int     in_lines;
    int     out_lines;
    bit     v_shrink;
    bit     v_wide;
    longint init;
    longint step;
    int     flat;
    int     sent_lines;
    bit     late_input;
  } case_t;

  localparam longint ONE = 64'd1 << 24;

  case_t       cases [$];
  string       case_name [$];
  int          source_base [$];
  int          expected_base [$];
  logic [19:0] source_pixels [$];
  logic [19:0] expected_pixels [$];
  int          tap_table [$];
  udc_cfg_t    settings [$];

  function automatic longint fixed(real value);
    return longint'(value * real'(ONE));
  endfunction

  // ---------------------------------------------------------------------------
  // Reference model
  // ---------------------------------------------------------------------------

  function automatic int clip(longint value);
    if (value < 0) begin
      return 0;
    end
    if (value > 1023) begin
      return 1023;
    end
    return int'(value);
  endfunction

  function automatic int clamp(longint value, int high);
    if (value < 0) begin
      return 0;
    end
    if (value > high) begin
      return high;
    end
    return int'(value);
  endfunction

  function automatic real cubic(real distance);
    real x;
    x = (distance < 0.0) ? -distance : distance;
    if (x < 1.0) begin
      return 1.5 * x * x * x - 2.5 * x * x + 1.0;
    end
    if (x < 2.0) begin
      return -0.5 * x * x * x + 2.5 * x * x - 4.0 * x + 2.0;
    end
    return 0.0;
  endfunction

  function automatic real overlap(real fraction, real ratio, int offset);
    real low;
    real high;
    low  = fraction - ratio / 2.0;
    high = fraction + ratio / 2.0;
    if (low < real'(offset) - 0.5) begin
      low = real'(offset) - 0.5;
    end
    if (high > real'(offset) + 0.5) begin
      high = real'(offset) + 0.5;
    end
    return (high > low) ? high - low : 0.0;
  endfunction

  function automatic int quantize(real value);
    return int'($floor(value * 512.0 + 0.5));
  endfunction

  // Interpolating taps summing to 512 when enlarging, box-overlap taps when shrinking
  function automatic void add_taps(bit shrink, real ratio);
    for (int phase = 0; phase < 64; phase++) begin
      real fraction;
      int  value [4];
      int  sum;
      fraction = real'(phase) / 64.0;
      sum      = 0;
      for (int t = 0; t < 4; t++) begin
        if (shrink) begin
          value[t] = quantize(overlap(fraction, ratio, t - 1));
        end else begin
          value[t] = quantize(cubic(real'(t - 1) - fraction));
        end
        sum = sum + value[t];
      end
      if (!shrink) begin
        value[(fraction < 0.5) ? 1 : 2] += 512 - sum;
      end
      for (int t = 0; t < 4; t++) begin
        tap_table.push_back(value[t]);
      end
    end
  endfunction

  function automatic int tap_of(int frame, int phase, int t);
    return tap_table[(frame * 64 + phase) * 4 + t];
  endfunction

  function automatic logic [19:0] source_at(int frame, int x, int y);
    return source_pixels[source_base[frame] + y * cases[frame].width + x];
  endfunction

  function automatic void model_direct(int frame);
    case_t c;
    c = cases[frame];
    for (int j = 0; j < c.out_lines; j++) begin
      longint position;
      longint whole;
      int     phase;
      int     line [4];
      position = c.init + longint'(j) * c.step;
      whole    = position >>> 24;
      phase    = int'((position >> 18) & 63);
      for (int t = 0; t < 4; t++) begin
        line[t] = clamp(whole - 1 + t, c.in_lines - 1);
      end
      for (int x = 0; x < c.width; x++) begin
        longint luma_sum;
        longint chroma_sum;
        luma_sum   = 0;
        chroma_sum = 0;
        for (int t = 0; t < 4; t++) begin
          logic [19:0] sample;
          sample     = source_at(frame, x, line[t]);
          luma_sum   = luma_sum + longint'(tap_of(frame, phase, t)) * longint'(sample[9:0]);
          chroma_sum = chroma_sum + longint'(tap_of(frame, phase, t)) * longint'(sample[19:10]);
        end
        expected_pixels.push_back({10'(clip((chroma_sum + 256) >>> 9)), 10'(clip((luma_sum + 256) >>> 9))});
      end
    end
  endfunction

  function automatic int accumulate(int sum, int tap, int sample);
    int total;
    total = sum + ((tap * sample + 16) >>> 5);
    if (total > 32767) begin
      total = 32767;
    end
    if (total < -32768) begin
      total = -32768;
    end
    return total;
  endfunction

  function automatic void model_transposed(int frame);
    case_t c;
    int    luma_sum [];
    int    chroma_sum [];
    c          = cases[frame];
    luma_sum   = new[c.width * c.out_lines];
    chroma_sum = new[c.width * c.out_lines];
    foreach (luma_sum[n]) begin
      luma_sum[n]   = 0;
      chroma_sum[n] = 0;
    end
    for (int i = 0; i < c.in_lines; i++) begin
      longint position;
      longint whole;
      int     phase;
      position = c.init + longint'(i) * c.step;
      whole    = position >>> 24;
      phase    = int'((position >> 18) & 63);
      for (int t = 0; t < 4; t++) begin
        longint m;
        m = whole - 1 + t;
        if (m >= 0 && m < c.out_lines) begin
          for (int x = 0; x < c.width; x++) begin
            logic [19:0] sample;
            int          n;
            sample        = source_at(frame, x, i);
            n             = int'(m) * c.width + x;
            luma_sum[n]   = accumulate(luma_sum[n], tap_of(frame, phase, t), int'(sample[9:0]));
            chroma_sum[n] = accumulate(chroma_sum[n], tap_of(frame, phase, t), int'(sample[19:10]));
          end
        end
      end
    end
    foreach (luma_sum[n]) begin
      expected_pixels.push_back({10'(clip((chroma_sum[n] + 8) >>> 4)), 10'(clip((luma_sum[n] + 8) >>> 4))});
    end
  endfunction

  function automatic void model_delay(int frame);
    for (int n = 0; n < cases[frame].width * cases[frame].in_lines; n++) begin
      expected_pixels.push_back(source_pixels[source_base[frame] + n]);
    end
  endfunction

  function automatic logic [19:0] expected_at(int frame, int x, int y);
    return expected_pixels[expected_base[frame] + y * cases[frame].width + x];
  endfunction

  function automatic void add_case(string name, int width, int in_lines, int out_lines, bit v_shrink,
                                   bit v_wide, longint init, longint step, int flat);
    case_t c;
    c.width     = width;
    c.in_lines  = in_lines;
    c.out_lines = out_lines;
    c.v_shrink  = v_shrink;
    c.v_wide    = v_wide;
    c.init      = init;
    c.step      = step;
    c.flat       = flat;
    c.sent_lines = in_lines;
    c.late_input = 1'b0;
    cases.push_back(c);
    case_name.push_back(name);
  endfunction

  // Centred positions: direct steps in input lines, transposed steps in output lines
  function automatic void add_scaled(string name, int width, int in_lines, int out_lines, int flat);
    real    ratio;
    longint step;
    longint init;
    if (out_lines >= in_lines) begin
      ratio = real'(in_lines) / real'(out_lines);
      step  = fixed(ratio);
      init  = fixed(ratio / 2.0 - 0.5);
      add_case(name, width, in_lines, out_lines, 1'b0, 1'b0, init, step, flat);
    end else begin
      ratio = real'(out_lines) / real'(in_lines);
      step  = fixed(ratio);
      init  = fixed(ratio / 2.0 - 0.5);
      add_case(name, width, in_lines, out_lines, 1'b1, 1'b0, init, step, flat);
    end
  endfunction

  function automatic udc_cfg_t make_cfg(case_t c);
    udc_cfg_t cfg;
    cfg             = '0;
    cfg.enable      = 1'b1;
    cfg.h_shrink    = c.width % 2 == 1;
    cfg.v_shrink    = c.v_shrink;
    cfg.v_wide      = c.v_wide;
    cfg.crop_width  = 12'(c.width);
    cfg.crop_height = 12'(c.in_lines);
    cfg.pic_width   = 12'(c.width);
    cfg.pic_height  = 12'(c.out_lines);
    cfg.v_step      = 30'(c.step);
    cfg.v_init      = 32'(c.init);
    return cfg;
  endfunction

  int unsigned random_state;
  int          model_errors;

  function automatic int next_random(int limit);
    random_state = random_state * 32'd1103515245 + 32'd12345;
    return int'((random_state >> 8) % limit);
  endfunction

  function automatic void prepare();
    foreach (cases[n]) begin
      source_base.push_back(source_pixels.size());
      expected_base.push_back(expected_pixels.size());
      for (int p = 0; p < cases[n].width * (cases[n].in_lines + 2); p++) begin
        if (cases[n].flat >= 0) begin
          source_pixels.push_back({10'(cases[n].flat), 10'(cases[n].flat)});
        end else begin
          source_pixels.push_back({10'(next_random(1024)), 10'(next_random(1024))});
        end
      end
      add_taps(cases[n].v_shrink, real'(cases[n].out_lines) / real'(cases[n].in_lines));
      settings.push_back(make_cfg(cases[n]));
      if (cases[n].v_wide) begin
        model_delay(n);
      end else if (cases[n].v_shrink) begin
        model_transposed(n);
      end else begin
        model_direct(n);
      end
      // A flat field keeps its level away from the frame edges
      if (cases[n].flat >= 0) begin
        for (int y = 1; y < cases[n].out_lines - 1; y++) begin
          for (int x = 0; x < cases[n].width; x++) begin
            if (expected_at(n, x, y) != {10'(cases[n].flat), 10'(cases[n].flat)}) begin
              $display("ERROR flat field of %0d gives %0d at (%0d, %0d)", cases[n].flat,
                       expected_at(n, x, y) & 20'h3ff, x, y);
              model_errors++;
            end
          end
        end
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Coefficient store
  // ---------------------------------------------------------------------------

  int push_frame;
  int pull_frame;
  int tap_errors;

  logic [5:0] tap_pending_phase [3];
  logic       tap_pending_side [3];
  logic [2:0] tap_pending;

  always @(posedge clk) begin
    if (!rst_n) begin
      tap_grant   <= 1'b0;
      tap_pending <= 3'd0;
      tap_valid   <= 1'b0;
    end else begin
      tap_grant   <= next_random(4) != 0;
      tap_pending <= {tap_pending[1:0], tap_req && tap_grant};
      tap_pending_phase[0] <= tap_phase;
      tap_pending_side[0]  <= tap_side;
      tap_pending_phase[1] <= tap_pending_phase[0];
      tap_pending_side[1]  <= tap_pending_side[0];
      tap_pending_phase[2] <= tap_pending_phase[1];
      tap_pending_side[2]  <= tap_pending_side[1];
      tap_valid <= tap_pending[1];
      if (tap_pending[1]) begin
        int frame;
        frame = tap_pending_side[1] ? pull_frame : push_frame;
        for (int t = 0; t < 4; t++) begin
          int value;
          value = tap_of(frame, int'(tap_pending_phase[1]), t);
          if (BAD_TAPS && t == 1) begin
            value = value + 1;
          end
          tap_data[11 * t +: 11] <= 11'(value);
        end
        if (tap_pending_side[1] != !cases[frame].v_shrink) begin
          $display("ERROR tap request from side %0d in frame %0d", tap_pending_side[1], frame);
          tap_errors++;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Push driver
  // ---------------------------------------------------------------------------

  int pushed_frames;
  bit taken;

  initial begin
    in_valid   = 1'b0;
    in_pixel   = '0;
    cfg_push   = '0;
    push_frame = 0;
    @(posedge rst_n);
    repeat (5) @(posedge clk);
    #0.1;
    for (int f = 0; f < cases.size(); f++) begin
      // A late frame starts after its output frame, so the reader waits on
      // the writer from the first line
      if (cases[f].late_input) begin
        while (pull_frame != f || !pull_started) begin
          @(posedge clk);
        end
        repeat (60) @(posedge clk);
        #0.1;
      end
      push_frame = f;
      cfg_push   = settings[f];
      for (int y = 0; y < cases[f].sent_lines; y++) begin
        for (int x = 0; x < cases[f].width; x++) begin
          while (!FULL_RATE && next_random(8) == 0) begin
            in_valid = 1'b0;
            @(posedge clk);
            #0.1;
          end
          in_valid       = 1'b1;
          in_pixel.data  = source_at(f, x, y);
          in_pixel.sof   = (x == 0) && (y == 0);
          in_pixel.sol   = x == 0;
          in_pixel.eol   = x == cases[f].width - 1;
          // in_ready is a register, so its value between edges decides the next edge
          do begin
            taken = in_ready;
            @(posedge clk);
            #0.1;
          end while (!taken);
        end
      end
      in_valid = 1'b0;
      repeat (next_random(40)) @(posedge clk);
      #0.1;
      pushed_frames = f + 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Pull starts and output check
  // ---------------------------------------------------------------------------

  int received;
  int errors;
  bit pull_started;
  int out_x;
  int out_y;
  int checked_frames;

  initial begin
    pull_start     = 1'b0;
    pull_started   = 1'b0;
    cfg_pull       = '0;
    pull_frame     = 0;
    checked_frames = 0;
    @(posedge rst_n);
    repeat (3) @(posedge clk);
    for (int f = 0; f < cases.size(); f++) begin
      // Half of the starts come while the last line of the previous frame
      // still leaves, after its taps were fetched
      if (f > 0 && next_random(2) == 0) begin
        while (checked_frames < f && !(checked_frames == f - 1 && out_y == cases[f - 1].out_lines - 1 && out_x > 0)) begin
          @(posedge clk);
        end
      end else begin
        while (checked_frames != f) begin
          @(posedge clk);
        end
        repeat (next_random(30)) @(posedge clk);
      end
      #0.1;
      pull_frame   = f;
      pull_started = 1'b1;
      cfg_pull     = settings[f];
      pull_start   = 1'b1;
      @(posedge clk);
      #0.1;
      pull_start = 1'b0;
    end
  end

  // Output back-pressure alternates between light and heavy, so that the
  // writer also catches up with a slow reader inside a line
  int cycle_count;

  always @(posedge clk) begin
    if (!rst_n) begin
      out_ready   <= 1'b0;
      cycle_count <= 0;
    end else begin
      cycle_count <= cycle_count + 1;
      if (FULL_RATE) begin
        out_ready <= 1'b1;
      end else if ((cycle_count / 1500) % 2 == 0) begin
        out_ready <= next_random(4) != 0;
      end else begin
        out_ready <= next_random(10) == 0;
      end
    end
  end

  // A frame cut short by the next start ends after the lines that the
  // scaler reports with out_cut
  int cut_lines;
  int cut_reports;

  task automatic frame_checked();
    $display("frame %0d %s: %0dx%0d to %0dx%0d checked, %0d lines", checked_frames, case_name[checked_frames],
             cases[checked_frames].width, cases[checked_frames].in_lines,
             cases[checked_frames].width, cases[checked_frames].out_lines, out_y);
    out_x     = 0;
    out_y     = 0;
    cut_lines = -1;
    checked_frames++;
  endtask

  initial begin
    errors      = 0;
    received    = 0;
    out_x       = 0;
    out_y       = 0;
    cut_lines   = -1;
    cut_reports = 0;
  end

  always @(posedge clk) begin
    if (rst_n && out_cut) begin
      cut_reports++;
      if (checked_frames >= cases.size() ||
          cases[checked_frames].sent_lines >= cases[checked_frames].in_lines) begin
        $display("ERROR a frame ended short without a cut");
        errors++;
      end else if (out_cut_lines == 12'd0 || out_cut_lines >= 12'(cases[checked_frames].out_lines) ||
                   int'(out_cut_lines) < out_y || (int'(out_cut_lines) == out_y && out_x != 0)) begin
        $display("ERROR %s: cut after %0d lines at (%0d, %0d)", case_name[checked_frames], out_cut_lines,
                 out_x, out_y);
        errors++;
      end else if (int'(out_cut_lines) == out_y) begin
        frame_checked();
      end else begin
        cut_lines = int'(out_cut_lines);
      end
    end
    if (rst_n && out_valid && out_ready) begin
      if (checked_frames >= cases.size()) begin
        $display("ERROR output beyond the last frame: %h", out_pixel);
        errors++;
      end else begin
        logic [19:0] want;
        bit          want_sof;
        bit          want_sol;
        bit          want_eol;
        want     = expected_at(checked_frames, out_x, out_y);
        want_sof = (out_x == 0) && (out_y == 0);
        want_sol = out_x == 0;
        want_eol = out_x == cases[checked_frames].width - 1;
        // A frame cut short by the next start gives undefined pixels in a
        // complete raster
        if (cases[checked_frames].sent_lines < cases[checked_frames].in_lines) begin
          want = out_pixel.data;
        end
        if (out_pixel.data !== want || out_pixel.sof !== want_sof || out_pixel.sol !== want_sol ||
            out_pixel.eol !== want_eol) begin
          if (errors < 20) begin
            $display("ERROR %s (%0d, %0d): got sof%0b sol%0b eol%0b C%0d Y%0d, want sof%0b sol%0b eol%0b C%0d Y%0d",
                     case_name[checked_frames], out_x, out_y, out_pixel.sof, out_pixel.sol, out_pixel.eol,
                     out_pixel.data[19:10], out_pixel.data[9:0], want_sof, want_sol, want_eol,
                     want[19:10], want[9:0]);
          end
          errors++;
        end
        received++;
        if (out_x == cases[checked_frames].width - 1) begin
          out_x = 0;
          out_y++;
          if (out_y == cases[checked_frames].out_lines || out_y == cut_lines) begin
            frame_checked();
          end
        end else begin
          out_x++;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Hazard counters
  // ---------------------------------------------------------------------------

  int input_stalls;
  int input_run;
  int input_run_longest;
  int frame_input_run [64];
  int frame_output_run [64];
  int output_run;
  int output_run_longest;
  int reader_waits;
  int zero_lines;
  int closing_reads;
  int closing_meets;
  int queued_starts;

  initial begin
    input_stalls       = 0;
    input_run          = 0;
    input_run_longest  = 0;
    foreach (frame_input_run[n]) begin
      frame_input_run[n]  = 0;
      frame_output_run[n] = 0;
    end
    output_run         = 0;
    output_run_longest = 0;
    reader_waits  = 0;
    zero_lines    = 0;
    closing_reads = 0;
    closing_meets = 0;
    queued_starts = 0;
  end

  // Back-pressure from the line store, a reader trailing the writer, output
  // lines that no input reached, and a start while the last frame still leaves
  always @(posedge clk) begin
    if (rst_n) begin
      if (in_valid && !in_ready) begin
        input_stalls++;
      end
      input_run  <= (in_valid && in_ready) ? input_run + 1 : 0;
      output_run <= (out_valid && out_ready) ? output_run + 1 : 0;
      if (input_run > input_run_longest) begin
        input_run_longest <= input_run;
      end
      if (output_run > output_run_longest) begin
        output_run_longest <= output_run;
      end
      if (input_run > frame_input_run[push_frame]) begin
        frame_input_run[push_frame] <= input_run;
      end
      if (checked_frames < 64 && output_run > frame_output_run[checked_frames]) begin
        frame_output_run[checked_frames] <= output_run;
      end
      if ((u_vscale.direct_read_column < u_vscale.pull_width) && !u_vscale.direct_available &&
          (u_vscale.pull_state == u_vscale.PULL_DIRECT_RUN)) begin
        reader_waits++;
      end
      // Reads of a shrunk line before its last input line has ended, and the
      // cycles in which such a read waits for the prefetch on the same bank
      if (u_vscale.single_read_go && u_vscale.closing && (u_vscale.single_seq == u_vscale.finished_seq)) begin
        closing_reads++;
      end
      if (u_vscale.single_read_want && u_vscale.prefetch_go && u_vscale.old_mask[u_vscale.single_bank]) begin
        closing_meets++;
      end
      if ((u_vscale.pull_state == u_vscale.PULL_SINGLE_RUN) && u_vscale.single_zero &&
          (u_vscale.single_column == 12'd0) && u_vscale.single_issue) begin
        zero_lines++;
      end
      if (pull_start && (u_vscale.pull_state != u_vscale.PULL_IDLE)) begin
        queued_starts++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // State copies
  // ---------------------------------------------------------------------------

  int copy_errors;

  initial begin
    copy_errors = 0;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (u_vscale.push_running != (u_vscale.push_state == u_vscale.PUSH_RUN) ||
          u_vscale.push_padding != (u_vscale.push_state == u_vscale.PUSH_PAD) ||
          u_vscale.push_loading != (u_vscale.push_state == u_vscale.PUSH_LOAD) ||
          u_vscale.push_shrink != (u_vscale.push_mode == u_vscale.MODE_SHRINK) ||
          u_vscale.direct_running != (u_vscale.pull_state == u_vscale.PULL_DIRECT_RUN) ||
          u_vscale.single_running != (u_vscale.pull_state == u_vscale.PULL_SINGLE_RUN) ||
          u_vscale.pull_shrink != (u_vscale.pull_mode == u_vscale.MODE_SHRINK) ||
          (u_vscale.single_read_go && u_vscale.prefetch_go && u_vscale.old_mask[u_vscale.single_bank]) ||
          (u_vscale.single_read_go && u_vscale.write_now[u_vscale.single_bank]) ||
          (u_vscale.single_read_go && u_vscale.pull_shrink && u_vscale.closing &&
           (u_vscale.single_seq == u_vscale.finished_seq) &&
           (u_vscale.single_read_word >= u_vscale.sum_word))) begin
        if (copy_errors < 5) begin
          $display("ERROR state copy differs from the state, a bank read meets another access, or a read passes the writer, at %0t", $time);
        end
        copy_errors++;
      end
      for (int slice = 0; slice < 4; slice++) begin
        if (u_vscale.single_mask[slice] !== 5'(5'd1 << u_vscale.single_bank)) begin
          if (copy_errors < 5) begin
            $display("ERROR bank mask %0d is %b for single_bank %0d, at %0t", slice, u_vscale.single_mask[slice],
                     u_vscale.single_bank, $time);
          end
          copy_errors++;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    if ($test$plusargs("trace")) begin
      $dumpfile("udc_vscale_tb.vcd");
      $dumpvars(0, udc_vscale_tb);
    end
    random_state = 32'(SEED);
    model_errors = 0;
    tap_errors   = 0;
    add_scaled("enlarge 2:3", 24, 12, 18, -1);
    add_scaled("shrink 3:2", 24, 18, 12, -1);
    add_case("flat 515 shrink 2:1", 24, 18, 9, 1'b1, 1'b0, 0, fixed(0.5), 515);
    add_scaled("shrink 3:2 odd words", 20, 12, 8, -1);
    add_scaled("enlarge 2:3 odd words", 20, 8, 12, -1);
    add_case("direct 2:1 down", 16, 12, 6, 1'b0, 1'b0, fixed(0.5), fixed(2.0), -1);
    add_case("direct bottom clamp", 36, 6, 9, 1'b0, 1'b0, fixed(1.5), fixed(0.5), -1);
    add_case("shrink late start", 24, 12, 10, 1'b1, 1'b0, fixed(3.25), fixed(0.5), -1);
    add_case("shrink early end", 28, 12, 10, 1'b1, 1'b0, fixed(-0.25), fixed(0.5), -1);
    add_scaled("enlarge wide line", 200, 6, 11, -1);
    cases[cases.size() - 1].late_input = 1'b1;
    add_scaled("shrink wide line", 200, 11, 6, -1);
    add_case("one-line delay", 1944, 3, 3, 1'b0, 1'b1, 0, fixed(1.0), -1);
    cases[cases.size() - 1].late_input = 1'b1;
    add_case("one-line delay full width", 3840, 3, 3, 1'b0, 1'b1, 0, fixed(1.0), -1);
    add_scaled("enlarge cut short", 24, 12, 18, -1);
    cases[cases.size() - 1].sent_lines = 5;
    add_scaled("enlarge again", 24, 12, 18, -1);
    add_scaled("enlarge odd width", 25, 8, 12, -1);
    add_scaled("shrink odd width", 25, 12, 8, -1);
    add_scaled("shrink cut short", 24, 18, 12, -1);
    cases[cases.size() - 1].sent_lines = 7;
    add_scaled("shrink with extra lines", 24, 18, 12, -1);
    cases[cases.size() - 1].sent_lines = 20;
    add_scaled("shrink again", 20, 12, 8, -1);
    prepare();

    rst_n = 1'b0;
    repeat (10) @(posedge clk);
    #0.1;
    rst_n = 1'b1;

    fork
      begin
        while (checked_frames < cases.size()) begin
          @(posedge clk);
        end
        repeat (50) @(posedge clk);
      end
      begin
        repeat (400000) @(posedge clk);
        $display("ERROR time-out after %0d frames, %0d pixels", checked_frames, received);
        errors++;
      end
    join_any

    $display("events: %0d input stalls, %0d reader waits on the writer, %0d zero lines, %0d queued starts",
             input_stalls, reader_waits, zero_lines, queued_starts);
    $display("events: %0d reads behind the last input line of a shrunk line, %0d cycles of a read waiting for the prefetch",
             closing_reads, closing_meets);
    $display("longest runs of one pixel per clock: %0d in, %0d out", input_run_longest, output_run_longest);
    foreach (cases[n]) begin
      int full_line;
      full_line = cases[n].v_wide ? 1920 : cases[n].width;
      $display("  %-26s width %4d: longest run %4d in, %4d out", case_name[n], cases[n].width,
               frame_input_run[n], frame_output_run[n]);
      // Without gaps at the ports, a whole line (or half of a wide line)
      // passes at one pixel per clock on both sides
      if (FULL_RATE && cases[n].sent_lines == cases[n].in_lines &&
          (frame_input_run[n] < full_line || frame_output_run[n] < full_line)) begin
        $display("ERROR %s: a line did not pass at one pixel per clock", case_name[n]);
        errors++;
      end
    end
    // Both frames cut short by the next start end short
    if (cut_reports != 2) begin
      $display("ERROR %0d frames ended short, expected 2", cut_reports);
      errors++;
    end
    if (input_stalls == 0 || reader_waits == 0 || zero_lines == 0 || queued_starts == 0 ||
        closing_reads == 0 || closing_meets == 0) begin
      $display("ERROR a hazard of the line store was not reached");
      errors++;
    end
    if (errors == 0 && tap_errors == 0 && copy_errors == 0 && model_errors == 0) begin
      $display("PASS udc_vscale_tb: %0d frames, %0d pixels", checked_frames, received);
      $finish;
    end else begin
      $display("FAIL udc_vscale_tb: %0d errors, %0d tap errors, %0d state copy errors", errors, tap_errors,
               copy_errors);
      $fatal(1, "udc_vscale_tb failed");
    end
  end

endmodule
