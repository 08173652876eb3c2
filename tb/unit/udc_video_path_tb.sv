// -----------------------------------------------------------------------------
// udc_video_path_tb.sv : vin, unpack and pack through both FIFOs
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module udc_video_path_tb;

  import udc_pkg::*;

  localparam int IN_WIDTH   = 16;
  localparam int LINE_WORDS = IN_WIDTH / 4;
  localparam int LINES      = 5;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic clk_vin    = 1'b0;
  logic clk_core   = 1'b0;
  logic clk_vout   = 1'b0;
  logic vin_rst_n  = 1'b0;
  logic core_rst_n = 1'b0;
  logic vout_rst_n = 1'b0;

  initial forever #(6.734 / 2.0) clk_vin = !clk_vin;

  initial begin
    #(0.3);
    forever #(0.941176 / 2.0) clk_core = !clk_core;
  end

  initial begin
    #(2.1);
    forever #(6.740 / 2.0) clk_vout = !clk_vout;
  end

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 30) begin
      $display("ERROR %0t: %s", $realtime, message);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Devices
  // ---------------------------------------------------------------------------

  udc_cfg_t    cfg;
  logic [79:0] vin_data  = '0;
  logic        vin_valid = 1'b0;
  logic        vin_sol   = 1'b0;
  logic        vin_sof   = 1'b0;
  logic        vin_field = 1'b0;
  logic        core_in_reset;
  logic        in_fifo_wr;
  logic [84:0] in_fifo_wdata;
  logic        in_fifo_full;
  logic [84:0] in_fifo_data;
  logic        in_fifo_empty;
  logic        in_fifo_rd;
  logic        overflow_toggle;
  logic [15:0] dropped_gray;
  logic        frame_toggle;
  logic        frame_field;

  logic        unpack_valid;
  logic        unpack_ready;
  udc_pixel_t  unpack_pixel;
  logic        unpack_field;
  logic        push_frame;
  logic        pack_ready;
  logic        go = 1'b1;
  logic        in_switch = 1'b0;

  logic [83:0] out_fifo_wdata;
  logic        out_fifo_full;
  logic        out_fifo_wr;
  logic [83:0] out_fifo_data;
  logic        out_fifo_empty;
  logic        out_fifo_rd = 1'b0;

  // The push copy of the settings, loaded as the core loads it: at the
  // frame start that leaves the unpack while a committed set is pending
  udc_cfg_t cfg_next;
  int       commits = 0;
  int       loads   = 0;

  initial begin
    cfg           = '0;
    cfg.enable    = 1'b1;
    cfg.in_width  = 12'(IN_WIDTH);
    cfg.in_height = 12'(LINES);
    cfg_next      = cfg;
  end

  always @(posedge clk_core) begin
    if (push_frame && commits != loads) begin
      cfg   <= cfg_next;
      loads <= loads + 1;
    end
  end

  // One stage more than the FIFO's own crossing, so vin learns of a core
  // reset a cycle after the FIFO starts to refuse words.
  udc_sync #(.STAGES(3), .RESET_VALUE(1'b1)) u_core_state (
    .clk   (clk_vin),
    .rst_n (vin_rst_n),
    .d     (!core_rst_n),
    .q     (core_in_reset)
  );

  logic vin_in_reset;

  udc_sync #(.STAGES(2), .RESET_VALUE(1'b1)) u_vin_state (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (!vin_rst_n),
    .q     (vin_in_reset)
  );

  udc_vin u_vin (
    .clk             (clk_vin),
    .rst_n           (vin_rst_n),
    .vin_data        (vin_data),
    .vin_valid       (vin_valid),
    .vin_sol         (vin_sol),
    .vin_sof         (vin_sof),
    .vin_field       (vin_field),
    .core_in_reset   (core_in_reset),
    .commit_request  (1'b0),
    .commit_cancel   (1'b0),
    .push_interlaced (1'b0),
    .fifo_wr         (in_fifo_wr),
    .fifo_data       (in_fifo_wdata),
    .fifo_full       (in_fifo_full),
    .overflow_toggle (overflow_toggle),
    .dropped_gray    (dropped_gray),
    .frame_toggle    (frame_toggle),
    .frame_field     (frame_field),
    .frame_take      (),
    .declined        ()
  );

  udc_async_fifo #(.WIDTH(85), .DEPTH_LOG2(4)) u_in_fifo (
    .wr_clk   (clk_vin),
    .wr_rst_n (vin_rst_n),
    .wr_en    (in_fifo_wr),
    .wr_data  (in_fifo_wdata),
    .wr_full  (in_fifo_full),
    .rd_clk   (clk_core),
    .rd_rst_n (core_rst_n),
    .rd_en    (in_fifo_rd),
    .rd_data  (in_fifo_data),
    .rd_empty (in_fifo_empty)
  );

  udc_pixel_unpack u_unpack (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .cfg          (cfg),
    .fifo_data    (in_fifo_data),
    .fifo_empty   (in_fifo_empty),
    .fifo_rd      (in_fifo_rd),
    .vin_in_reset (vin_in_reset),
    .out_valid    (unpack_valid),
    .out_ready    (unpack_ready),
    .out_pixel    (unpack_pixel),
    .out_field    (unpack_field),
    .push_frame   (push_frame),
    .push_tag     ()
  );

  // A random gate stalls the stream between the two units.
  assign unpack_ready = pack_ready && go;

  udc_pixel_pack u_pack (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .in_valid  (unpack_valid && go),
    .in_ready  (pack_ready),
    .in_pixel  (unpack_pixel),
    .in_field  (unpack_field),
    .in_switch (in_switch),
    .fifo_data (out_fifo_wdata),
    .fifo_full (out_fifo_full),
    .fifo_wr   (out_fifo_wr)
  );

  udc_async_fifo #(.WIDTH(84), .DEPTH_LOG2(5)) u_out_fifo (
    .wr_clk   (clk_core),
    .wr_rst_n (core_rst_n),
    .wr_en    (out_fifo_wr),
    .wr_data  (out_fifo_wdata),
    .wr_full  (out_fifo_full),
    .rd_clk   (clk_vout),
    .rd_rst_n (vout_rst_n),
    .rd_en    (out_fifo_rd),
    .rd_data  (out_fifo_data),
    .rd_empty (out_fifo_empty)
  );

  // ---------------------------------------------------------------------------
  // Video source
  // ---------------------------------------------------------------------------

  int  source_frame = 0;
  int  gap_odds     = 20;
  int  presented    = 0;
  int  source_words = LINE_WORDS;
  int  source_lines = LINES;
  int  frame_words;
  int  frame_height;
  bit  source_hold  = 1'b0;
  bit  at_boundary  = 1'b0;

  function automatic logic [79:0] source_word(input int frame, input int line, input int word);
    return {16'hB0B0, 16'(frame), 12'(line), 12'(word), 24'h3C3C3C};
  endfunction

  initial begin
    wait (vin_rst_n);
    repeat (10) @(posedge clk_vin);
    forever begin
      at_boundary = 1'b1;
      while (source_hold) begin
        @(posedge clk_vin);
        #(0.5);
        vin_valid = 1'b0;
      end
      at_boundary  = 1'b0;
      frame_words  = source_words;
      frame_height = source_lines;
      for (int index = 0; index < frame_height * frame_words; index++) begin
        @(posedge clk_vin);
        #(0.5);
        vin_valid = 1'b0;
        while (($urandom % 100) < gap_odds) begin
          @(posedge clk_vin);
          #(0.5);
        end
        vin_valid = 1'b1;
        vin_sof   = (index == 0);
        vin_sol   = (index % frame_words == 0);
        vin_field = 1'(source_frame % 2);
        vin_data  = source_word(source_frame, index / frame_words, index % frame_words);
      end
      source_frame++;
    end
  end

  // DROPPED returns to 0 with a vin reset, and so do these counts.
  always @(posedge clk_vin) begin
    if (!vin_rst_n) begin
      presented = 0;
    end else if (vin_valid) begin
      presented++;
    end
  end

  // ---------------------------------------------------------------------------
  // Scoreboard
  // ---------------------------------------------------------------------------

  // Every word accepted by the input FIFO must leave the output FIFO in order,
  // with its flags. After a core reset the check restarts at a sof word.
  logic [82:0] expected [$];
  int          accepted   = 0;
  int          delivered  = 0;
  int          resyncs    = 0;
  int          switches   = 0;
  logic        hunting    = 1'b0;
  logic        after_drop = 1'b0;

  always @(posedge clk_vin) begin
    if (!vin_rst_n) begin
      accepted = 0;
    end
    if (vin_rst_n && in_fifo_wr && !in_fifo_full) begin
      expected.push_back(in_fifo_wdata[82:0]);
      accepted++;
      if (in_fifo_wdata[83]) begin
        resyncs++;
        if (!in_fifo_wdata[81]) begin
          fail("resync word without sof");
        end
      end
    end
  end

  int since_core_reset = 0;

  always @(posedge clk_vout) begin
    logic [82:0] want;
    since_core_reset = core_rst_n ? since_core_reset + 1 : 0;
    if (since_core_reset < 8) begin
      hunting = 1'b1;
    end
    if (vout_rst_n && out_fifo_rd && !out_fifo_empty) begin
      if (out_fifo_data[83]) begin
        switches++;
        if (!out_fifo_data[81]) begin
          fail("cfg_switch on a word without sof");
        end
      end
      if (hunting) begin
        if (out_fifo_data[81]) begin
          while (expected.size() > 0 && expected[0] !== out_fifo_data[82:0]) begin
            void'(expected.pop_front());
          end
          hunting = 1'b0;
        end
      end
      if (!hunting) begin
        if (expected.size() == 0) begin
          fail($sformatf("word %h never accepted", out_fifo_data));
        end else begin
          want = expected.pop_front();
          if (want !== out_fifo_data[82:0]) begin
            fail($sformatf("word %h, expected %h", out_fifo_data[82:0], want));
          end
        end
        delivered++;
      end
    end
    #(0.2);
    out_fifo_rd = vout_rst_n && (($urandom % 100) < 95);
  end

  always @(posedge clk_core) begin
    #(0.1);
    go = ($urandom % 100) < 80;
  end

  // ---------------------------------------------------------------------------
  // Unpack stream check
  // ---------------------------------------------------------------------------

  int   column       = -1;
  int   pushes       = 0;
  int   frame_lines  = -1;
  int   whole_frames = 0;
  logic check_whole  = 1'b0;
  int   check_width  = IN_WIDTH;
  int   check_lines  = LINES;

  // A frame is framed with the set that the push copy holds for it, which
  // is the pending set when its frame start loads it
  always @(posedge clk_core) begin
    if (push_frame) begin
      pushes++;
    end
    if (core_rst_n && unpack_valid && unpack_ready) begin
      if (unpack_pixel.sof) begin
        if (check_whole && frame_lines >= 0) begin
          if (frame_lines != check_lines) begin
            fail($sformatf("frame of %0d lines before a frame start, expected %0d", frame_lines, check_lines));
          end else begin
            whole_frames++;
          end
        end
        frame_lines = 0;
        check_width = (push_frame && commits != loads) ? int'(cfg_next.in_width) : int'(cfg.in_width);
        check_lines = (push_frame && commits != loads) ? int'(cfg_next.in_height) : int'(cfg.in_height);
      end
      if (unpack_pixel.sol && frame_lines >= 0) begin
        frame_lines++;
      end
      if (unpack_pixel.sol) begin
        column = 0;
      end else if (column >= 0) begin
        column++;
      end
      if (unpack_pixel.sof && !unpack_pixel.sol) begin
        fail("sof without sol");
      end
      if (column >= 0 && unpack_pixel.eol != (column == check_width - 1)) begin
        fail($sformatf("eol %b at column %0d of %0d", unpack_pixel.eol, column, check_width));
      end
    end
    if (!core_rst_n) begin
      column      = -1;
      frame_lines = -1;
    end
  end

  // ---------------------------------------------------------------------------
  // Drop count
  // ---------------------------------------------------------------------------

  int overflow_events = 0;

  always @(overflow_toggle) begin
    if (vin_rst_n === 1'b1) begin
      overflow_events++;
    end
  end

  function automatic int gray_value(input logic [15:0] gray);
    logic [15:0] binary;
    binary[15] = gray[15];
    for (int bit_index = 14; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
    end
    return int'(binary);
  endfunction

  task automatic check_drops(input string phase);
    // let the pipeline settle with the source paused
    gap_odds = 100;
    repeat (20) @(posedge clk_vin);
    if (gray_value(dropped_gray) != presented - accepted) begin
      fail($sformatf("%s: DROPPED %0d, expected %0d", phase, gray_value(dropped_gray), presented - accepted));
    end
    $display("%s: %0d words presented, %0d accepted, %0d dropped, %0d delivered, %0d overflow events",
             phase, presented, accepted, gray_value(dropped_gray), delivered, overflow_events);
    gap_odds = 20;
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  int overflow_before;
  int dropped_before;

  // New sizes committed at a frame boundary, with the source paused there
  // until the pipeline has drained, then a few frames of the new size
  task automatic resize(input int words, input int lines, input int frames);
    source_hold = 1'b1;
    wait (at_boundary);
    repeat (100) @(posedge clk_vin);
    @(posedge clk_core);
    #(0.1);
    cfg_next.in_width  = 12'(4 * words);
    cfg_next.in_height = 12'(lines);
    commits++;
    source_words = words;
    source_lines = lines;
    source_hold  = 1'b0;
    repeat (frames * words * lines * 2 + 40) @(posedge clk_vin);
    if (commits != loads) begin
      fail($sformatf("set of %0d x %0d never loaded", 4 * words, lines));
    end
  endtask

  initial begin
    repeat (4) @(posedge clk_vin);
    vin_rst_n  = 1'b1;
    core_rst_n = 1'b1;
    vout_rst_n = 1'b1;

    // steady stream, with a cfg_switch request between frames
    repeat (300) @(posedge clk_vin);
    @(posedge clk_core);
    #(0.1);
    in_switch = 1'b1;
    @(posedge clk_core);
    #(0.1);
    in_switch = 1'b0;
    repeat (300) @(posedge clk_vin);
    check_drops("steady");
    if (overflow_events != 0 || accepted != presented) begin
      fail("steady: words dropped");
    end
    if (switches != 1) begin
      fail($sformatf("steady: %0d cfg_switch words", switches));
    end

    // overflow: the output side stalls, so the input FIFO fills
    overflow_before = overflow_events;
    force out_fifo_rd = 1'b0;
    repeat (400) @(posedge clk_vin);
    release out_fifo_rd;
    repeat (400) @(posedge clk_vin);
    check_drops("overflow");
    if (overflow_events == overflow_before) begin
      fail("overflow: no event");
    end

    // core reset alone, four times: words are dropped without an overflow event
    overflow_before = overflow_events;
    repeat (4) begin
      @(posedge clk_core);
      core_rst_n = 1'b0;
      repeat (60) @(posedge clk_vin);
      @(posedge clk_core);
      core_rst_n = 1'b1;
      repeat (150 + $urandom % 50) @(posedge clk_vin);
    end
    repeat (100) @(posedge clk_vin);
    check_drops("core reset");
    if (overflow_events != overflow_before) begin
      fail("core reset: overflow event");
    end

    // vin reset alone in mid-frame: the cut frame is completed with filler
    // words, and the stream resumes whole at the next frame start
    repeat (300) @(posedge clk_vin);
    check_whole = 1'b1;
    repeat (2) begin
      wait (vin_valid && vin_data[47:36] == 12'd2);
      @(posedge clk_vin);
      #(0.5);
      vin_rst_n = 1'b0;
      hunting   = 1'b1;
      repeat (30) @(posedge clk_vin);
      #(0.5);
      vin_rst_n = 1'b1;
      repeat (300) @(posedge clk_vin);
    end
    check_drops("vin reset");
    if (whole_frames < 4) begin
      fail($sformatf("vin reset: %0d whole frames checked", whole_frames));
    end

    // New sizes, each taking effect at the first frame of its set: one word
    // a line, one line a frame, and back
    dropped_before = presented - accepted;
    resize(1, 3, 4);
    resize(1, 1, 6);
    resize(2, 1, 4);
    resize(3, 2, 4);
    resize(LINE_WORDS, LINES, 3);
    check_drops("resize");
    if (presented - accepted != dropped_before) begin
      fail("resize: words dropped");
    end

    if (delivered < 200 || resyncs < 2 || pushes < 5) begin
      fail($sformatf("%0d words delivered, %0d resync words, %0d frame pushes", delivered, resyncs, pushes));
    end
    if (errors == 0) begin
      $display("PASS udc_video_path_tb");
    end else begin
      $display("FAIL udc_video_path_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
