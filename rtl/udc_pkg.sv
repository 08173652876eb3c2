// -----------------------------------------------------------------------------
// udc_pkg.sv : shared types of the converter
// -----------------------------------------------------------------------------

package udc_pkg;

  // Core pixel stream element
  typedef struct packed {
    logic        sof;
    logic        sol;
    logic        eol;
    logic [19:0] data;
  } udc_pixel_t;

  // Settings, as committed over AHB
  typedef struct packed {
    logic        enable;
    logic        interlaced;
    logic        h_shrink;
    logic        v_shrink;
    logic        v_wide;
    logic        picture_off;
    logic        realign;
    logic        swap;
    logic [11:0] in_width;
    logic [11:0] in_height;
    logic [11:0] crop_x;
    logic [11:0] crop_y;
    logic [11:0] crop_width;
    logic [11:0] crop_height;
    logic [11:0] pic_width;
    logic [11:0] pic_height;
    logic [29:0] h_step;
    logic [31:0] h_init;
    logic [29:0] v_step;
    logic [31:0] v_init;
    logic [11:0] out_width;
    logic [11:0] out_height;
    logic [11:0] pic_x;
    logic [11:0] pic_y;
    logic [9:0]  bar_y;
    logic [9:0]  bar_cb;
    logic [9:0]  bar_cr;
    logic [11:0] raster_h_total;
    logic [11:0] raster_h_start;
    logic [11:0] raster_v_total;
    logic [11:0] raster_v_start;
    logic [23:0] align_offset;
    logic [31:0] field_base0;
    logic [31:0] field_base1;
    logic [31:0] field_base2;
    logic [15:0] field_pitch;
    logic [3:0]  axi_cache;
    logic [2:0]  axi_prot;
    logic [3:0]  axi_qos;
    logic [2:0]  motion_shift;
  } udc_cfg_t;

  // Coefficient word layout
  localparam int COEF_BITS     = 11;
  localparam int COEF_LUMA     = 0;
  localparam int COEF_CHROMA_A = 10;
  localparam int COEF_CHROMA_B = 14;
  localparam int COEF_VERTICAL = 18;
  localparam int COEF_WORD     = 242;

  // Line store sizes
  localparam int MAX_STORED_WIDTH = 1920;
  localparam int MAX_PORT_WIDTH   = 3840;

endpackage
