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
  logic       accept;
  logic       held_valid;
  udc_pixel_t held_pixel;
  logic [11:0] x;
  logic [11:0] y;

  assign in_ready = !spare_valid;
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
  // Output register and skid
  // ---------------------------------------------------------------------------

  udc_pixel_t spare_pixel;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else if (!out_valid || out_ready) begin
      out_valid   <= spare_valid || pass;
      spare_valid <= 1'b0;
    end else if (pass) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!out_valid || out_ready) begin
      out_pixel <= spare_valid ? spare_pixel : cropped;
    end
    if (pass && out_valid && !out_ready) begin
      spare_pixel <= cropped;
    end
  end

endmodule
