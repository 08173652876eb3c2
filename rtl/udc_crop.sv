// -----------------------------------------------------------------------------
// udc_crop.sv : crop window on the deinterlaced frame
// -----------------------------------------------------------------------------

module udc_crop
  import udc_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  udc_cfg_t   cfg,

  input  logic       in_valid,
  output logic       in_ready,
  input  udc_pixel_t in_pixel,

  output logic       out_valid,
  input  logic       out_ready,
  output udc_pixel_t out_pixel
);

  // ---------------------------------------------------------------------------
  // Frame position
  // ---------------------------------------------------------------------------

  logic       spare_valid;
  logic       standin_due;
  logic       accept;
  logic       held_valid;
  udc_pixel_t held_pixel;
  logic [11:0] x;
  logic [11:0] y;

  assign in_ready = !spare_valid && !standin_due;
  assign accept   = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      x          <= '0;
      y          <= '0;
    end else if (in_ready) begin
      held_valid <= in_valid;
      if (in_valid) begin
        x <= in_pixel.sol ? 12'd0 : x + 12'd1;
        if (in_pixel.sof) begin
          y <= 12'd0;
        end else if (in_pixel.sol) begin
          y <= y + 12'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      held_pixel <= in_pixel;
    end
  end

  // ---------------------------------------------------------------------------
  // Window, latched at each frame start
  // ---------------------------------------------------------------------------

  // The deinterlacer may still deliver the tail of a frame after the push copy
  // has changed for the next one, so the window is taken with the sof pixel.
  logic        window_on;
  logic [11:0] first_x;
  logic [11:0] last_x;
  logic [11:0] first_y;
  logic [11:0] last_y;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_on <= 1'b0;
    end else if (accept && in_pixel.sof) begin
      window_on <= cfg.enable && !cfg.picture_off;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && in_pixel.sof) begin
      first_x <= cfg.crop_x;
      last_x  <= cfg.crop_x + cfg.crop_width - 12'd1;
      first_y <= cfg.crop_y;
      last_y  <= cfg.crop_y + cfg.crop_height - 12'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Pass decision
  // ---------------------------------------------------------------------------

  logic       in_window;
  logic       pass;
  udc_pixel_t cropped;

  assign in_window = (x >= first_x) && (x <= last_x) && (y >= first_y) && (y <= last_y);
  assign pass   = held_valid && window_on && in_window && in_ready;

  always_comb begin
    cropped      = held_pixel;
    cropped.sol  = (x == first_x);
    cropped.sof  = (x == first_x) && (y == first_y);
    cropped.eol  = (x == last_x);
  end

  // ---------------------------------------------------------------------------
  // Frames cut above the window
  // ---------------------------------------------------------------------------

  // A frame that ends before its window origin has passed is still sent as
  // one pixel with sof, sol and eol, so that the vertical scaler starts and
  // cuts it. The pixel goes out ahead of the next frame's sof, which waits
  // one cycle in the held register.
  logic       origin_owed;
  logic       standin;
  udc_pixel_t standin_pixel;

  assign standin = standin_due && !spare_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      origin_owed <= 1'b0;
      standin_due <= 1'b0;
    end else begin
      if (accept && in_pixel.sof) begin
        origin_owed <= cfg.enable && !cfg.picture_off;
        standin_due <= origin_owed && !(pass && cropped.sof);
      end else begin
        if (pass && cropped.sof) begin
          origin_owed <= 1'b0;
        end
        if (standin) begin
          standin_due <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    standin_pixel     = held_pixel;
    standin_pixel.sof = 1'b1;
    standin_pixel.sol = 1'b1;
    standin_pixel.eol = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Output register and skid
  // ---------------------------------------------------------------------------

  udc_pixel_t spare_pixel;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else if (!out_valid || out_ready) begin
      out_valid   <= spare_valid || pass || standin;
      spare_valid <= 1'b0;
    end else if (pass || standin) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!out_valid || out_ready) begin
      if (spare_valid) begin
        out_pixel <= spare_pixel;
      end else if (standin_due) begin
        out_pixel <= standin_pixel;
      end else begin
        out_pixel <= cropped;
      end
    end
    if ((pass || standin) && out_valid && !out_ready) begin
      spare_pixel <= standin_due ? standin_pixel : cropped;
    end
  end

endmodule
