// -----------------------------------------------------------------------------
// udc_scale_order_tb.sv : unit testbench of the scaler order switch
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module udc_scale_order_tb;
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

  localparam int WIDTH  = 12;
  localparam int LINES  = 4;
  localparam int FRAMES = 10;

  // Horizontal shrink of each frame: order changes in both directions
  logic shrink_of [FRAMES] = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0};

  // Pixel data: [17:10] frame, [9:0] position; [19:18] count passes through hscale
  function automatic logic [19:0] pattern(input int frame, input int index);
    return {2'b00, 8'(frame), 10'(index)};
  endfunction

  // Enlarging frames whose scaled lines end SHORT pixels in, before their
  // input lines end, as the direct form does with a far left start
  localparam int SHORT = 5;

  logic short_of [FRAMES] = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0};

  function automatic bit reaches_picture(input int frame, input int index);
    return !short_of[frame] || (index % WIDTH < SHORT);
  endfunction

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------

  logic       push_h_shrink;
  logic       pull_h_shrink;
  logic       crop_valid;
  logic       crop_ready;
  udc_pixel_t crop_pixel;
  logic       vs_in_valid;
  logic       vs_in_ready;
  udc_pixel_t vs_in_pixel;
  logic       vs_out_valid;
  logic       vs_out_ready;
  udc_pixel_t vs_out_pixel;
  logic       hs_side;
  logic       hs_in_valid;
  logic       hs_in_ready;
  udc_pixel_t hs_in_pixel;
  logic       hs_out_valid;
  logic       hs_out_ready;
  udc_pixel_t hs_out_pixel;
  logic       pic_valid;
  logic       pic_ready;
  udc_pixel_t pic_pixel;

  udc_scale_order u_order (
    .clk             (clk),
    .rst_n           (rst_n),
    .push_h_shrink   (push_h_shrink),
    .pull_h_shrink   (pull_h_shrink),
    .pull_pic_height (12'(LINES)),
    .crop_valid      (crop_valid),
    .crop_ready      (crop_ready),
    .crop_pixel      (crop_pixel),
    .vs_in_valid     (vs_in_valid),
    .vs_in_ready     (vs_in_ready),
    .vs_in_pixel     (vs_in_pixel),
    .vs_out_valid    (vs_out_valid),
    .vs_out_ready    (vs_out_ready),
    .vs_out_pixel    (vs_out_pixel),
    .hs_side         (hs_side),
    .hs_in_valid     (hs_in_valid),
    .hs_in_ready     (hs_in_ready),
    .hs_in_pixel     (hs_in_pixel),
    .hs_out_valid    (hs_out_valid),
    .hs_out_ready    (hs_out_ready),
    .hs_out_pixel    (hs_out_pixel),
    .pic_valid       (pic_valid),
    .pic_ready       (pic_ready),
    .pic_pixel       (pic_pixel)
  );

  // ---------------------------------------------------------------------------
  // Crop source: push_h_shrink set with each frame's first pixel, a gap after
  // each line of frame 4
  // ---------------------------------------------------------------------------

  int source_frame = 0;
  int source_index = 0;
  int line_gap     = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      crop_valid <= 1'b0;
    end else if (!crop_valid || crop_ready) begin
      if (crop_valid) begin
        if (source_index == WIDTH * LINES - 1) begin
          source_index = 0;
          source_frame++;
        end else begin
          source_index++;
        end
      end
      if (crop_valid && crop_pixel.eol && source_frame == 4) begin
        line_gap = 30;
      end else if (line_gap > 0) begin
        line_gap--;
      end
      crop_valid <= (source_frame < FRAMES) && (line_gap == 0) && ($urandom % 3 != 0);
      crop_pixel.data <= pattern(source_frame, source_index);
      crop_pixel.sof  <= (source_index == 0);
      crop_pixel.sol  <= (source_index % WIDTH == 0);
      crop_pixel.eol  <= (source_index % WIDTH == WIDTH - 1);
      if (source_index == 0 && source_frame < FRAMES) begin
        push_h_shrink <= shrink_of[source_frame];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Horizontal scaler stand-in: a short queue that counts the pass. In a
  // short frame the line ends at output SHORT - 1 and the rest of the input
  // line is taken and dropped.
  // ---------------------------------------------------------------------------

  udc_pixel_t hs_queue [$];

  udc_pixel_t passed;
  int         passed_frame;
  int         passed_x;

  always @(posedge clk) begin
    if (hs_out_valid && hs_out_ready) begin
      void'(hs_queue.pop_front());
    end
    if (hs_in_valid && hs_in_ready) begin
      passed             = hs_in_pixel;
      passed.data[19:18] = passed.data[19:18] + 2'd1;
      passed_frame       = hs_in_pixel.data[17:10];
      passed_x           = hs_in_pixel.data[9:0] % WIDTH;
      if (short_of[passed_frame] && passed_x == SHORT - 1) begin
        passed.eol = 1'b1;
      end
      if (reaches_picture(passed_frame, hs_in_pixel.data[9:0])) begin
        hs_queue.push_back(passed);
      end
    end
    hs_in_ready  <= (hs_queue.size() < 6) && ($urandom % 4 != 0);
    hs_out_valid <= (hs_queue.size() > 0) && ($urandom % 3 != 0);
    if (hs_queue.size() > 0) begin
      hs_out_pixel <= hs_queue[0];
    end
  end

  // A pixel enters hscale only while its own side owns it: push frames that
  // shrink, pull frames that enlarge
  always @(posedge clk) begin
    if (hs_in_valid && hs_in_ready && hs_side != !shrink_of[hs_in_pixel.data[17:10]]) begin
      fail($sformatf("hscale took frame %0d on side %0d", hs_in_pixel.data[17:10], hs_side));
    end
  end

  // ---------------------------------------------------------------------------
  // Vertical scaler stand-in: a queue between write and read sides
  // ---------------------------------------------------------------------------

  udc_pixel_t vs_queue [$];
  int         vs_written = 0;
  int         frame_in;
  int         index_in;

  always @(posedge clk) begin
    vs_in_ready <= ($urandom % 4 != 0);
    if (vs_in_valid && vs_in_ready) begin
      frame_in = vs_in_pixel.data[17:10];
      index_in = vs_in_pixel.data[9:0];
      if (frame_in * WIDTH * LINES + index_in != vs_written) begin
        fail($sformatf("vscale write got frame %0d pixel %0d, expected pixel %0d", frame_in, index_in, vs_written));
      end
      if (vs_in_pixel.data[19:18] != (shrink_of[frame_in] ? 2'd1 : 2'd0)) begin
        fail($sformatf("push frame %0d passed hscale %0d times", frame_in, vs_in_pixel.data[19:18]));
      end
      vs_written++;
      vs_queue.push_back(vs_in_pixel);
    end
  end

  // Read side: pull_h_shrink set before each frame's first pixel. Frame 3, which
  // enlarges, is held back until the push side is inside frame 4, which shrinks.
  int pull_frame = 0;
  int pull_index = 0;

  always @(posedge clk) begin
    if (!vs_out_valid || vs_out_ready) begin
      if (vs_out_valid) begin
        void'(vs_queue.pop_front());
        if (pull_index == WIDTH * LINES - 1) begin
          pull_index = 0;
          pull_frame++;
        end else begin
          pull_index++;
        end
      end
      if (vs_queue.size() > 0 && $urandom % 3 != 0 && !(pull_frame == 3 && pull_index == 0 && (source_frame < 4 || (source_frame == 4 && source_index < 20)))) begin
        vs_out_valid <= 1'b1;
        vs_out_pixel <= vs_queue[0];
        if (pull_index == 0) begin
          pull_h_shrink <= shrink_of[pull_frame];
        end
      end else begin
        vs_out_valid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Aspect side check
  // ---------------------------------------------------------------------------

  int pic_count = 0;
  int pic_expected = 0;
  int pic_total;
  int frame_out;
  int index_out;

  initial begin
    pic_total = 0;
    for (int index = 0; index < FRAMES * WIDTH * LINES; index++) begin
      pic_total += reaches_picture(index / (WIDTH * LINES), index % (WIDTH * LINES));
    end
  end

  always @(posedge clk) begin
    pic_ready <= ($urandom % 4 != 0);
    if (pic_valid && pic_ready) begin
      frame_out = pic_pixel.data[17:10];
      index_out = pic_pixel.data[9:0];
      while (pic_expected < FRAMES * WIDTH * LINES
             && !reaches_picture(pic_expected / (WIDTH * LINES), pic_expected % (WIDTH * LINES))) begin
        pic_expected++;
      end
      if (frame_out * WIDTH * LINES + index_out != pic_expected) begin
        fail($sformatf("picture got frame %0d pixel %0d, expected pixel %0d", frame_out, index_out, pic_expected));
      end
      pic_expected++;
      if (pic_pixel.data[19:18] != 2'd1) begin
        fail($sformatf("frame %0d reached the aspect after %0d hscale passes", frame_out, pic_pixel.data[19:18]));
      end
      pic_count++;
    end
  end

  initial begin
    push_h_shrink = shrink_of[0];
    pull_h_shrink = shrink_of[0];
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    for (int cycle = 0; cycle < 100000 && pic_count < pic_total; cycle++) begin
      @(posedge clk);
    end
    repeat (100) @(posedge clk);
    if (pic_count != pic_total) begin
      fail($sformatf("%0d of %0d pixels reached the aspect", pic_count, pic_total));
    end
    if (errors == 0) begin
      $display("udc_scale_order_tb: PASS");
    end else begin
      $display("udc_scale_order_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
