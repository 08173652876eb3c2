// -----------------------------------------------------------------------------
// udc_bars_tb.sv : unit testbench of the crop and aspect stages
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module udc_bars_tb;
  import udc_pkg::*;

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = !clk;

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    if (errors < 20) begin
      $display("%0t ERROR %s", $time, what);
    end
  endtask

  function automatic logic [19:0] pattern(input int x, input int y);
    return 20'((y << 10) | x);
  endfunction

  // ---------------------------------------------------------------------------
  // Crop
  // ---------------------------------------------------------------------------

  udc_cfg_t   crop_cfg;
  logic       crop_in_valid;
  logic       crop_in_ready;
  udc_pixel_t crop_in_pixel;
  logic       crop_out_valid;
  logic       crop_out_ready;
  udc_pixel_t crop_out_pixel;

  udc_crop u_crop (
    .clk       (clk),
    .rst_n     (rst_n),
    .cfg       (crop_cfg),
    .in_valid  (crop_in_valid),
    .in_ready  (crop_in_ready),
    .in_pixel  (crop_in_pixel),
    .out_valid (crop_out_valid),
    .out_ready (crop_out_ready),
    .out_pixel (crop_out_pixel)
  );

  // Source: frames of frame_width x frame_height, random gaps
  int frame_width  = 40;
  int frame_height = 12;
  int frames_to_send = 0;
  int source_x = 0;
  int source_y = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      crop_in_valid <= 1'b0;
    end else if (!crop_in_valid || crop_in_ready) begin
      if (crop_in_valid) begin
        if (source_x == frame_width - 1) begin
          source_x = 0;
          if (source_y == frame_height - 1) begin
            source_y = 0;
            frames_to_send--;
          end else begin
            source_y++;
          end
        end else begin
          source_x++;
        end
      end
      crop_in_valid      <= (frames_to_send > 0) && ($urandom % 4 != 0);
      crop_in_pixel.data <= pattern(source_x, source_y);
      crop_in_pixel.sof  <= (source_x == 0 && source_y == 0);
      crop_in_pixel.sol  <= (source_x == 0);
      crop_in_pixel.eol  <= (source_x == frame_width - 1);
    end
  end

  task automatic send_frame();
    frames_to_send = 1;
    while (frames_to_send != 0) begin
      @(posedge clk);
    end
  endtask

  // Sink: random ready, checks order and flags against the window
  int crop_x0;
  int crop_y0;
  int crop_w;
  int crop_h;
  int crop_expect_x;
  int crop_expect_y;
  int crop_count = 0;

  always @(posedge clk) begin
    crop_out_ready <= ($urandom % 3) != 0;
  end

  always @(posedge clk) begin
    if (rst_n && crop_out_valid && crop_out_ready) begin
      if (crop_out_pixel.data !== pattern(crop_x0 + crop_expect_x, crop_y0 + crop_expect_y)
          || crop_out_pixel.sof !== (crop_expect_x == 0 && crop_expect_y == 0)
          || crop_out_pixel.sol !== (crop_expect_x == 0)
          || crop_out_pixel.eol !== (crop_expect_x == crop_w - 1)) begin
        fail($sformatf("crop pixel (%0d,%0d): got %h flags %b%b%b", crop_expect_x, crop_expect_y,
                       crop_out_pixel.data, crop_out_pixel.sof, crop_out_pixel.sol, crop_out_pixel.eol));
      end
      crop_count++;
      if (crop_expect_x == crop_w - 1) begin
        crop_expect_x = 0;
        crop_expect_y = (crop_expect_y == crop_h - 1) ? 0 : crop_expect_y + 1;
      end else begin
        crop_expect_x++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Aspect
  // ---------------------------------------------------------------------------

  udc_cfg_t   aspect_cfg;
  logic       push_frame = 1'b0;
  logic       pull_load;
  logic       pull_start;
  logic       pic_valid;
  logic       pic_ready;
  udc_pixel_t pic_pixel;
  logic       out_valid;
  logic       out_ready;
  udc_pixel_t out_pixel;

  udc_aspect u_aspect (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg           (aspect_cfg),
    .push_frame    (push_frame),
    .pull_load     (pull_load),
    .pull_start    (pull_start),
    .push_gray     (),
    .pull_tag      (),
    .sof_written   (out_valid && out_ready && out_pixel.sof),
    .pic_valid     (pic_valid),
    .pic_ready     (pic_ready),
    .pic_pixel     (pic_pixel),
    .pic_cut       (1'b0),
    .pic_cut_lines (12'd0),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_pixel     (out_pixel)
  );

  // The pull copy, loaded at pull_load as udc_cfg_sync does
  udc_cfg_t next_cfg;

  always @(posedge clk) begin
    if (pull_load) begin
      aspect_cfg <= next_cfg;
    end
  end

  // Picture source: starts at pull_start, random gaps
  int pic_x_index;
  int pic_y_index;
  int pic_left = 0;
  int pushes   = 0;
  int loads    = 0;
  int starts   = 0;

  always @(posedge clk) begin
    if (pull_load) begin
      loads++;
      if (loads > pushes) begin
        fail("output frame started before its input frame");
      end
    end
    if (push_frame) begin
      pushes++;
    end
    if (pull_start) begin
      starts++;
      if (!aspect_cfg.enable || aspect_cfg.picture_off) begin
        fail("pull started with the picture off");
      end
      pic_left    = aspect_cfg.pic_width * aspect_cfg.pic_height;
      pic_x_index = 0;
      pic_y_index = 0;
    end
    if (pic_valid && pic_ready) begin
      if (pic_x_index == aspect_cfg.pic_width - 1) begin
        pic_x_index = 0;
        pic_y_index++;
      end else begin
        pic_x_index++;
      end
      pic_left--;
    end
    pic_valid          <= (pic_left > 0) && ($urandom % 3 != 0);
    pic_pixel.data     <= 20'h80000 | pattern(pic_x_index, pic_y_index);
    pic_pixel.sof      <= (pic_x_index == 0 && pic_y_index == 0);
    pic_pixel.sol      <= (pic_x_index == 0);
    pic_pixel.eol      <= (pic_x_index == aspect_cfg.pic_width - 1);
    if (pic_valid && pic_ready && pic_left < 0) begin
      fail("picture pixel taken beyond the picture");
    end
  end

  // Hold the source's registered output stable while it is not taken
  // (the source above recomputes it each cycle from its own position).

  // Output check
  int out_x = 0;
  int out_y = 0;
  int frames_out = 0;

  always @(posedge clk) begin
    out_ready <= ($urandom % 4) != 0;
  end

  always @(posedge clk) begin
    logic [19:0] expected;
    logic        picture;
    if (rst_n && out_valid && out_ready) begin
      picture = aspect_cfg.enable && !aspect_cfg.picture_off
             && out_x >= aspect_cfg.pic_x && out_x < aspect_cfg.pic_x + aspect_cfg.pic_width
             && out_y >= aspect_cfg.pic_y && out_y < aspect_cfg.pic_y + aspect_cfg.pic_height;
      if (picture) begin
        expected = 20'h80000 | pattern(out_x - aspect_cfg.pic_x, out_y - aspect_cfg.pic_y);
      end else begin
        expected = {out_x % 2 == 1 ? aspect_cfg.bar_cr : aspect_cfg.bar_cb, aspect_cfg.bar_y};
      end
      if (out_pixel.data !== expected || out_pixel.sof !== (out_x == 0 && out_y == 0)
          || out_pixel.sol !== (out_x == 0) || out_pixel.eol !== (out_x == aspect_cfg.out_width - 1)) begin
        fail($sformatf("aspect pixel (%0d,%0d): got %h expected %h", out_x, out_y, out_pixel.data, expected));
      end
      if (out_x == aspect_cfg.out_width - 1) begin
        out_x = 0;
        if (out_y == aspect_cfg.out_height - 1) begin
          out_y = 0;
          frames_out++;
          if (pic_left != 0) begin
            fail($sformatf("frame ended with %0d picture pixels not taken", pic_left));
          end
        end else begin
          out_y++;
        end
      end else begin
        out_x++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  function automatic udc_cfg_t settings(input int out_w, input int out_h, input int px, input int py,
                                        input int pw, input int ph, input logic on);
    udc_cfg_t value = '0;
    value.enable      = on;
    value.out_width   = 12'(out_w);
    value.out_height  = 12'(out_h);
    value.pic_x       = 12'(px);
    value.pic_y       = 12'(py);
    value.pic_width   = 12'(pw);
    value.pic_height  = 12'(ph);
    value.bar_y       = 10'h040;
    value.bar_cb      = 10'h200;
    value.bar_cr      = 10'h201;
    return value;
  endfunction

  task automatic aspect_frame(input udc_cfg_t value);
    int frames_before = frames_out;
    int cycles        = 0;
    next_cfg = value;
    @(posedge clk);
    push_frame <= 1'b1;
    @(posedge clk);
    push_frame <= 1'b0;
    while (frames_out == frames_before && value.out_width != 0 && cycles < 200000) begin
      @(posedge clk);
      cycles++;
    end
    if (cycles == 200000) begin
      fail("aspect frame did not finish");
    end
    repeat (5) @(posedge clk);
  endtask

  initial begin
    crop_cfg       = '0;
    aspect_cfg     = '0;
    next_cfg       = '0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;

    // Crop: a window inside, then at the origin, then disabled
    crop_cfg        = '0;
    crop_cfg.enable = 1'b1;
    crop_cfg.crop_x = 12'd6;
    crop_cfg.crop_y = 12'd3;
    crop_cfg.crop_width  = 12'd20;
    crop_cfg.crop_height = 12'd5;
    crop_x0 = 6;
    crop_y0 = 3;
    crop_w  = 20;
    crop_h  = 5;
    crop_expect_x = 0;
    crop_expect_y = 0;
    send_frame();
    send_frame();
    repeat (50) @(posedge clk);
    if (crop_count != 2 * 20 * 5) begin
      fail($sformatf("crop passed %0d pixels, expected %0d", crop_count, 2 * 20 * 5));
    end
    crop_cfg.crop_x = 12'd0;
    crop_cfg.crop_y = 12'd0;
    crop_cfg.crop_width  = 12'd40;
    crop_cfg.crop_height = 12'd12;
    crop_x0 = 0;
    crop_y0 = 0;
    crop_w  = 40;
    crop_h  = 12;
    crop_count = 0;
    send_frame();
    repeat (50) @(posedge clk);
    if (crop_count != 40 * 12) begin
      fail($sformatf("full-frame crop passed %0d pixels", crop_count));
    end
    crop_cfg.picture_off = 1'b1;
    crop_count = 0;
    send_frame();
    crop_cfg.picture_off = 1'b0;
    crop_cfg.enable      = 1'b0;
    send_frame();
    repeat (50) @(posedge clk);
    if (crop_count != 0) begin
      fail("crop passed pixels with the picture off");
    end

    // Aspect: pillarbox, letterbox, full, picture off, disabled, empty
    aspect_frame(settings(32, 10, 6, 0, 20, 10, 1'b1));
    aspect_frame(settings(32, 10, 0, 2, 32, 6, 1'b1));
    aspect_frame(settings(32, 10, 0, 0, 32, 10, 1'b1));
    aspect_frame(settings(32, 10, 4, 1, 8, 3, 1'b1));
    begin
      udc_cfg_t value = settings(32, 10, 4, 1, 8, 3, 1'b1);
      value.picture_off = 1'b1;
      aspect_frame(value);
    end
    aspect_frame(settings(32, 10, 4, 1, 8, 3, 1'b0));
    aspect_frame(settings(0, 0, 0, 0, 0, 0, 1'b0));
    aspect_frame(settings(16, 4, 2, 1, 12, 2, 1'b1));
    if (frames_out != 7 || starts != 5) begin
      fail($sformatf("aspect gave %0d frames and %0d pulls, expected 7 and 5", frames_out, starts));
    end

    if (errors == 0) begin
      $display("udc_bars_tb: PASS");
    end else begin
      $display("udc_bars_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("udc_bars_tb: FAIL, time-out");
    $finish;
  end

endmodule
