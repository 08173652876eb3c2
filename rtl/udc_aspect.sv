// -----------------------------------------------------------------------------
// udc_aspect.sv : picture placement and bars in the output frame
// -----------------------------------------------------------------------------

module udc_aspect
  import udc_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  udc_cfg_t   cfg,
  input  logic       push_frame,
  output logic       pull_load,
  output logic       pull_start,
  output logic [1:0] push_gray,
  output logic [1:0] pull_tag,
  input  logic       sof_written,

  input  logic       pic_valid,
  output logic       pic_ready,
  input  udc_pixel_t pic_pixel,
  input  logic       pic_cut,
  input  logic [11:0] pic_cut_lines,

  output logic       out_valid,
  input  logic       out_ready,
  output udc_pixel_t out_pixel
);

  // ---------------------------------------------------------------------------
  // Frame pacing
  // ---------------------------------------------------------------------------

  // An output frame starts only after its input frame has started on the push
  // side. Frames pushed but not yet started here are counted.
  logic [1:0] frames_waiting;
  logic       frame_begin;
  logic       setup;
  logic       running;
  logic       frame_end;
  logic       cut_end;
  logic       sof_pending;

  // A frame of one or two words can end before its sof word has entered the
  // output FIFO, so the next frame waits for that word to keep pull_tag valid.
  assign frame_begin = !pull_load && !setup && !running && !sof_pending && (frames_waiting != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frames_waiting <= '0;
    end else if (push_frame && !frame_begin && frames_waiting != 2'd3) begin
      frames_waiting <= frames_waiting + 2'd1;
    end else if (frame_begin && !push_frame) begin
      frames_waiting <= frames_waiting - 2'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Frame numbers
  // ---------------------------------------------------------------------------

  // Push frames are numbered modulo 4. The Gray copy crosses into vout and
  // changes in the same cycle as the core's taken level. Each output frame is
  // tagged with the number of its input frame, the oldest one waiting.
  logic [1:0] push_count;
  logic [1:0] push_next;

  assign push_next = push_count + 2'(push_frame);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_count <= '0;
      push_gray  <= '0;
      pull_tag   <= '0;
    end else begin
      push_count <= push_next;
      push_gray  <= push_next ^ (push_next >> 1);
      if (frame_begin) begin
        pull_tag <= push_count - frames_waiting + 2'd1;
      end
    end
  end

  // pull_load loads the pull copy at its clock edge, so the new settings are
  // read from the next cycle on, the setup cycle that also starts the pull.
  logic picture_on;
  logic frame_empty;

  assign picture_on  = cfg.enable && !cfg.picture_off;
  assign frame_empty = (cfg.out_width == '0) || (cfg.out_height == '0);
  assign pull_start  = setup && picture_on && !frame_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pull_load <= 1'b0;
      setup     <= 1'b0;
      running   <= 1'b0;
    end else begin
      pull_load <= frame_begin;
      setup     <= pull_load;
      if (setup) begin
        running <= !frame_empty;
      end else if (frame_end || cut_end) begin
        running <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Frame geometry, fixed for the frame
  // ---------------------------------------------------------------------------

  logic        with_picture;
  logic        picture_at_left;
  logic [11:0] last_x;
  logic [11:0] last_y;
  logic [11:0] picture_before_x;
  logic [11:0] picture_last_x;
  logic [11:0] picture_first_y;
  logic [11:0] picture_end_y;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      with_picture <= 1'b0;
    end else if (setup) begin
      with_picture <= picture_on;
    end
  end

  always_ff @(posedge clk) begin
    if (setup) begin
      picture_at_left  <= (cfg.pic_x == '0);
      last_x           <= cfg.out_width - 12'd1;
      last_y           <= cfg.out_height - 12'd1;
      picture_before_x <= cfg.pic_x - 12'd1;
      picture_last_x   <= cfg.pic_x + cfg.pic_width - 12'd1;
      picture_first_y  <= cfg.pic_y;
      picture_end_y    <= cfg.pic_y + cfg.pic_height;
    end
  end

  // ---------------------------------------------------------------------------
  // Raster position
  // ---------------------------------------------------------------------------

  // in_picture is kept for the current position and updated by equality
  // compares one pixel ahead, which keeps magnitude compares off the emit path.
  logic [11:0] x;
  logic [11:0] y;
  logic        row_has_picture;
  logic        next_row_has_picture;
  logic        in_picture;
  logic        emit;
  logic        head_valid;
  logic        spare_valid;
  logic        line_end;
  logic [11:0] next_y;

  assign emit      = running && !spare_valid && (!in_picture || head_valid);
  assign line_end  = (x == last_x);
  assign frame_end = emit && line_end && (y == last_y);
  assign next_y    = y + 12'd1;

  always_comb begin
    next_row_has_picture = row_has_picture;
    if (next_y == picture_end_y) begin
      next_row_has_picture = 1'b0;
    end else if (next_y == picture_first_y) begin
      next_row_has_picture = with_picture;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x               <= '0;
      y               <= '0;
      row_has_picture <= 1'b0;
      in_picture      <= 1'b0;
    end else if (setup) begin
      x               <= '0;
      y               <= '0;
      row_has_picture <= picture_on && (cfg.pic_y == '0);
      in_picture      <= picture_on && (cfg.pic_y == '0) && (cfg.pic_x == '0);
    end else if (emit) begin
      if (line_end) begin
        x               <= '0;
        y               <= next_y;
        row_has_picture <= next_row_has_picture;
        in_picture      <= next_row_has_picture && picture_at_left;
      end else begin
        x <= x + 12'd1;
        if (x == picture_before_x) begin
          in_picture <= row_has_picture;
        end else if (x == picture_last_x) begin
          in_picture <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Frames cut on the push side
  // ---------------------------------------------------------------------------

  // A frame that the vertical scaler ends short has no pixels from picture
  // row pic_cut_lines on, so it ends where it waits for the first of them.
  logic        cut_armed;
  logic [11:0] cut_y;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cut_armed <= 1'b0;
    end else if (setup) begin
      cut_armed <= 1'b0;
    end else if (pic_cut) begin
      cut_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (pic_cut) begin
      cut_y <= picture_first_y + pic_cut_lines;
    end
  end

  assign cut_end = running && cut_armed && in_picture && !head_valid && (y == cut_y);

  // ---------------------------------------------------------------------------
  // Picture input with skid
  // ---------------------------------------------------------------------------

  // Only the data is kept, since the raster position already says where each
  // picture line starts and ends.

  logic       pic_take;
  logic       pic_spare_valid;
  logic       consume;
  logic [19:0] head_data;
  logic [19:0] spare_data;

  assign pic_ready = !pic_spare_valid;
  assign pic_take  = pic_valid && pic_ready;
  assign consume   = emit && in_picture;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid      <= 1'b0;
      pic_spare_valid <= 1'b0;
    end else if (consume) begin
      head_valid      <= pic_spare_valid || pic_take;
      pic_spare_valid <= 1'b0;
    end else if (pic_take) begin
      head_valid      <= 1'b1;
      pic_spare_valid <= head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (consume) begin
      head_data <= pic_spare_valid ? spare_data : pic_pixel.data;
    end else if (pic_take && !head_valid) begin
      head_data <= pic_pixel.data;
    end
    if (pic_take && head_valid && !consume) begin
      spare_data <= pic_pixel.data;
    end
  end

  // ---------------------------------------------------------------------------
  // Output pixel
  // ---------------------------------------------------------------------------

  udc_pixel_t placed;

  always_comb begin
    placed.sof = (x == '0) && (y == '0);
    placed.sol = (x == '0);
    placed.eol = line_end;
    if (in_picture) begin
      placed.data = head_data;
    end else begin
      placed.data = {x[0] ? cfg.bar_cr : cfg.bar_cb, cfg.bar_y};
    end
  end

  udc_pixel_t spare_pixel;

  // sof pixel out, sof word not yet in the output FIFO
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sof_pending <= 1'b0;
    end else if (emit && placed.sof) begin
      sof_pending <= 1'b1;
    end else if (sof_written) begin
      sof_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else if (!out_valid || out_ready) begin
      out_valid   <= spare_valid || emit;
      spare_valid <= 1'b0;
    end else if (emit) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!out_valid || out_ready) begin
      out_pixel <= spare_valid ? spare_pixel : placed;
    end
    if (emit && out_valid && !out_ready) begin
      spare_pixel <= placed;
    end
  end

endmodule
