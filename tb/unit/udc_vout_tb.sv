// -----------------------------------------------------------------------------
// udc_vout_tb.sv : raster, frame matching, alignment and reset of vout
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module udc_vout_tb;

  import udc_pkg::*;

  // ---------------------------------------------------------------------------
  // Raster under test
  // ---------------------------------------------------------------------------

  localparam int H_TOTAL    = 40;
  localparam int H_START    = 8;
  localparam int OUT_WIDTH  = 64;
  localparam int V_TOTAL    = 12;
  localparam int V_START    = 2;
  localparam int OUT_HEIGHT = 6;
  localparam int LINE_WORDS = OUT_WIDTH / 4;
  localparam int WORDS      = LINE_WORDS * OUT_HEIGHT;
  localparam int FRAME      = H_TOTAL * V_TOTAL;
  localparam int OFFSET     = 37;

  localparam logic [9:0] BAR_Y  = 10'h040;
  localparam logic [9:0] BAR_CB = 10'h200;
  localparam logic [9:0] BAR_CR = 10'h1F0;
  localparam logic [79:0] BAR_WORD = {BAR_CR, BAR_Y, BAR_CB, BAR_Y, BAR_CR, BAR_Y, BAR_CB, BAR_Y};

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  real vout_period = 6.734;
  real core_period = 0.941176;

  logic clk_vout    = 1'b0;
  logic clk_core    = 1'b0;
  logic vout_rst_n  = 1'b0;
  logic core_rst_n  = 1'b0;

  initial forever #(vout_period / 2.0) clk_vout = !clk_vout;

  initial begin
    #(0.21);
    forever #(core_period / 2.0) clk_core = !clk_core;
  end

  // ---------------------------------------------------------------------------
  // Device and output FIFO
  // ---------------------------------------------------------------------------

  udc_cfg_t    cfg;
  logic        load;
  logic        fifo_wr = 1'b0;
  logic [85:0] fifo_wdata;
  logic        fifo_full;
  logic [85:0] fifo_data;
  logic        fifo_empty;
  logic        fifo_rd;
  logic        frame_toggle = 1'b0;
  logic        frame_field  = 1'b0;
  logic [1:0]  push_gray    = '0;
  logic        frame_take   = 1'b0;
  logic        vin_in_reset = 1'b0;
  logic        core_in_reset;
  logic [79:0] vout_data;
  logic        vout_valid;
  logic        vout_sol;
  logic        vout_sof;
  logic        vout_field;
  logic        underflow_toggle;
  logic        drift_toggle;
  logic        aligned;

  udc_async_fifo #(.WIDTH(86), .DEPTH_LOG2(5)) u_fifo (
    .wr_clk   (clk_core),
    .wr_rst_n (core_rst_n),
    .wr_en    (fifo_wr),
    .wr_data  (fifo_wdata),
    .wr_full  (fifo_full),
    .rd_clk   (clk_vout),
    .rd_rst_n (vout_rst_n),
    .rd_en    (fifo_rd),
    .rd_data  (fifo_data),
    .rd_empty (fifo_empty)
  );

  udc_sync #(.STAGES(2), .RESET_VALUE(1'b1)) u_core_state (
    .clk   (clk_vout),
    .rst_n (vout_rst_n),
    .d     (!core_rst_n),
    .q     (core_in_reset)
  );

  udc_vout u_dut (
    .clk              (clk_vout),
    .rst_n            (vout_rst_n),
    .cfg              (cfg),
    .loaded           (1'b0),
    .requested        (1'b1),
    .load             (load),
    .fifo_data        (fifo_data),
    .fifo_empty       (fifo_empty),
    .fifo_rd          (fifo_rd),
    .frame_toggle     (frame_toggle),
    .frame_field      (frame_field),
    .frame_take       (frame_take),
    .push_gray        (push_gray),
    .vin_in_reset     (vin_in_reset),
    .core_in_reset    (core_in_reset),
    .vout_data        (vout_data),
    .vout_valid       (vout_valid),
    .vout_sol         (vout_sol),
    .vout_sof         (vout_sof),
    .vout_field       (vout_field),
    .underflow_toggle (underflow_toggle),
    .drift_toggle     (drift_toggle),
    .aligned          (aligned)
  );

  initial begin
    cfg                = '0;
    cfg.raster_h_total = 12'(H_TOTAL);
    cfg.raster_h_start = 12'(H_START);
    cfg.raster_v_total = 12'(V_TOTAL);
    cfg.raster_v_start = 12'(V_START);
    cfg.out_width      = 12'(OUT_WIDTH);
    cfg.out_height     = 12'(OUT_HEIGHT);
    cfg.bar_y          = BAR_Y;
    cfg.bar_cb         = BAR_CB;
    cfg.bar_cr         = BAR_CR;
    cfg.align_offset   = 24'(OFFSET * 4);
  end

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 30) begin
      $display("ERROR %0t: %s", $realtime, message);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Core side frame source
  // ---------------------------------------------------------------------------

  // Word (frame, line, word) carries its own position, so any word shown at
  // the wrong raster position is seen at the pins. Frame n is made from input
  // frame start n and starts only after the push side has counted it, as the
  // core's pull side does. Its sof word carries the push count as its tag.
  int   core_frame     = 0;
  int   pause_at       = -1;
  int   pause_words    = 0;
  int   extra_words    = 0;
  int   switch_frame   = -1;
  int   empty_frames   = 0;
  logic core_stopped   = 1'b0;
  int   push_count     = 0;
  int   taken_frame    = -1;
  int   push_queue[$];
  int   tag_queue[$];
  real  wait_ns        = 0.0;
  real  longest_wait   = 0.0;

  function automatic logic [79:0] frame_word(input int frame, input int line, input int word);
    return {16'hD00D, 16'(frame), 12'(line), 12'(word), 24'h5A5A5A};
  endfunction

  realtime put_begun = 0.0;

  task automatic core_put(input logic [85:0] word);
    realtime begun;
    begun      = $realtime;
    put_begun  = begun;
    fifo_wdata = word;
    fifo_wr    = 1'b1;
    do begin
      @(posedge clk_core);
    end while (fifo_full || !core_rst_n);
    #(0.05);
    fifo_wr = 1'b0;
    wait_ns = $realtime - begun;
    if (core_rst_n && wait_ns > longest_wait) begin
      longest_wait = wait_ns;
    end
  endtask

  initial begin
    int tag;
    @(posedge core_rst_n);
    forever begin
      wait (push_queue.size() != 0 || core_stopped);
      if (core_stopped) begin
        wait (core_rst_n);
        core_stopped = 1'b0;
        continue;
      end
      core_frame = push_queue.pop_front();
      tag        = tag_queue.pop_front();
      if (empty_frames != 0) begin
        empty_frames--;
        continue;
      end
      for (int index = 0; index < WORDS + extra_words; index++) begin
        int line;
        int word;
        line = (index / LINE_WORDS) % OUT_HEIGHT;
        word = index % LINE_WORDS;
        if (index == pause_at) begin
          repeat (pause_words * 8) @(posedge clk_core);
          #(0.05);
          pause_at = -1;
        end
        core_put({2'(tag), core_frame == switch_frame && index == 0, 1'(core_frame % 2), index == 0, word == 0,
                  frame_word(core_frame, line, word)});
        if (core_stopped) begin
          break;
        end
      end
      extra_words = 0;
    end
  end

  // Push side: the input frame start reaches the core a few nanoseconds
  // after the vin edge, and a core reset restarts the count at 0.
  task automatic push_frame(input int frame);
    #(20.0);
    if (core_rst_n) begin
      push_count++;
      push_gray = 2'(push_count) ^ (2'(push_count) >> 1);
      push_queue.push_back(frame);
      tag_queue.push_back(push_count % 4);
    end
  endtask

  always @(negedge core_rst_n) begin
    #(1.0);
    push_count = 0;
    push_gray  = '0;
    push_queue.delete();
    tag_queue.delete();
  end

  // ---------------------------------------------------------------------------
  // Input frame starts
  // ---------------------------------------------------------------------------

  int  event_shift = 0;
  logic events_on  = 1'b0;
  int  events      = 0;
  int  skip_events = 0;

  initial begin
    wait (events_on);
    forever begin
      repeat (FRAME) @(posedge clk_vout);
      repeat (event_shift) @(posedge clk_vout);
      event_shift = 0;
      #(1.3);
      if (skip_events != 0) begin
        skip_events--;
      end else begin
        frame_take   = (events + 1 == taken_frame);
        frame_toggle = !frame_toggle;
        events++;
        fork
          push_frame(events);
        join_none
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pin monitor
  // ---------------------------------------------------------------------------

  int   clocks       = 0;
  int   frame_clocks = 0;
  int   lines        = 0;
  int   valid_words  = 0;
  int   bars         = 0;
  int   data_words   = 0;
  int   misplaced    = 0;
  int   shown_frame  = -1;
  int   mixed        = 0;
  int   line_word    = 0;
  int   line_errors  = 0;
  int   frames_seen  = 0;
  int   loads        = 0;
  int   raster_line  = 0;
  int   line_bars    = 0;
  int   last_line_bars;

  // Totals of the last finished frame
  int   last_clocks;
  int   last_lines;
  int   last_valid;
  int   last_bars;
  int   last_data;
  int   last_misplaced;
  int   last_frame;
  int   last_mixed;
  int   last_line_errors;
  localparam int EVENT_LEAD = 12;

  int   raster_event = -1;
  int   frame_event  = -1;
  int   event_history [EVENT_LEAD];
  int   last_event;
  logic last_field;
  logic frame_field_pin;

  logic reset_held = 1'b0;
  int   load_event = -1;
  logic load_at_start;

  always @(posedge clk_vout) begin
    clocks++;
    frame_clocks++;
    // A raster frame belongs to the last input frame that started at least
    // EVENT_LEAD clocks before it, the time that a frame start and its push
    // count take to reach vout.
    for (int index = EVENT_LEAD - 1; index > 0; index--) begin
      event_history[index] = event_history[index - 1];
    end
    event_history[0] = events;
    if (u_dut.frame_start) begin
      frame_event = event_history[EVENT_LEAD-1];
    end
    if (load) begin
      loads++;
      load_event    = events;
      load_at_start = u_dut.frame_start;
    end
    if (!vout_rst_n) begin
      if (reset_held && (vout_data !== '0 || vout_valid !== 1'b0 || vout_sol !== 1'b0 || vout_sof !== 1'b0 || vout_field !== 1'b0)) begin
        fail("pins not 0 while vout is in reset");
      end
      reset_held = 1'b1;
    end else begin
      reset_held = 1'b0;
      if (vout_valid === 1'bx || vout_sof === 1'bx || vout_sol === 1'bx) begin
        fail("unknown control pin");
      end
      if (vout_sof) begin
        last_clocks      = frame_clocks;
        last_lines       = lines;
        last_valid       = valid_words;
        last_bars        = bars;
        last_data        = data_words;
        last_misplaced   = misplaced;
        last_frame       = shown_frame;
        last_mixed       = mixed;
        last_line_errors = line_errors;
        last_field       = frame_field_pin;
        last_line_bars   = line_bars;
        last_event       = raster_event;
        raster_event     = frame_event;
        frames_seen++;
        frame_clocks = 0;
        lines        = 0;
        valid_words  = 0;
        bars         = 0;
        data_words   = 0;
        misplaced    = 0;
        shown_frame  = -1;
        mixed        = 0;
        line_errors  = 0;
        raster_line  = -1;
      end
      if (vout_sol) begin
        if (line_word != 0 && line_word != LINE_WORDS) begin
          line_errors++;
        end
        lines++;
        raster_line++;
        line_word = 0;
        line_bars = 0;
      end
      if (vout_valid) begin
        if (vout_sof) begin
          frame_field_pin = vout_field;
        end
        if (vout_data == BAR_WORD) begin
          bars++;
          line_bars++;
        end else if (vout_data[79:64] == 16'hD00D) begin
          data_words++;
          if (vout_data[35:24] != 12'(line_word) || vout_data[47:36] != 12'(raster_line)) begin
            misplaced++;
          end
          if (shown_frame < 0) begin
            shown_frame = int'(vout_data[63:48]);
          end else if (shown_frame != int'(vout_data[63:48])) begin
            mixed++;
          end
        end else begin
          fail($sformatf("unexpected word %h", vout_data));
        end
        line_word++;
        valid_words++;
        if (line_word > LINE_WORDS) begin
          line_errors++;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Frame checks
  // ---------------------------------------------------------------------------

  task automatic wait_frames(input int count);
    repeat (count) @(posedge vout_sof);
    @(posedge clk_vout);
    #(0.1);
  endtask

  // Raster frame start against the last input frame start
  int event_clock = 0;

  always @(events) begin
    event_clock = clocks;
  end

  function automatic int sof_phase();
    return (clocks - event_clock) % FRAME;
  endfunction

  task automatic expect_clean(input string phase);
    if (last_clocks != FRAME || last_lines != OUT_HEIGHT || last_valid != WORDS || last_line_errors != 0) begin
      fail($sformatf("%s: frame of %0d clocks, %0d lines, %0d words, %0d line errors", phase, last_clocks, last_lines, last_valid, last_line_errors));
    end
    if (last_bars != 0 || last_data != WORDS || last_misplaced != 0 || last_mixed != 0) begin
      fail($sformatf("%s: %0d bar words, %0d data words, %0d misplaced, %0d mixed", phase, last_bars, last_data, last_misplaced, last_mixed));
    end
    if (last_field !== 1'(last_frame % 2)) begin
      fail($sformatf("%s: field %b on frame %0d", phase, last_field, last_frame));
    end
    if (last_frame != last_event) begin
      fail($sformatf("%s: frame %0d shown in the raster frame of input frame %0d", phase, last_frame, last_event));
    end
  endtask

  task automatic expect_raster(input string phase);
    if (last_clocks != FRAME || last_lines != OUT_HEIGHT || last_valid != WORDS || last_line_errors != 0) begin
      fail($sformatf("%s: frame of %0d clocks, %0d lines, %0d words", phase, last_clocks, last_lines, last_valid));
    end
    if (last_misplaced != 0 || last_mixed != 0) begin
      fail($sformatf("%s: %0d misplaced, %0d mixed", phase, last_misplaced, last_mixed));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  int underflow_events = 0;
  int drift_events     = 0;
  int underflow_before;
  int drift_before;

  always @(underflow_toggle) begin
    if (vout_rst_n === 1'b1) begin
      underflow_events++;
    end
  end

  always @(drift_toggle) begin
    if (vout_rst_n === 1'b1) begin
      drift_events++;
    end
  end

  int   previous_frame;
  int   loads_before;
  int   sof_clock;
  int   aligned_phase;
  int   held_phase;

  initial begin
    repeat (5) @(posedge clk_vout);
    vout_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (3) @(posedge clk_vout);

    // alignment: the raster restarts OFFSET clocks after an input frame start
    cfg.enable = 1'b1;
    events_on  = 1'b1;
    wait (aligned);
    sof_clock = clocks;
    @(posedge vout_sof);
    $display("aligned, first sof %0d clocks later", clocks - sof_clock);
    wait_frames(3);
    expect_clean("steady");
    aligned_phase  = sof_phase();
    previous_frame = last_frame;
    wait_frames(1);
    expect_clean("steady");
    if (last_frame != previous_frame + 1) begin
      fail($sformatf("frame %0d follows %0d", last_frame, previous_frame));
    end
    if (underflow_events != 0 || drift_events != 0) begin
      fail("flag event in steady state");
    end

    // short underflow: late words are dropped and the frame recovers in place
    underflow_before = underflow_events;
    pause_words = 110;
    pause_at    = WORDS / 2;
    wait (pause_at == -1);
    wait_frames(1);
    if (last_bars == 0 || last_misplaced != 0 || last_data + last_bars != WORDS || last_line_bars != 0) begin
      fail($sformatf("short underflow: %0d bars, %0d data, %0d misplaced, %0d bars in the last line",
                     last_bars, last_data, last_misplaced, last_line_bars));
    end
    $display("short underflow frame: %0d bar words, %0d data words, last line whole", last_bars, last_data);
    if (underflow_events == underflow_before) begin
      fail("short underflow: no event");
    end
    wait_frames(1);
    expect_clean("after short underflow");

    // long underflow: bars to the end of the frame, the next frame is whole
    underflow_before = underflow_events;
    pause_words = 200;
    pause_at    = WORDS / 2;
    wait (pause_at == -1);
    wait_frames(1);
    if (last_bars == 0 || last_misplaced != 0 || last_data + last_bars != WORDS) begin
      fail($sformatf("long underflow: %0d bars, %0d data, %0d misplaced", last_bars, last_data, last_misplaced));
    end
    $display("long underflow frame: %0d bar words, %0d data words, all in place", last_bars, last_data);
    if (underflow_events == underflow_before) begin
      fail("long underflow: no event");
    end
    wait_frames(1);
    expect_clean("after long underflow");

    // a frame with extra words: the next frame start skips them
    extra_words = 20;
    wait_frames(4);
    expect_clean("after extra words");

    // load point: the switch flag of an earlier set's frame loads nothing,
    // and a set that video in tags at frame n loads at the start of
    // raster frame n
    loads_before = loads;
    switch_frame = events + 1;
    taken_frame  = events + 2;
    wait (load_event == taken_frame || events == taken_frame + 3);
    repeat (30) @(posedge clk_vout);
    wait_frames(2);
    if (loads != loads_before + 1 || load_event != taken_frame || !load_at_start) begin
      fail($sformatf("load point: %0d loads, last in input frame %0d (frame start %b), set taken at frame %0d",
                     loads - loads_before, load_event, load_at_start, taken_frame));
    end
    expect_clean("after load point");

    // first enable just after an input frame start has reached vout: the
    // raster aligns to the next input frame and shows that frame
    cfg.enable = 1'b0;
    wait_frames(2);
    longest_wait = 0.0;
    wait_frames(2);
    if (fifo_wr && $realtime - put_begun > longest_wait) begin
      longest_wait = $realtime - put_begun;
    end
    $display("disabled: the source waited at most %0.1f ns for the output FIFO", longest_wait);
    if (longest_wait > H_TOTAL * vout_period) begin
      fail($sformatf("disabled: the source waited %0.1f ns for the output FIFO", longest_wait));
    end
    @(posedge u_dut.input_start);
    @(posedge clk_vout);
    #(1.0);
    cfg.enable = 1'b1;
    wait (aligned);
    wait_frames(2);
    expect_clean("first aligned frame after enable");
    wait_frames(1);
    expect_clean("after enable");

    // input frames missing: the raster frames without input show bars and
    // the next input frame is shown in its own raster frame
    skip_events = 1;
    wait_frames(4);
    expect_clean("after a missing input frame");

    // input frames that make no output frame
    empty_frames = 2;
    wait_frames(5);
    expect_clean("after input frames without output");

    // drift: a one-clock jitter is tolerated, a shift by a line is not
    drift_before = drift_events;
    event_shift  = 1;
    wait_frames(3);
    if (drift_events != drift_before) begin
      fail("drift event for one clock");
    end
    event_shift = H_TOTAL;
    wait_frames(3);
    if (drift_events == drift_before) begin
      fail("no drift event for a line");
    end
    expect_clean("after drift");

    // core reset alone: bars without underflow, then recovery
    underflow_before = underflow_events;
    @(posedge vout_sol);
    repeat (3) @(posedge clk_core);
    core_rst_n   = 1'b0;
    core_stopped = 1'b1;
    wait_frames(2);
    if (last_bars != WORDS) begin
      fail($sformatf("core reset: %0d bar words of %0d", last_bars, WORDS));
    end
    @(posedge clk_core);
    core_rst_n = 1'b1;
    wait_frames(3);
    expect_clean("after core reset");
    if (underflow_events != underflow_before) begin
      fail("underflow event during core reset");
    end

    // vout reset alone: pins at 0, then realignment, also with the toggle
    // held at 1 through the reset
    repeat (2) begin
      wait (frame_toggle == 1'b1);
      @(posedge vout_sol);
      vout_rst_n = 1'b0;
      repeat (20) @(posedge clk_vout);
      vout_rst_n = 1'b1;
      wait (aligned);
      wait_frames(3);
      expect_clean("after vout reset");
      if (sof_phase() != aligned_phase) begin
        fail($sformatf("after vout reset: frame start %0d clocks after the input frame start, expected %0d",
                       sof_phase(), aligned_phase));
      end
    end

    // vin reset alone, with the raster aligned: the frame start toggle
    // returns to 0 mid-frame, which is no input frame start
    held_phase   = sof_phase();
    drift_before = drift_events;
    wait (frame_toggle == 1'b1);
    repeat (100) @(posedge clk_vout);
    #(1.3);
    vin_in_reset = 1'b1;
    repeat (2) @(posedge clk_vout);
    #(1.3);
    frame_toggle = 1'b0;
    repeat (30) @(posedge clk_vout);
    #(1.3);
    vin_in_reset = 1'b0;
    wait_frames(3);
    expect_clean("after vin reset");
    if (drift_events != drift_before) begin
      fail("drift event from a vin reset");
    end
    if (sof_phase() != held_phase) begin
      fail($sformatf("after vin reset: frame start %0d clocks after the input frame start, expected %0d",
                     sof_phase(), held_phase));
    end

    $display("udc_vout_tb: %0d frames seen, %0d loads, %0d underflow events, %0d drift events",
             frames_seen, loads, underflow_events, drift_events);
    if (errors == 0) begin
      $display("PASS udc_vout_tb");
    end else begin
      $display("FAIL udc_vout_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(2.0e6);
    $display("FAIL udc_vout_tb: time-out");
    $finish;
  end

endmodule
