// -----------------------------------------------------------------------------
// udc_tb.sv : self-checking top-level testbench of the converter
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module udc_tb;

  import udc_model::*;
  import udc_tb_pkg::*;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  localparam real MEM_PERIOD    = 1.25;
  localparam real VIN_PERIOD    = 6.734;
  localparam real VOUT_PERIOD   = 6.734;
  localparam real VOUT_GENLOCK  = 6.741;
  localparam real FABRIC_PERIOD = 5.0;
  localparam real TEST_PERIOD   = 10.0;
  localparam real VOUT_PHASE    = 1.9;
  localparam real MEM_PHASE     = 0.3;

  real  core_period;
  logic clk_core;
  logic clk_mem;
  logic clk_vin;
  logic clk_vout;
  logic clk_fabric;
  logic clk_test;

  function automatic real high_time(real period);
    return $floor(period * 500.0 + 0.5) / 1000.0;
  endfunction

  function automatic real low_time(real period);
    return $floor(period * 1000.0 + 0.5) / 1000.0 - high_time(period);
  endfunction

  initial begin
    clk_core = 0;
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 0.941176;
    end
    forever begin
      #(low_time(core_period));
      clk_core = 1;
      #(high_time(core_period));
      clk_core = 0;
    end
  end

  initial begin
    clk_mem = 0;
    #(MEM_PHASE);
    forever begin
      clk_mem = 1;
      #(high_time(MEM_PERIOD));
      clk_mem = 0;
      #(low_time(MEM_PERIOD));
    end
  end

  initial begin
    clk_vin = 0;
    forever begin
      #(low_time(VIN_PERIOD));
      clk_vin = 1;
      #(high_time(VIN_PERIOD));
      clk_vin = 0;
    end
  end

  // A phase may slow clk_vout to 148.35 MHz and stretch one low phase to
  // move its edges against clk_vin.
  real     vout_period  = VOUT_PERIOD;
  realtime vout_rise_at = 0.0;
  realtime vout_rose    = 0.0;

  initial begin
    clk_vout = 0;
    #(VOUT_PHASE);
    forever begin
      clk_vout  = 1;
      vout_rose = $realtime;
      #(high_time(vout_period));
      clk_vout = 0;
      if (vout_rise_at > $realtime + low_time(vout_period)) begin
        #(vout_rise_at - $realtime);
      end else begin
        #(low_time(vout_period));
      end
    end
  end

  initial begin
    clk_fabric = 0;
    forever begin
      #(low_time(FABRIC_PERIOD));
      clk_fabric = 1;
      #(high_time(FABRIC_PERIOD));
      clk_fabric = 0;
    end
  end

  initial begin
    clk_test = 0;
    forever begin
      #(low_time(TEST_PERIOD));
      clk_test = 1;
      #(high_time(TEST_PERIOD));
      clk_test = 0;
    end
  end

  // ---------------------------------------------------------------------------
  // Design under test and bench units
  // ---------------------------------------------------------------------------

  logic          rst_core_n;
  logic          rst_mem_n;
  logic          rst_vin_n;
  logic          rst_vout_n;
  logic          rst_fabric_n;
  logic          test_mode;
  logic          scan_enable;
  logic [15:0]   scan_in;
  logic [15:0]   scan_out;

  logic [79:0]   vin_data;
  logic          vin_valid;
  logic          vin_sol;
  logic          vin_sof;
  logic          vin_field;
  logic          sof_next;
  logic [79:0]   vout_data;
  logic          vout_valid;
  logic          vout_sol;
  logic          vout_sof;
  logic          vout_field;

  logic [3:0]    axi_awid;
  logic [39:0]   axi_awaddr;
  logic [7:0]    axi_awlen;
  logic [2:0]    axi_awsize;
  logic [1:0]    axi_awburst;
  logic          axi_awlock;
  logic [3:0]    axi_awcache;
  logic [2:0]    axi_awprot;
  logic [3:0]    axi_awqos;
  logic          axi_awvalid;
  logic          axi_awready;
  logic [127:0]  axi_wdata;
  logic [15:0]   axi_wstrb;
  logic          axi_wlast;
  logic          axi_wvalid;
  logic          axi_wready;
  logic [3:0]    axi_bid;
  logic [1:0]    axi_bresp;
  logic          axi_bvalid;
  logic          axi_bready;
  logic [3:0]    axi_arid;
  logic [39:0]   axi_araddr;
  logic [7:0]    axi_arlen;
  logic [2:0]    axi_arsize;
  logic [1:0]    axi_arburst;
  logic          axi_arlock;
  logic [3:0]    axi_arcache;
  logic [2:0]    axi_arprot;
  logic [3:0]    axi_arqos;
  logic          axi_arvalid;
  logic          axi_arready;
  logic [3:0]    axi_rid;
  logic [127:0]  axi_rdata;
  logic [1:0]    axi_rresp;
  logic          axi_rlast;
  logic          axi_rvalid;
  logic          axi_rready;

  logic          ahb_hsel;
  logic [31:0]   ahb_haddr;
  logic [1:0]    ahb_htrans;
  logic          ahb_hwrite;
  logic [2:0]    ahb_hsize;
  logic [2:0]    ahb_hburst;
  logic [3:0]    ahb_hprot;
  logic          ahb_hmastlock;
  logic [31:0]   ahb_hwdata;
  logic          ahb_hready;
  logic [31:0]   ahb_hrdata;
  logic          ahb_hreadyout;
  logic          ahb_hresp;

  udc_top dut (
    .clk_core      (clk_core),
    .clk_mem       (clk_mem),
    .clk_vin       (clk_vin),
    .clk_vout      (clk_vout),
    .clk_fabric    (clk_fabric),
    .clk_test      (clk_test),
    .rst_core_n    (rst_core_n),
    .rst_mem_n     (rst_mem_n),
    .rst_vin_n     (rst_vin_n),
    .rst_vout_n    (rst_vout_n),
    .rst_fabric_n  (rst_fabric_n),
    .test_mode     (test_mode),
    .scan_enable   (scan_enable),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .vin_data      (vin_data),
    .vin_valid     (vin_valid),
    .vin_sol       (vin_sol),
    .vin_sof       (vin_sof),
    .vin_field     (vin_field),
    .vout_data     (vout_data),
    .vout_valid    (vout_valid),
    .vout_sol      (vout_sol),
    .vout_sof      (vout_sof),
    .vout_field    (vout_field),
    .axi_awid      (axi_awid),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (axi_awlen),
    .axi_awsize    (axi_awsize),
    .axi_awburst   (axi_awburst),
    .axi_awlock    (axi_awlock),
    .axi_awcache   (axi_awcache),
    .axi_awprot    (axi_awprot),
    .axi_awqos     (axi_awqos),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_bid       (axi_bid),
    .axi_bresp     (axi_bresp),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_arid      (axi_arid),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_arlock    (axi_arlock),
    .axi_arcache   (axi_arcache),
    .axi_arprot    (axi_arprot),
    .axi_arqos     (axi_arqos),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_rid       (axi_rid),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp)
  );

  udc_tb_ahb_master ahb (
    .clk       (clk_fabric),
    .rst_n     (rst_fabric_n),
    .test_mode (test_mode),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hmastlock (ahb_hmastlock),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hrdata    (ahb_hrdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp)
  );

  udc_tb_axi_memory axi (
    .clk       (clk_mem),
    .rst_n     (rst_mem_n),
    .test_mode (test_mode),
    .awid      (axi_awid),
    .awaddr    (axi_awaddr),
    .awlen     (axi_awlen),
    .awsize    (axi_awsize),
    .awburst   (axi_awburst),
    .awlock    (axi_awlock),
    .awcache   (axi_awcache),
    .awprot    (axi_awprot),
    .awqos     (axi_awqos),
    .awvalid   (axi_awvalid),
    .awready   (axi_awready),
    .wdata     (axi_wdata),
    .wstrb     (axi_wstrb),
    .wlast     (axi_wlast),
    .wvalid    (axi_wvalid),
    .wready    (axi_wready),
    .bid       (axi_bid),
    .bresp     (axi_bresp),
    .bvalid    (axi_bvalid),
    .bready    (axi_bready),
    .arid      (axi_arid),
    .araddr    (axi_araddr),
    .arlen     (axi_arlen),
    .arsize    (axi_arsize),
    .arburst   (axi_arburst),
    .arlock    (axi_arlock),
    .arcache   (axi_arcache),
    .arprot    (axi_arprot),
    .arqos     (axi_arqos),
    .arvalid   (axi_arvalid),
    .arready   (axi_arready),
    .rid       (axi_rid),
    .rdata     (axi_rdata),
    .rresp     (axi_rresp),
    .rlast     (axi_rlast),
    .rvalid    (axi_rvalid),
    .rready    (axi_rready)
  );

  udc_tb_video_source source (
    .clk       (clk_vin),
    .vin_data  (vin_data),
    .vin_valid (vin_valid),
    .vin_sol   (vin_sol),
    .vin_sof   (vin_sof),
    .vin_field (vin_field),
    .sof_next  (sof_next)
  );

  udc_tb_video_sink sink (
    .clk        (clk_vout),
    .rst_n      (rst_vout_n),
    .test_mode  (test_mode),
    .vout_data  (vout_data),
    .vout_valid (vout_valid),
    .vout_sol   (vout_sol),
    .vout_sof   (vout_sof),
    .vout_field (vout_field)
  );

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [31:0] REG_ID          = 32'h000;
  localparam logic [31:0] REG_CTRL        = 32'h004;
  localparam logic [31:0] REG_COMMIT      = 32'h008;
  localparam logic [31:0] REG_STATUS      = 32'h00C;
  localparam logic [31:0] REG_FLAGS       = 32'h010;
  localparam logic [31:0] REG_DROPPED     = 32'h014;
  localparam logic [31:0] REG_IN_SIZE     = 32'h020;
  localparam logic [31:0] REG_CROP_POS    = 32'h024;
  localparam logic [31:0] REG_CROP_SIZE   = 32'h028;
  localparam logic [31:0] REG_PIC_SIZE    = 32'h02C;
  localparam logic [31:0] REG_H_STEP      = 32'h030;
  localparam logic [31:0] REG_H_INIT      = 32'h034;
  localparam logic [31:0] REG_V_STEP      = 32'h038;
  localparam logic [31:0] REG_V_INIT      = 32'h03C;
  localparam logic [31:0] REG_OUT_SIZE    = 32'h040;
  localparam logic [31:0] REG_PIC_POS     = 32'h044;
  localparam logic [31:0] REG_BAR_COLOUR  = 32'h048;
  localparam logic [31:0] REG_RASTER_H    = 32'h04C;
  localparam logic [31:0] REG_RASTER_V    = 32'h050;
  localparam logic [31:0] REG_ALIGN       = 32'h054;
  localparam logic [31:0] REG_FIELD_BASE0 = 32'h060;
  localparam logic [31:0] REG_FIELD_PITCH = 32'h06C;
  localparam logic [31:0] REG_AXI_ATTR    = 32'h070;
  localparam logic [31:0] REG_MOTION      = 32'h074;
  localparam logic [31:0] REG_COEF        = 32'h800;

  localparam logic [31:0] ID_VALUE        = 32'h5544_4301;

  localparam int INPUT_FIFO_WORDS = 32;

  localparam int FLAG_OVERFLOW  = 0;
  localparam int FLAG_UNDERFLOW = 1;
  localparam int FLAG_DRIFT     = 2;
  localparam int FLAG_ILLEGAL   = 3;
  localparam int FLAG_ERROR     = 4;

  // ---------------------------------------------------------------------------
  // Run state
  // ---------------------------------------------------------------------------

  typedef struct {
    string   domain;
    realtime begin_time;
    realtime end_time;
  } window_t;

  string           test_name;
  string           verdict;
  int              seed;
  int              htaps;
  int              errors;
  realtime         watchdog_ns;

  udc_input_format format;
  udc_picture_kind picture_kind;
  udc_picture_kind kind_of         [int];
  int              late_line_of    [int];
  int              late_clocks_of  [int];
  int              extra_lines_of  [int];
  bit              unchecked_of    [int];
  bit              underflow_of    [int];
  int              frames_queued;
  bit              feeding;

  udc_sent_frame   inputs          [$];
  udc_settings     commit_cfg      [$];
  realtime         commit_time     [$];
  bit              commit_swap     [$];
  string           commit_watch    [int];
  int              last_chosen;
  int              power_on_commit;
  int              commits_applied;
  udc_coefs        banks           [2];
  int              active_bank;
  udc_coefs        alternative;
  int              alternative_index;
  string           alternative_note;
  udc_frame        mirror          [3];
  int              mirror_owner    [3];
  bit              resync_history;
  bit              restart_fields;
  realtime         restart_after;
  bit              deint_running;
  int              next_field;
  window_t         windows         [$];

  int              outputs_seen;
  int              outputs_mapped;
  int              frames_checked;
  int              frames_failed;
  int              bar_frames_checked;
  int              dram_fields_checked;
  longint          matched_pixels;
  longint          checked_words;
  int              underflow_words;
  int              first_mapped_input;
  udc_output_frame last_output;
  udc_settings     last_output_cfg;
  int              last_output_input;
  int              min_checked;
  bit              print_figure;
  logic [4:0]      flags_expected;
  bit              clock_check;
  int              cuts_seen       [$];
  realtime         open_begin      [$];
  realtime         open_end        [$];
  int              unaligned_checked;
  realtime         sof_sampled;
  bit              place_watch;
  udc_settings     place_sets      [$];
  real             place_distance  [2];
  bit              place_known     [2];
  udc_output_frame place_last;
  udc_settings     place_last_set;
  longint          place_last_start;
  int              place_frames;

  function automatic void fail(string text);
    if (errors < 300) begin
      $display("ERROR %0t: %s", $realtime, text);
    end
    errors = errors + 1;
  endfunction

  // ---------------------------------------------------------------------------
  // Settings helpers
  // ---------------------------------------------------------------------------

  function automatic udc_input_format input_format(int width, int lines, bit interlaced,
                                                   int line_total, int line_start, int total0,
                                                   int total1, int start0, int start1);
    udc_input_format result;
    result.width          = width;
    result.lines          = lines;
    result.interlaced     = interlaced;
    result.line_total     = line_total;
    result.line_start     = line_start;
    result.field_total[0] = total0;
    result.field_total[1] = total1;
    result.field_start[0] = start0;
    result.field_start[1] = start1;
    return result;
  endfunction

  function automatic longint fixed(real value);
    return longint'($floor(value * real'(ONE) + 0.5));
  endfunction

  function automatic udc_settings base_settings();
    udc_settings s;
    s                = new();
    s.enable         = 1;
    s.interlaced     = format.interlaced;
    s.out_interlaced = 0;
    s.in_width       = format.width;
    s.in_height      = format.lines;
    s.crop_x         = 0;
    s.crop_y         = 0;
    s.crop_width     = format.width;
    s.crop_height    = s.frame_height();
    s.pic_x          = 0;
    s.pic_y          = 0;
    s.pic_width      = s.crop_width;
    s.pic_height     = s.crop_height;
    s.out_width      = s.pic_width;
    s.out_height     = s.pic_height;
    s.h_step         = ONE;
    s.h_init         = 0;
    s.v_step         = ONE;
    s.v_init         = 0;
    s.bar_y          = 64;
    s.bar_cb         = 448;
    s.bar_cr         = 576;
    s.field_base0    = 64'h0400_0000;
    s.field_base1    = 64'h0401_0000;
    s.field_base2    = 64'h0402_0000;
    s.field_pitch    = (format.width + 95) / 96 + 1;
    s.axi_cache      = 4'b0011;
    s.axi_prot       = 3'b000;
    s.axi_qos        = 4'd5;
    s.motion_shift   = 2;
    return s;
  endfunction

  // Direct form when the picture is not narrower than the crop, centred phases
  function automatic void set_horizontal(udc_settings s, int crop_x, int crop_width, int pic_x,
                                         int pic_width);
    s.crop_x     = crop_x;
    s.crop_width = crop_width;
    s.pic_x      = pic_x;
    s.pic_width  = pic_width;
    s.h_shrink   = pic_width < crop_width;
    if (s.h_shrink) begin
      s.h_step = fixed(real'(pic_width) / real'(crop_width));
    end else begin
      s.h_step = fixed(real'(crop_width) / real'(pic_width));
    end
    s.h_init = s.h_step / 2 - ONE / 2;
  endfunction

  function automatic void set_vertical(udc_settings s, int crop_y, int crop_height, int pic_y,
                                       int pic_height);
    s.crop_y      = crop_y;
    s.crop_height = crop_height;
    s.pic_y       = pic_y;
    s.pic_height  = pic_height;
    s.v_shrink    = pic_height < crop_height;
    if (s.v_shrink) begin
      s.v_step = fixed(real'(pic_height) / real'(crop_height));
    end else begin
      s.v_step = fixed(real'(crop_height) / real'(pic_height));
    end
    s.v_init = (pic_height == crop_height) ? 0 : s.v_step / 2 - ONE / 2;
  endfunction

  // Output raster with its first active word lag input lines after the input
  // frame start. The first raster of a run fixes align_offset; later rasters
  // keep it and move their active window instead.
  function automatic void set_raster(udc_settings s, int out_width, int out_height, int h_total,
                                     int v_total, real lag, int align);
    int words;
    int target;
    int offset;
    words            = out_width / 4;
    s.out_width      = out_width;
    s.out_height     = out_height;
    s.raster_h_total = h_total;
    s.raster_v_total = v_total;
    target           = int'($floor(lag * real'(format.line_total) + 0.5));
    if (align < 0) begin
      s.raster_v_start = (v_total - out_height) / 2;
      s.raster_h_start = (h_total - words) / 2;
      offset           = target - s.raster_v_start * h_total - s.raster_h_start;
      if (offset < 0) begin
        offset = 0;
      end
      s.align_offset = 4 * offset;
    end else begin
      s.align_offset   = align;
      offset           = target - align / 4;
      s.raster_v_start = offset / h_total;
      s.raster_h_start = offset % h_total;
      if (s.raster_h_start + words > h_total) begin
        s.raster_h_start = h_total - words;
      end
    end
    if (longint'(h_total * v_total) * picoseconds(vout_period) !=
        longint'(mean_field_clocks(format)) * picoseconds(VIN_PERIOD)) begin
      fail($sformatf("raster %0d x %0d does not match the input period of %0d clocks",
                     h_total, v_total, mean_field_clocks(format)));
    end
  endfunction

  function automatic udc_coefs coefs_for(udc_settings s);
    real h_ratio;
    real v_ratio;
    h_ratio = s.h_shrink ? real'(s.pic_width) / real'(s.crop_width) : 1.0;
    v_ratio = s.v_shrink ? real'(s.pic_height) / real'(s.crop_height) : 1.0;
    return make_coefs(h_ratio, v_ratio, htaps);
  endfunction

  // ---------------------------------------------------------------------------
  // Register access
  // ---------------------------------------------------------------------------

  function automatic string response_name(bit error);
    if (error) begin
      return "ERROR";
    end
    return "OKAY";
  endfunction

  task automatic write_register(input logic [31:0] addr, input logic [31:0] value,
                                input bit expect_error);
    bit error;
    ahb.write(addr, value, error);
    if (error != expect_error) begin
      fail($sformatf("write 0x%03h = 0x%08h: response %s, expected %s", addr, value,
                     response_name(error), response_name(expect_error)));
    end
  endtask

  task automatic read_register(input logic [31:0] addr, output logic [31:0] value);
    bit error;
    ahb.read(addr, value, error);
    if (error) begin
      fail($sformatf("read 0x%03h: ERROR response", addr));
    end
  endtask

  task automatic expect_register(input logic [31:0] addr, input logic [31:0] mask,
                                 input logic [31:0] value, input string what);
    logic [31:0] got;
    read_register(addr, got);
    if ((got & mask) !== (value & mask)) begin
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                     what, addr, got, value, mask));
    end
  endtask

  function automatic void settings_words(udc_settings s, output logic [31:0] addr [21],
                                         output logic [31:0] value [21]);
    logic [31:0] ctrl;
    ctrl      = {27'd0, s.v_shrink, s.h_shrink, s.out_interlaced, s.interlaced, s.enable};
    addr[0]   = REG_CTRL;
    value[0]  = ctrl;
    addr[1]   = REG_IN_SIZE;
    value[1]  = {4'd0, 12'(s.in_height), 4'd0, 12'(s.in_width)};
    addr[2]   = REG_CROP_POS;
    value[2]  = {4'd0, 12'(s.crop_y), 4'd0, 12'(s.crop_x)};
    addr[3]   = REG_CROP_SIZE;
    value[3]  = {4'd0, 12'(s.crop_height), 4'd0, 12'(s.crop_width)};
    addr[4]   = REG_PIC_SIZE;
    value[4]  = {4'd0, 12'(s.pic_height), 4'd0, 12'(s.pic_width)};
    addr[5]   = REG_H_STEP;
    value[5]  = {2'd0, 30'(s.h_step)};
    addr[6]   = REG_H_INIT;
    value[6]  = 32'(s.h_init);
    addr[7]   = REG_V_STEP;
    value[7]  = {2'd0, 30'(s.v_step)};
    addr[8]   = REG_V_INIT;
    value[8]  = 32'(s.v_init);
    addr[9]   = REG_OUT_SIZE;
    value[9]  = {4'd0, 12'(s.out_height), 4'd0, 12'(s.out_width)};
    addr[10]  = REG_PIC_POS;
    value[10] = {4'd0, 12'(s.pic_y), 4'd0, 12'(s.pic_x)};
    addr[11]  = REG_BAR_COLOUR;
    value[11] = {2'd0, 10'(s.bar_cr), 10'(s.bar_cb), 10'(s.bar_y)};
    addr[12]  = REG_RASTER_H;
    value[12] = {4'd0, 12'(s.raster_h_start), 4'd0, 12'(s.raster_h_total)};
    addr[13]  = REG_RASTER_V;
    value[13] = {4'd0, 12'(s.raster_v_start), 4'd0, 12'(s.raster_v_total)};
    addr[14]  = REG_ALIGN;
    value[14] = {8'd0, 24'(s.align_offset)};
    addr[15]  = REG_FIELD_BASE0;
    value[15] = 32'(s.field_base0);
    addr[16]  = REG_FIELD_BASE0 + 4;
    value[16] = 32'(s.field_base1);
    addr[17]  = REG_FIELD_BASE0 + 8;
    value[17] = 32'(s.field_base2);
    addr[18]  = REG_FIELD_PITCH;
    value[18] = {16'd0, 16'(s.field_pitch)};
    addr[19]  = REG_AXI_ATTR;
    value[19] = {20'd0, 4'(s.axi_qos), 1'b0, 3'(s.axi_prot), 4'(s.axi_cache)};
    addr[20]  = REG_MOTION;
    value[20] = {29'd0, 3'(s.motion_shift)};
  endfunction

  task automatic stage_settings(udc_settings s, bit read_back);
    logic [31:0] addr  [21];
    logic [31:0] value [21];
    int          id    [21];
    logic [31:0] data;
    bit          error;
    settings_words(s, addr, value);
    for (int n = 0; n < 21; n++) begin
      id[n] = ahb.post(1, addr[n], value[n], 3'd2);
    end
    for (int n = 0; n < 21; n++) begin
      ahb.collect(id[n], data, error);
      if (error) begin
        fail($sformatf("write 0x%03h = 0x%08h: ERROR response", addr[n], value[n]));
      end
    end
    if (read_back) begin
      for (int n = 0; n < 21; n++) begin
        expect_register(addr[n], 32'hFFFF_FFFF, value[n], "staged register read-back");
      end
    end
  endtask

  // Stage, commit and record one settings change
  task automatic commit_settings(udc_settings s, bit swap, bit realign, bit read_back);
    udc_settings staged;
    staged = s.copy();
    staged.derive();
    stage_settings(staged, read_back);
    commit_staged(staged, swap, realign);
  endtask

  // GO for a staged set, recorded for the model
  task automatic commit_staged(udc_settings staged, bit swap, bit realign);
    write_register(REG_COMMIT, {29'd0, realign, swap, 1'b1}, 0);
    commit_cfg.push_back(staged);
    commit_time.push_back($realtime);
    commit_swap.push_back(swap);
    if (realign) begin
      window_t window;
      window.domain     = "realign";
      window.begin_time = $realtime;
      window.end_time   = $realtime + 2.0 * frame_ns();
      windows.push_back(window);
    end
    axi.expect_cache     = 4'(staged.axi_cache);
    axi.expect_prot      = 3'(staged.axi_prot);
    axi.expect_qos       = 4'(staged.axi_qos);
    axi.attributes_known = 1;
    for (int b = 0; b < 3; b++) begin
      axi.region_low[b]  = staged.field_base(b) << 8;
      axi.region_high[b] = (staged.field_base(b) << 8) + longint'(staged.in_height) * staged.field_pitch * 256;
    end
    axi.regions_known = staged.interlaced;
  endtask

  // The first input frame of the next commit's set must reach the model compare
  function automatic void watch_next_commit(string reason);
    commit_watch[commit_cfg.size()] = reason;
  endfunction

  task automatic wait_commit_done();
    logic [31:0] value;
    realtime     limit;
    limit = $realtime + 6.0 * frame_ns() + 2000.0;
    forever begin
      read_register(REG_COMMIT, value);
      if (!value[0]) begin
        break;
      end
      if ($realtime > limit) begin
        fail("COMMIT pending never cleared");
        break;
      end
      #(200.0);
    end
  endtask

  // All 64 phases of the idle bank, pipelined on the bus
  task automatic load_bank(udc_coefs content);
    int          idle;
    int          id    [512];
    logic [31:0] data;
    bit          error;
    idle = 1 - active_bank;
    for (int phase = 0; phase < 64; phase++) begin
      for (int w = 0; w < 8; w++) begin
        id[8 * phase + w] = ahb.post(1, REG_COEF + 32 * phase + 4 * w, content.bus_word(phase, w), 3'd2);
      end
    end
    for (int phase = 0; phase < 64; phase++) begin
      for (int w = 0; w < 8; w++) begin
        ahb.collect(id[8 * phase + w], data, error);
        if (error) begin
          fail($sformatf("coefficient write phase %0d word %0d: ERROR response", phase, w));
        end else begin
          banks[idle].write_bus_word(phase, w, content.bus_word(phase, w));
        end
      end
    end
  endtask

  task automatic check_active_bank();
    logic [31:0] value;
    read_register(REG_COMMIT, value);
    if (value[4] !== active_bank[0]) begin
      fail($sformatf("COMMIT reports active coefficient bank %0d, expected %0d", value[4], active_bank));
    end
  endtask

  task automatic check_flags(logic [4:0] expected, string when);
    logic [31:0] value;
    read_register(REG_FLAGS, value);
    if (value[4:0] !== expected) begin
      fail($sformatf("%s: FLAGS 0x%02h, expected 0x%02h", when, value[4:0], expected));
    end
  endtask

  task automatic check_flag_bits(logic [4:0] mask, logic [4:0] expected, string when);
    logic [31:0] value;
    read_register(REG_FLAGS, value);
    if ((value[4:0] & mask) !== (expected & mask)) begin
      fail($sformatf("%s: FLAGS 0x%02h, expected 0x%02h under mask 0x%02h", when, value[4:0],
                     expected, mask));
    end
  endtask

  task automatic clear_flags(logic [4:0] mask);
    write_register(REG_FLAGS, {27'd0, mask}, 0);
  endtask

  // Write that must get ERROR, which also sets FLAGS[4]
  task automatic expect_refused(input logic [31:0] addr, input logic [31:0] value, input string when);
    bit error;
    ahb.write(addr, value, error);
    if (!error) begin
      fail($sformatf("%s: write 0x%03h = 0x%08h got OKAY, expected ERROR", when, addr, value));
    end else begin
      check_flag_bits(5'b10000, 5'b10000, when);
      clear_flags(5'b10000);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Time
  // ---------------------------------------------------------------------------

  function automatic longint picoseconds(real ns);
    return longint'($floor(ns * 1000.0 + 0.5));
  endfunction

  function automatic real frame_ns();
    return real'(mean_field_clocks(format)) * VIN_PERIOD;
  endfunction

  function automatic real line_ns();
    return real'(format.line_total) * VIN_PERIOD;
  endfunction

  function automatic real offset_ns(udc_settings s);
    return real'(s.align_offset / 4 + s.raster_v_start * s.raster_h_total + s.raster_h_start) * vout_period;
  endfunction

  task automatic wait_frames(int count);
    int target;
    target = source.frames_started + count;
    while (source.frames_started < target) begin
      @(posedge clk_vin);
    end
  endtask

  // Middle of the active lines of the next frame of the given parity
  task automatic wait_mid_frame(int parity);
    forever begin
      @(posedge clk_vin);
      if (source.current != null && source.in_active_line &&
          source.active_line == format.lines / 2 &&
          (parity < 0 || source.current.parity == parity)) begin
        break;
      end
    end
  endtask

  function automatic void add_window(string domain, realtime begin_time, realtime end_time);
    window_t window;
    window.domain     = domain;
    window.begin_time = begin_time;
    window.end_time   = end_time;
    windows.push_back(window);
  endfunction

  // ---------------------------------------------------------------------------
  // Frames in
  // ---------------------------------------------------------------------------

  initial begin
    frames_queued = 0;
    feeding       = 0;
    forever begin
      @(posedge clk_vin);
      while (feeding && source.pending.size() < 2) begin
        udc_sent_frame   frame;
        udc_picture_kind kind;
        frame        = new();
        frame.parity = format.interlaced ? frames_queued % 2 : 0;
        kind         = kind_of.exists(frames_queued) ? kind_of[frames_queued] : picture_kind;
        frame.picture = make_picture(kind, format, frames_queued, frame.parity, seed);
        if (late_line_of.exists(frames_queued)) begin
          frame.late_line   = late_line_of[frames_queued];
          frame.late_clocks = late_clocks_of[frames_queued];
        end
        if (extra_lines_of.exists(frames_queued)) begin
          frame.extra_lines = extra_lines_of[frames_queued];
        end
        if (unchecked_of.exists(frames_queued)) begin
          frame.clean = 0;
        end
        if (underflow_of.exists(frames_queued)) begin
          frame.underflow_allowed = 1;
        end
        source.pending.push_back(frame);
        frames_queued = frames_queued + 1;
      end
    end
  end

  function automatic udc_frame read_field(int buffer, udc_settings s);
    udc_frame field;
    longint   base;
    field = new(s.in_width, s.in_height);
    base  = s.field_base(buffer) << 8;
    for (int line = 0; line < s.in_height; line++) begin
      longint line_addr;
      line_addr = base + longint'(line) * s.field_pitch * 256;
      for (int p = 0; p < s.in_width; p++) begin
        logic [127:0] beat;
        logic [63:0]  ring;
        int           word;
        word = p / 3;
        beat = axi.read_word(line_addr + 16 * (word / 2));
        ring = beat[64 * (word % 2) +: 64];
        field.put(p, line, ring[20 * (p % 3) +: 20]);
      end
    end
    return field;
  endfunction

  function automatic bit overlaps_window(realtime begin_time, realtime end_time, bit any_domain);
    foreach (windows[n]) begin
      if ((any_domain || (windows[n].domain != "fabric" && windows[n].domain != "enable")) &&
          windows[n].begin_time < end_time && windows[n].end_time > begin_time) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit frame_clean(udc_sent_frame frame);
    realtime life_begin;
    realtime life_end;
    if (!frame.clean) begin
      return 0;
    end
    life_begin = frame.start_time - 3.0 * line_ns();
    life_end   = frame.start_time + offset_ns(frame.cfg) +
                 real'(frame.cfg.raster_h_total * frame.cfg.raster_v_total) * vout_period + 500.0;
    return !overlaps_window(life_begin, life_end, 0);
  endfunction

  // Field written to DRAM two fields ago against the buffer contents
  function automatic void check_dram(int buffer, udc_settings s);
    udc_frame stored;
    int       owner;
    int       shown;
    int       wrong;
    owner = mirror_owner[buffer];
    if (owner < 0 || !frame_clean(inputs[owner])) begin
      return;
    end
    stored = read_field(buffer, s);
    shown  = 0;
    wrong  = 0;
    for (int line = 0; line < s.in_height; line++) begin
      for (int p = 0; p < s.in_width; p++) begin
        if (stored.get(p, line) !== mirror[buffer].get(p, line)) begin
          wrong = wrong + 1;
          if (shown < 4) begin
            fail($sformatf("DRAM buffer %0d field of input frame %0d line %0d pixel %0d: expected 0x%05h got 0x%05h",
                           buffer, owner, line, p, mirror[buffer].get(p, line), stored.get(p, line)));
            shown = shown + 1;
          end
        end
      end
    end
    if (wrong > 4) begin
      fail($sformatf("DRAM buffer %0d: %0d pixels differ in all", buffer, wrong));
    end
    dram_fields_checked = dram_fields_checked + 1;
  endfunction

  // Whether the running set keeps a bottom field from taking a set. After a
  // power-on the push side runs the reset set, which is progressive.
  function automatic bit bottom_fields_hold(udc_sent_frame frame);
    if (frame.parity != 1 || last_chosen < 0 || last_chosen <= power_on_commit) begin
      return 0;
    end
    return commit_cfg[last_chosen].interlaced;
  endfunction

  function automatic void register_frame(udc_sent_frame frame);
    int chosen;

    // Set of the latest commit more than 100 ns before this frame started.
    // The request reaches video in within 30 ns (the fabric register and a
    // two-flop synchronizer), and no test commits closer to a start than the
    // margin except as an open case. Under an interlaced set a bottom field
    // runs the set of the top field before it, so the next top field takes
    // the commit.
    chosen = last_chosen;
    if (!bottom_fields_hold(frame)) begin
      foreach (commit_time[n]) begin
        if (commit_time[n] < frame.start_time - 100.0) begin
          chosen = n;
        end
      end
    end
    while (commits_applied <= chosen) begin
      if (commit_swap[commits_applied]) begin
        active_bank = 1 - active_bank;
      end
      commits_applied = commits_applied + 1;
    end
    if (chosen >= 0 && chosen != last_chosen && commit_watch.exists(chosen)) begin
      frame.first_of = commit_watch[chosen];
    end
    last_chosen = chosen;
    if (chosen >= 0) begin
      frame.cfg = commit_cfg[chosen];
    end else begin
      frame.cfg        = base_settings();
      frame.cfg.enable = 0;
      frame.cfg.derive();
    end
    frame.bank       = banks[active_bank].copy();
    frame.other_bank = banks[1 - active_bank].copy();
    frame.bank_index = active_bank;
    if (alternative != null && alternative_index == active_bank) begin
      frame.alternative_bank = alternative.copy();
      frame.alternative_note = alternative_note;
    end

    // Field history as the deinterlacer reads it
    if (frame.cfg.enable && frame.cfg.interlaced) begin
      int n;
      if (!deint_running || (restart_fields && frame.start_time > restart_after)) begin
        next_field = 0;
      end
      if (restart_fields && frame.start_time > restart_after) begin
        restart_fields = 0;
      end
      n          = next_field;
      next_field = next_field + 1;
      for (int b = 0; b < 3; b++) begin
        if (mirror[b] == null) begin
          mirror[b] = new(frame.cfg.in_width, frame.cfg.in_height);
        end
      end
      if (resync_history && frame.start_time > restart_after) begin
        for (int b = 0; b < 3; b++) begin
          mirror[b]       = read_field(b, frame.cfg);
          mirror_owner[b] = -1;
        end
        resync_history = 0;
      end else if (n >= 2) begin
        check_dram((n + 1) % 3, frame.cfg);
      end
      frame.field_number = n;
      frame.previous     = mirror[(n + 2) % 3];
      frame.older        = mirror[(n + 1) % 3];
      mirror[n % 3]       = frame.picture;
      mirror_owner[n % 3] = inputs.size();
      deint_running       = 1;
    end else begin
      deint_running = 0;
    end
    inputs.push_back(frame);
  endfunction

  initial begin
    forever begin
      @(posedge clk_vin);
      while (source.sent.size() != 0) begin
        register_frame(source.sent.pop_front());
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Frames out
  // ---------------------------------------------------------------------------

  function automatic udc_frame expected_frame(udc_sent_frame frame);
    udc_frame picture;
    if (frame.expected == null) begin
      if (frame.cfg.interlaced) begin
        picture = deinterlace(frame.picture, frame.parity, frame.previous, frame.older,
                              frame.cfg.motion_shift);
      end else begin
        picture = frame.picture;
      end
      frame.expected = convert(picture, frame.cfg, frame.bank, htaps);
      if (frame.bank.unknown_used) begin
        fail($sformatf("input frame %0d uses coefficients that were never loaded", frame.index));
      end
    end
    return frame.expected;
  endfunction

  // Field start offset against the raster period for field 1
  function automatic real parity_shift_ns(udc_sent_frame frame);
    int shift;
    if (!format.interlaced || frame.parity == 0) begin
      return 0.0;
    end
    shift = mean_field_clocks(format) -
            (format.field_total[0] + format.field_start[1] - format.field_start[0]) * format.line_total;
    return real'(shift) * VIN_PERIOD;
  endfunction

  function automatic int raster_offset(udc_settings s);
    return s.raster_v_start * s.raster_h_total + s.raster_h_start;
  endfunction

  function automatic void check_shape(udc_output_frame out, udc_settings s, string name);
    int words;
    words = s.out_width / 4;
    if (out.problem != "") begin
      fail($sformatf("%s: %s", name, out.problem));
    end
    if (out.line_words.size() != s.out_height) begin
      fail($sformatf("%s: %0d active lines, expected %0d", name, out.line_words.size(), s.out_height));
    end
    foreach (out.line_words[k]) begin
      if (out.line_words[k] != words) begin
        fail($sformatf("%s line %0d: %0d words, expected %0d", name, k, out.line_words[k], words));
        break;
      end
    end
    for (int k = 1; k < out.line_cycle.size(); k++) begin
      if (out.line_cycle[k] - out.line_cycle[k - 1] != s.raster_h_total) begin
        fail($sformatf("%s line %0d: line period %0d clocks, expected %0d", name, k,
                       out.line_cycle[k] - out.line_cycle[k - 1], s.raster_h_total));
        break;
      end
    end
  endfunction

  // Input frame with its last line cut after cut words and completed with
  // copies of the last word that arrived
  function automatic udc_frame cut_picture(udc_frame picture, int cut);
    udc_frame result;
    int       last;
    int       fill_line;
    int       fill_word;
    result    = picture.copy();
    last      = picture.height - 1;
    fill_line = (cut == 0) ? last - 1 : last;
    fill_word = (cut == 0) ? picture.width / 4 - 1 : cut - 1;
    for (int x = 4 * cut; x < picture.width; x++) begin
      result.put(x, last, picture.get(4 * fill_word + x % 4, fill_line));
    end
    return result;
  endfunction

  function automatic int words_differing(udc_output_frame out, udc_frame expected, int words, int height);
    int wrong;
    int position;
    int line;
    wrong    = 0;
    position = 0;
    line     = -1;
    foreach (out.word[n]) begin
      if (out.word_line[n] != line) begin
        line     = out.word_line[n];
        position = 0;
      end
      if (line < height && position < words && out.word[n] !== pack_word(expected, 4 * position, line)) begin
        wrong = wrong + 1;
      end
      position = position + 1;
    end
    return wrong;
  endfunction

  // A frame cut short by a video-in reset near its end is completed with
  // filler. The cut is taken where the output matches, or else where it
  // differs least, and the frame is then compared as usual.
  function automatic void choose_cut(udc_output_frame out, udc_sent_frame frame, string name);
    udc_frame original;
    int       words;
    int       best_cut;
    int       best_wrong;
    original   = frame.picture;
    words      = format.width / 4;
    best_cut   = words;
    best_wrong = -1;
    for (int cut = words; cut >= 0; cut--) begin
      int wrong;
      frame.picture  = cut_picture(original, cut);
      frame.expected = null;
      wrong = words_differing(out, expected_frame(frame), frame.cfg.out_width / 4, frame.cfg.out_height);
      if (best_wrong < 0 || wrong < best_wrong) begin
        best_cut   = cut;
        best_wrong = wrong;
      end
      if (wrong == 0) begin
        break;
      end
    end
    frame.picture  = cut_picture(original, best_cut);
    frame.expected = null;
    frame.cut_end  = 0;
    cuts_seen.push_back(best_cut);
    $display("NOTE %s: input frame %0d taken as cut after word %0d of %0d of its last line", name,
             frame.index, best_cut, words);
  endfunction

  function automatic void compare_frame(udc_output_frame out, udc_sent_frame frame, string name);
    udc_frame    expected;
    logic [79:0] bar;
    int          words;
    int          shown;
    int          wrong;
    int          bars_here;
    int          position;
    int          line;
    if (frame.cut_end) begin
      choose_cut(out, frame, name);
    end
    expected  = expected_frame(frame);
    bar       = bar_word(frame.cfg);
    words     = frame.cfg.out_width / 4;
    shown     = 0;
    wrong     = 0;
    bars_here = 0;
    position  = 0;
    line      = -1;
    foreach (out.word[n]) begin
      logic [79:0] want;
      logic [79:0] got;
      if (out.word_line[n] != line) begin
        line     = out.word_line[n];
        position = 0;
      end
      if (line >= frame.cfg.out_height || position >= words) begin
        position = position + 1;
        continue;
      end
      want = pack_word(expected, 4 * position, line);
      got  = out.word[n];
      if (got === want) begin
        matched_pixels = matched_pixels + 4;
      end else if (frame.underflow_allowed && got === bar) begin
        bars_here = bars_here + 1;
      end else begin
        for (int p = 0; p < 4; p++) begin
          if (got[20 * p +: 20] === want[20 * p +: 20]) begin
            matched_pixels = matched_pixels + 1;
          end else begin
            wrong = wrong + 1;
            if (shown < 8) begin
              fail($sformatf("MISMATCH test=%s %s input_frame=%0d parity=%0d line=%0d pixel=%0d expected=0x%05h got=0x%05h",
                             test_name, name, frame.index, frame.parity, line, 4 * position + p,
                             want[20 * p +: 20], got[20 * p +: 20]));
              shown = shown + 1;
            end
          end
        end
      end
      checked_words = checked_words + 1;
      position      = position + 1;
    end
    if (wrong > 0) begin
      fail($sformatf("%s: %0d of %0d pixels differ from the model", name, wrong, 4 * out.word.size()));
      if (frame.first_of != "") begin
        $display("NOTE %s is the first frame after the %s", name, frame.first_of);
      end
      describe_lines(out, frame, name);
      describe_bank(out, frame, name);
      frames_failed = frames_failed + 1;
    end
    if (frame.underflow_allowed) begin
      $display("NOTE %s: %0d bar words sent in place of late words", name, bars_here);
      if (bars_here == 0) begin
        fail($sformatf("%s: the late input line caused no underflow", name));
      end
      underflow_words = underflow_words + bars_here;
    end
    frame.compared = 1;
    frames_checked = frames_checked + 1;
  endfunction

  // For the first wrong lines, the expected line that they carry instead
  function automatic void describe_lines(udc_output_frame out, udc_sent_frame frame, string name);
    int reported;
    int words;
    reported = 0;
    words    = frame.cfg.out_width / 4;
    for (int y = 0; y < out.line_words.size() && y < frame.cfg.out_height && reported < 3; y++) begin
      string found;
      if (line_matches(out, y, frame.expected, y, words)) begin
        continue;
      end
      found = "no expected line";
      if (line_is_bars(out, y, frame.cfg, words)) begin
        found = "the bar colour";
      end else begin
        for (int back = 0; back < 3 && frame.index - back >= 0; back++) begin
          udc_sent_frame other;
          other = inputs[frame.index - back];
          if (other.expected == null || other.cfg.out_width != frame.cfg.out_width) begin
            continue;
          end
          for (int k = 0; k < other.expected.height; k++) begin
            if (line_matches(out, y, other.expected, k, words)) begin
              found = $sformatf("expected line %0d of input frame %0d", k, other.index);
              break;
            end
          end
          if (found != "no expected line") begin
            break;
          end
        end
      end
      $display("NOTE %s line %0d carries %s", name, y, found);
      reported = reported + 1;
    end
  endfunction

  // Whether the frame is what another coefficient bank would give
  function automatic void describe_bank(udc_output_frame out, udc_sent_frame frame, string name);
    if (frame_from_bank(out, frame, frame.other_bank)) begin
      $display("NOTE %s equals the model with coefficient bank %0d, not bank %0d", name,
               1 - frame.bank_index, frame.bank_index);
    end
    if (frame.alternative_bank != null && frame_from_bank(out, frame, frame.alternative_bank)) begin
      $display("NOTE %s equals the model of bank %0d %s", name, frame.bank_index, frame.alternative_note);
    end
  endfunction

  function automatic bit frame_from_bank(udc_output_frame out, udc_sent_frame frame, udc_coefs bank);
    udc_frame picture;
    udc_frame other;
    int       words;
    bit       all;
    picture = frame.cfg.interlaced ?
              deinterlace(frame.picture, frame.parity, frame.previous, frame.older, frame.cfg.motion_shift) :
              frame.picture;
    other = convert(picture, frame.cfg, bank, htaps);
    words = frame.cfg.out_width / 4;
    all   = out.line_words.size() >= frame.cfg.out_height;
    for (int y = 0; y < frame.cfg.out_height && all; y++) begin
      all = line_matches(out, y, other, y, words);
    end
    return all;
  endfunction

  function automatic bit line_matches(udc_output_frame out, int y, udc_frame expected, int k, int words);
    int n;
    n = 0;
    foreach (out.word[m]) begin
      if (out.word_line[m] == y) begin
        if (n >= words || out.word[m] !== pack_word(expected, 4 * n, k)) begin
          return 0;
        end
        n = n + 1;
      end
    end
    return n == words;
  endfunction

  function automatic bit line_is_bars(udc_output_frame out, int y, udc_settings s, int words);
    foreach (out.word[m]) begin
      if (out.word_line[m] == y && out.word[m] !== bar_word(s)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic void check_bars(udc_output_frame out, udc_settings s, string name);
    logic [79:0] bar;
    int          wrong;
    bar   = bar_word(s);
    wrong = 0;
    foreach (out.word[n]) begin
      if (out.word[n] !== bar) begin
        wrong = wrong + 1;
      end
    end
    if (wrong > 0) begin
      fail($sformatf("%s: %0d words are not the bar colour while the core is in reset", name, wrong));
    end
    bar_frames_checked = bar_frames_checked + 1;
  endfunction

  function automatic void check_output(udc_output_frame out);
    int            best;
    real           best_distance;
    udc_sent_frame frame;
    string         name;
    realtime       frame_end;
    bit            raster_steady;

    if (test_mode !== 1'b0) begin
      return;
    end
    outputs_seen = outputs_seen + 1;
    name         = $sformatf("output_frame=%0d", out.index);

    // Input frame whose raster frame this is
    best          = -1;
    best_distance = 1.0e30;
    foreach (inputs[n]) begin
      real distance;
      if (inputs[n].cfg.enable) begin
        distance = out.sof_time - inputs[n].start_time - offset_ns(inputs[n].cfg) -
                   parity_shift_ns(inputs[n]);
        if ((distance < 0 ? -distance : distance) < (best_distance < 0 ? -best_distance : best_distance)) begin
          best          = n;
          best_distance = distance;
        end
      end
    end
    if (best < 0 || (best_distance < 0 ? -best_distance : best_distance) > 0.5 * frame_ns()) begin
      check_unaligned(out, name);
      last_output = null;
      return;
    end
    if ((best_distance < 0 ? -best_distance : best_distance) > 16.0 * vout_period &&
        raster_disturbed(out.sof_time - 2.0 * frame_ns(), out.sof_time + frame_ns())) begin
      check_unaligned(out, name);
      last_output = null;
      return;
    end
    frame = inputs[best];
    outputs_mapped = outputs_mapped + 1;
    frame.outputs  = frame.outputs + 1;
    if (first_mapped_input < 0) begin
      first_mapped_input = best;
    end
    frame_end = out.sof_time + real'(frame.cfg.raster_h_total * frame.cfg.raster_v_total) * vout_period;

    // Raster shape, alignment and frame period
    raster_steady = !raster_disturbed(out.sof_time - 2.0 * frame_ns(), frame_end);
    if (raster_steady) begin
      check_shape(out, frame.cfg, name);
      if (last_output != null && last_output.index == out.index - 1) begin
        longint expected_cycles;
        expected_cycles = longint'(last_output_cfg.raster_h_total * last_output_cfg.raster_v_total) +
                          raster_offset(frame.cfg) - raster_offset(last_output_cfg);

        // Raster frames of a set with no active video carry no vout_sof
        for (int skipped = last_output_input + 1; skipped < best; skipped++) begin
          if (inputs[skipped].cfg.out_width == 0 || inputs[skipped].cfg.out_height == 0) begin
            expected_cycles = expected_cycles +
                              longint'(inputs[skipped].cfg.raster_h_total * inputs[skipped].cfg.raster_v_total);
          end
        end
        if (out.sof_cycle - last_output.sof_cycle != expected_cycles) begin
          fail($sformatf("%s: %0d clocks from the previous frame start, expected %0d", name,
                         out.sof_cycle - last_output.sof_cycle, expected_cycles));
        end
      end
      if (frame_clean(frame) && (best_distance < 0 ? -best_distance : best_distance) > 16.0 * vout_period) begin
        fail($sformatf("%s: raster is %0.1f clocks off its alignment to input frame %0d", name,
                       best_distance / vout_period, frame.index));
      end
    end
    last_output       = out;
    last_output_cfg   = frame.cfg;
    last_output_input = best;

    // Contents
    if (frame.outputs > 1) begin
      if (raster_steady) begin
        fail($sformatf("%s: input frame %0d appears a second time", name, frame.index));
      end
    end else if (frame_clean(frame)) begin
      if (out.field != frame.parity[0]) begin
        fail($sformatf("%s: vout_field %0d, expected parity %0d of input frame %0d", name, out.field,
                       frame.parity, frame.index));
      end
      compare_frame(out, frame, name);
    end else if (inside_core_reset(out.sof_time, frame_end)) begin
      check_bars(out, frame.cfg, name);
    end
  endfunction

  // A raster frame that no input frame of an enabled set aligns to has no
  // frame to show, so its active video is the bar colour of the set in vout.
  // Raster frames near a frame start that may or may not take a set are left
  // open.
  function automatic void check_unaligned(udc_output_frame out, string name);
    realtime frame_end;
    int      chosen;
    int      wrong;
    frame_end = out.sof_time + frame_ns();
    if (overlaps_window(out.sof_time - 2.0 * frame_ns(), frame_end, 0)) begin
      return;
    end
    foreach (open_begin[n]) begin
      if (open_begin[n] < frame_end && open_end[n] > out.sof_time) begin
        return;
      end
    end
    // A commit may wait a field period for a top field start to take it
    chosen = -1;
    foreach (commit_time[n]) begin
      if (commit_time[n] < out.sof_time - (format.interlaced ? 3.0 : 2.0) * frame_ns()) begin
        chosen = n;
      end
    end
    if (chosen < 0) begin
      return;
    end
    wrong = 0;
    foreach (out.word[n]) begin
      bit known;
      known = 0;
      for (int c = chosen; c < commit_time.size() && commit_time[c] < out.sof_time; c++) begin
        known = known || out.word[n] === bar_word(commit_cfg[c]);
      end
      if (!known) begin
        wrong = wrong + 1;
      end
    end
    if (wrong > 0) begin
      fail($sformatf("UNALIGNED test=%s %s: no input frame of an enabled set aligns to this raster frame, yet %0d of %0d words are not the bar colour",
                     test_name, name, wrong, out.word.size()));
    end
    unaligned_checked = unaligned_checked + 1;
  endfunction

  // Raster frames measured at the ports, whichever set the model expects.
  // The line period picks the set, every active line must run it, and the
  // raster frame start found from the active window must be one whole frame
  // of that set after the last one. The distance from its input frame start
  // must stay as first measured, per field parity. The two-flop crossing of
  // the input frame start may take one clk_vout cycle more or less, so that
  // distance may move by one cycle.
  function automatic void watch_raster(udc_output_frame out);
    string       name;
    longint      period;
    udc_settings s;
    longint      start_cycle;
    realtime     start_time;
    int          nearest;
    real         distance;
    real         nearest_distance;
    int          parity;
    if (!place_watch || test_mode !== 1'b0) begin
      return;
    end
    name = $sformatf("RASTER test=%s output_frame=%0d", test_name, out.index);
    if (out.line_cycle.size() < 2) begin
      fail($sformatf("%s: %0d active lines", name, out.line_cycle.size()));
      place_last = null;
      return;
    end
    period = out.line_cycle[1] - out.line_cycle[0];
    for (int k = 2; k < out.line_cycle.size(); k++) begin
      if (out.line_cycle[k] - out.line_cycle[k - 1] != period) begin
        fail($sformatf("%s: active line %0d runs %0d clocks after a line of %0d", name, k - 1,
                       out.line_cycle[k] - out.line_cycle[k - 1], period));
      end
    end
    s = null;
    foreach (place_sets[n]) begin
      if (place_sets[n].raster_h_total == period) begin
        s = place_sets[n];
      end
    end
    if (s == null) begin
      fail($sformatf("%s: line period of %0d clocks belongs to no set of this phase", name, period));
      place_last = null;
      return;
    end
    if (out.line_words.size() != s.out_height) begin
      fail($sformatf("%s: %0d active lines in a raster of %0d x %0d, expected %0d", name,
                     out.line_words.size(), s.raster_h_total, s.raster_v_total, s.out_height));
    end
    foreach (out.line_words[k]) begin
      if (out.line_words[k] != s.out_width / 4) begin
        fail($sformatf("%s line %0d: %0d words in a raster of %0d x %0d, expected %0d", name, k,
                       out.line_words[k], s.raster_h_total, s.raster_v_total, s.out_width / 4));
        break;
      end
    end
    start_cycle = out.sof_cycle - longint'(raster_offset(s));
    start_time  = out.sof_time - real'(raster_offset(s)) * vout_period;
    if (place_last != null && place_last.index == out.index - 1 &&
        start_cycle - place_last_start != longint'(place_last_set.raster_h_total * place_last_set.raster_v_total)) begin
      fail($sformatf("%s: raster frame before it ran %0d clocks, its set of %0d x %0d gives %0d", name,
                     start_cycle - place_last_start, place_last_set.raster_h_total,
                     place_last_set.raster_v_total, place_last_set.raster_h_total * place_last_set.raster_v_total));
    end
    place_last       = out;
    place_last_set   = s;
    place_last_start = start_cycle;

    // Input frame start nearest to the raster frame start
    nearest          = -1;
    nearest_distance = 0.0;
    foreach (inputs[n]) begin
      distance = start_time - inputs[n].start_time;
      if (nearest < 0 || (distance < 0 ? -distance : distance) <
                         (nearest_distance < 0 ? -nearest_distance : nearest_distance)) begin
        nearest          = n;
        nearest_distance = distance;
      end
    end
    if (nearest < 0 || (nearest_distance < 0 ? -nearest_distance : nearest_distance) > 0.5 * frame_ns()) begin
      fail($sformatf("%s: no input frame start within half a frame period of the raster frame start", name));
      return;
    end
    parity = inputs[nearest].parity;
    if (!place_known[parity]) begin
      place_known[parity]    = 1;
      place_distance[parity] = nearest_distance;
      $display("NOTE %s: raster frame starts %0.1f clocks after the start of input frame %0d (parity %0d)",
               name, nearest_distance / vout_period, nearest, parity);
    end else if ((nearest_distance - place_distance[parity] < 0 ? place_distance[parity] - nearest_distance :
                  nearest_distance - place_distance[parity]) > vout_period + 0.1) begin
      fail($sformatf("%s: raster frame starts %0.1f clocks after the start of input frame %0d (parity %0d), %0.1f before",
                     name, nearest_distance / vout_period, nearest, parity, place_distance[parity] / vout_period));
    end
    place_frames = place_frames + 1;
  endfunction

  function automatic bit raster_disturbed(realtime begin_time, realtime end_time);
    foreach (windows[n]) begin
      if ((windows[n].domain == "vout" || windows[n].domain == "realign" ||
           windows[n].domain == "drift" || windows[n].domain == "enable") &&
          windows[n].begin_time < end_time && windows[n].end_time > begin_time) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit inside_core_reset(realtime begin_time, realtime end_time);
    foreach (windows[n]) begin
      if (windows[n].domain == "core" && windows[n].begin_time + 200.0 < begin_time &&
          windows[n].end_time > end_time) begin
        return 1;
      end
    end
    return 0;
  endfunction

  initial begin
    forever begin
      @(posedge clk_vout);
      while (sink.done.size() != 0) begin
        watch_raster(sink.done[0]);
        check_output(sink.done.pop_front());
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // Reset pins change EDGE_DELAY after a clock edge, so the next edge is the
  // first one to see them. Verilator runs initial-block NBAs as blocking ones.
  localparam real EDGE_DELAY = 0.1;

  task automatic drive_reset(string domain, logic level);
    case (domain)
      "core", "fabric_edge_core": rst_core_n = level;
      "fabric_edge_vout":         rst_vout_n = level;
      "mem":                      rst_mem_n    = level;
      "vin":                      rst_vin_n    = level;
      "vout":                     rst_vout_n   = level;
      default:                    rst_fabric_n = level;
    endcase
  endtask

  task automatic wait_edge(string domain);
    case (domain)
      "core":  @(posedge clk_core);
      "mem":   @(posedge clk_mem);
      "vin":   @(posedge clk_vin);
      "vout":  @(posedge clk_vout);
      default: @(posedge clk_fabric);
    endcase
    #(EDGE_DELAY);
  endtask

  task automatic assert_reset(string domain);
    wait_edge(domain);
    drive_reset(domain, 0);
  endtask

  task automatic release_reset(string domain);
    wait_edge(domain);
    drive_reset(domain, 1);
  endtask

  task automatic power_on();
    rst_core_n   = 0;
    rst_mem_n    = 0;
    rst_vin_n    = 0;
    rst_vout_n   = 0;
    rst_fabric_n = 0;
    #(200.0);
    release_reset("fabric");
    release_reset("core");
    release_reset("mem");
    release_reset("vin");
    release_reset("vout");
    repeat (8) @(posedge clk_fabric);
  endtask

  // Status bit of a domain held in reset
  task automatic check_reset_status(int bit_index, bit expected, string when);
    logic [31:0] value;
    read_register(REG_STATUS, value);
    if (value[bit_index] !== expected) begin
      fail($sformatf("%s: STATUS[%0d] is %b", when, bit_index, value[bit_index]));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Test mode changes
  // ---------------------------------------------------------------------------

  // The mode SDCs release hold from test_mode, which the interface
  // specification lets change only while the domains are idle. Every change
  // that the bench makes is held to that here.
  always @(test_mode) begin
    if ($realtime > 0.0 && (vin_valid !== 1'b0 || ahb_htrans[1] !== 1'b0 || axi_awvalid !== 1'b0 ||
                            axi_wvalid !== 1'b0 || axi_arvalid !== 1'b0)) begin
      fail($sformatf("test_mode changed to %b while a port was active (vin_valid %b, HTRANS %b, AW %b W %b AR %b)",
                     test_mode, vin_valid, ahb_htrans, axi_awvalid, axi_wvalid, axi_arvalid));
    end
  end

  // ---------------------------------------------------------------------------
  // Memory domain clocking in the test modes
  // ---------------------------------------------------------------------------

  // axi_bready is 0 while the memory domain is in reset and 1 after it, so the
  // test clock edges that it takes to rise after rst_mem_n is released count
  // the clock edges that reach the domain.
  task automatic wait_bready(int edges, output int taken);
    taken = -1;
    for (int n = 1; n <= edges; n++) begin
      @(posedge clk_test);
      #(EDGE_DELAY);
      if (axi_bready === 1'b1) begin
        taken = n;
        break;
      end
    end
  endtask

  // The RTL ties scan_out to 0. A stitched chain of inverting SDFH stages
  // shows a 1 within one chain length of shifting ones or of shifting zeros,
  // whichever its parity turns into a 1. Every reset is held through the shift
  // and through the capture after it, so that each domain's reset
  // synchronizer is flushed before test_mode falls and the monitors judge
  // again. The block then powers on as at the start of the run.
  localparam int SCAN_SHIFT_LIMIT = 2048;

  task automatic find_scan_chains(output int found_edge);
    found_edge = 0;

    // Every domain in reset, then shift
    rst_core_n   = 0;
    rst_mem_n    = 0;
    rst_vin_n    = 0;
    rst_vout_n   = 0;
    rst_fabric_n = 0;
    #(200.0);
    @(posedge clk_test);
    #(EDGE_DELAY);
    test_mode   = 1;
    scan_enable = 1;

    // Ones, then zeros, until a scan output reads 1
    for (int n = 1; n <= 2 * SCAN_SHIFT_LIMIT; n++) begin
      @(negedge clk_test);
      scan_in = (n <= SCAN_SHIFT_LIMIT) ? '1 : '0;
      @(posedge clk_test);
      #(EDGE_DELAY);
      if (|scan_out === 1'b1) begin
        found_edge = n;
        break;
      end
    end
    if (found_edge > 0) begin
      $display("NOTE scan_out read 1 on shift edge %0d, so the block has scan chains", found_edge);
    end else begin
      $display("NOTE scan_out stayed 0 through %0d shift edges of ones and %0d of zeros, so the block has no scan chains",
               SCAN_SHIFT_LIMIT, SCAN_SHIFT_LIMIT);
    end

    // Capture with the resets held, then functional mode
    scan_enable = 0;
    scan_in     = '0;
    repeat (4) @(posedge clk_test);
    #(EDGE_DELAY);
    test_mode = 0;
    power_on();
  endtask

  task automatic check_mem_clocking();
    int depth;
    int after_capture;
    int chain_edge;
    bit chains;

    // Scan chains, seen at scan_out
    find_scan_chains(chain_edge);
    chains = chain_edge > 0;

    // +no_scan_chains runs the bready count on a block with chains, where it
    // must fail. It shows that the skip below is what lets a scan netlist pass.
    if (chains && $test$plusargs("no_scan_chains")) begin
      $display("NOTE +no_scan_chains given, so the axi_bready count runs on the scan chains");
      chains = 0;
    end

    // Functional reset, then shift with the domain on clk_test
    assert_reset("mem");
    #(20.0);
    if (axi_bready !== 1'b0 || axi_rready !== 1'b0 || axi_awvalid !== 1'b0 || axi_arvalid !== 1'b0 ||
        axi_wvalid !== 1'b0) begin
      fail("AXI outputs not idle while rst_mem_n is low");
    end
    if (chains) begin
      $display("NOTE axi_bready count in shift and capture skipped, because the flops take scan data in shift. %s",
               "The OCC netlist simulations (make occ-sim) exercise the memory domain's test clocking on the netlist.");
      return;
    end
    @(posedge clk_test);
    #(EDGE_DELAY);
    test_mode   = 1;
    scan_enable = 1;
    repeat (4) @(posedge clk_test);

    // Release in shift, with a check between two test clock edges
    #(EDGE_DELAY);
    rst_mem_n = 1;
    #(0.8 * TEST_PERIOD);
    if (axi_bready !== 1'b0) begin
      fail("memory domain clocked between clk_test edges in shift");
    end
    wait_bready(8, depth);
    $display("NOTE axi_bready rises on clk_test edge %0d after rst_mem_n in shift", depth);
    if (depth < 2) begin
      fail($sformatf("axi_bready rose on clk_test edge %0d after rst_mem_n in shift", depth));
      return;
    end

    // Reset again, release and drop scan_enable in one high phase of clk_test.
    // Capture then gives exactly two memory clock pulses.
    assert_reset("mem");
    repeat (4) @(posedge clk_test);
    #(EDGE_DELAY);
    if (axi_bready !== 1'b0) begin
      fail("axi_bready not low after rst_mem_n in shift");
    end
    rst_mem_n = 1;
    #(1.0);
    scan_enable = 0;
    #(5.0 * TEST_PERIOD);
    if (depth > 2 && axi_bready !== 1'b0) begin
      fail("axi_bready rose in capture, more than two memory clock pulses");
    end

    // Back to shift in the high phase, so that the next test edge passes
    @(posedge clk_test);
    #(EDGE_DELAY);
    scan_enable = 1;
    if (axi_bready === 1'b1) begin
      after_capture = 0;
    end else begin
      wait_bready(8, after_capture);
    end
    $display("NOTE capture gave %0d memory clock pulses", depth - after_capture);
    if (after_capture < 0 || depth - after_capture != 2) begin
      fail($sformatf("capture gave %0d memory clock pulses, expected 2", depth - after_capture));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run steps shared by every test
  // ---------------------------------------------------------------------------

  task automatic identify();
    logic [31:0] value;
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    read_register(REG_STATUS, value);
    htaps = int'(value[15:8]);
    if (htaps < 6 || htaps > 10 || htaps % 2 != 0) begin
      fail($sformatf("STATUS reports %0d horizontal luma taps", htaps));
      htaps = 8;
    end
    if (value[3:0] !== 4'b0000) begin
      fail($sformatf("STATUS 0x%08h: a domain is still in reset", value));
    end
  endtask

  // Model invariants: unity ratio is exact, a flat field keeps its level
  // through a 2:1 shrink, and a still scene is woven back whole
  function automatic void check_model();
    udc_input_format still;
    udc_settings     s;
    udc_coefs        unity;
    udc_coefs        half;
    udc_frame        picture;
    udc_frame        flat;
    udc_frame        result;
    udc_frame        top;
    udc_frame        bottom;
    still.width          = 32;
    still.lines          = 4;
    still.interlaced     = 0;
    still.line_total     = 16;
    still.line_start     = 0;
    still.field_total[0] = 4;
    still.field_total[1] = 4;
    still.field_start[0] = 0;
    still.field_start[1] = 0;
    unity   = make_coefs(1.0, 1.0, htaps);
    half    = make_coefs(0.5, 0.5, htaps);
    picture = make_picture(PICTURE_NOISE, still, 3, 0, seed);
    flat    = make_picture(PICTURE_FLAT, still, 0, 0, seed);

    result = hscale(picture, 32, 0, 0, ONE, unity, htaps);
    result = vscale_direct(result, 4, 0, ONE, unity);
    if (!result.same(picture)) begin
      fail("model: unity ratio does not return its input");
    end

    result = hscale(flat, 16, 1, -(ONE / 4), ONE / 2, half, htaps);
    result = vscale_transposed(result, 2, -(ONE / 4), ONE / 2, half);
    // Chroma is co-sited with even pixels, so the edge sites are not fully covered
    for (int y = 0; y < 2; y++) begin
      for (int x = 0; x < 16; x++) begin
        logic [19:0] pixel;
        pixel = result.get(x, y);
        if (luma(pixel) != 515 ||
            (x >= 2 && x < 14 && chroma(pixel) != ((x % 2 == 0) ? 300 : 700))) begin
          fail($sformatf("model: flat field leaves a 2:1 shrink as 0x%05h at pixel %0d", pixel, x));
          break;
        end
      end
    end

    still.interlaced = 1;
    top    = make_picture(PICTURE_SCENE, still, 0, 0, seed).window(0, 0, 10, 4);
    bottom = make_picture(PICTURE_SCENE, still, 0, 1, seed).window(0, 0, 10, 4);
    result = deinterlace(top, 0, bottom, top, 2);
    for (int k = 0; k < 3; k++) begin
      for (int x = 0; x < 10; x++) begin
        if (result.get(x, 2 * k + 1) !== bottom.get(x, k) || result.get(x, 2 * k) !== top.get(x, k)) begin
          fail($sformatf("model: still scene not woven at frame line %0d pixel %0d", 2 * k + 1, x));
          return;
        end
      end
    end
    s = base_settings();
    s.derive();
    if (s.picture_off) begin
      fail("model: the default settings are refused");
    end
  endfunction

  // Load a set into bank 1, enable with a swap, and let the first frame through
  task automatic start_video(udc_settings s, udc_coefs content, udc_coefs second);
    logic [31:0] status;
    logic [31:0] flags;
    load_bank(content);
    source.format  = format;
    source.running = 1;
    feeding        = 1;
    wait_frames(1);
    wait_mid_frame(format.interlaced ? 1 : -1);
    commit_settings(s, 1, 0, 1);
    wait_commit_done();
    read_register(REG_STATUS, status);
    read_register(REG_FLAGS, flags);
    $display("NOTE %0t: enabled, STATUS 0x%08h FLAGS 0x%08h", $realtime, status, flags);
    check_active_bank();
    if (second != null) begin
      load_bank(second);
    end
  endtask

  // Flags raised while the raster first locks are cleared once the picture runs
  task automatic settle();
    wait_frames(2);
    clear_flags(5'h1F);
    check_flags(5'h00, "after start-up");
  endtask

  // The source stops after its frame, the output drains, and every domain is
  // reset at once. The block then starts as at power-on with a new input
  // format, and the model knows no committed set until the next commit.
  task automatic restart_block(udc_input_format next);
    udc_settings off;
    realtime     assert_time;
    check_flags(5'h00, "before the block restart");
    feeding          = 0;
    source.finishing = 1;
    source.pending.delete();
    while (source.running) begin
      @(posedge clk_vin);
    end
    frames_queued = source.frames_started;
    #(2.0 * frame_ns() + 2000.0);
    assert_time = $realtime;
    format      = next;
    off         = base_settings();
    off.enable  = 0;
    off.derive();
    commit_cfg.push_back(off);
    commit_time.push_back(assert_time);
    commit_swap.push_back(0);
    power_on_commit = commit_cfg.size() - 1;
    power_on();
    add_window("vout", assert_time, $realtime);
    active_bank      = 0;
    banks[0]         = new();
    banks[1]         = new();
    last_output      = null;
    source.format    = next;
    source.finishing = 0;
    feeding          = 1;
    repeat (2) @(posedge clk_vin);
  endtask

  always @(posedge clk_vin) begin
    if (vin_sof === 1'b1) begin
      sof_sampled = $realtime;
    end
  end

  // Stage a set, then GO with its data phase ending 15 to 20 ns after the
  // clk_vin edge that samples a vin_sof word, so that the frame of that word
  // may or may not take the set. That frame is not compared, and the raster
  // frame aligned to it is left open.
  task automatic commit_after_sof(udc_settings s, bit swap, real earliest, real latest,
                                 output realtime delay);
    udc_settings   staged;
    udc_sent_frame taken;
    realtime       seen;
    realtime       sample;
    realtime       post_edge;
    int            id;
    staged = s.copy();
    staged.derive();
    stage_settings(staged, 0);

    // The next vin_sof is sampled one input frame period after the last one.
    // A COMMIT write posted after a fabric edge has its address phase at the
    // next edge and one wait state, so its data phase ends four edges later.
    seen = sof_sampled;
    while (sof_sampled == seen) begin
      @(posedge clk_vin);
    end
    forever begin
      sample    = sof_sampled + frame_ns();
      post_edge = FABRIC_PERIOD / 2.0 + FABRIC_PERIOD * $ceil((sample - FABRIC_PERIOD / 2.0) / FABRIC_PERIOD);
      delay     = post_edge + 4.0 * FABRIC_PERIOD - sample;
      if (delay >= earliest && delay <= latest) begin
        break;
      end
      seen = sof_sampled;
      while (sof_sampled == seen) begin
        @(posedge clk_vin);
      end
    end
    #(post_edge - $realtime - 1.0);
    @(posedge clk_fabric);
    #(EDGE_DELAY);
    id = ahb.post(1, REG_COMMIT, {30'd0, swap, 1'b1}, 3'd2);
    forever begin
      @(posedge clk_fabric);
      #(EDGE_DELAY);
      if (ahb.finished.exists(id)) begin
        break;
      end
    end
    delay = $realtime - EDGE_DELAY - sof_sampled;
    taken = inputs[inputs.size() - 1];
    if (delay < earliest || delay > latest) begin
      fail($sformatf("GO data phase ended %0.1f ns after the vin_sof sample, outside %0.1f to %0.1f ns",
                     delay, earliest, latest));
    end
    if (ahb.result_error[id]) begin
      fail("GO just after an input frame start: ERROR response");
    end
    ahb.finished.delete(id);
    ahb.result_data.delete(id);
    ahb.result_error.delete(id);
    ahb.result_waits.delete(id);
    taken.clean = 0;
    open_begin.push_back(taken.start_time + offset_ns(staged) - 16.0 * vout_period);
    open_end.push_back(taken.start_time + offset_ns(staged) + frame_ns());
    add_window("enable", $realtime, $realtime + 2.0 * frame_ns());
    commit_cfg.push_back(staged);
    commit_time.push_back($realtime);
    commit_swap.push_back(swap);
    $display("NOTE %0t: GO data phase ended %0.1f ns after the clk_vin edge that sampled the vin_sof of input frame %0d",
             $realtime, delay, taken.index);
  endtask

  task automatic finish_run();
    realtime end_time;
    int      missing;
    logic [31:0] value;

    check_flags(flags_expected, "end of run");
    feeding          = 0;
    source.finishing = 1;
    source.pending.delete();
    while (source.running) begin
      @(posedge clk_vin);
    end
    #(2.0 * frame_ns() + 2000.0);
    end_time = $realtime;
    axi.check_drained();

    missing = 0;
    foreach (inputs[n]) begin
      realtime due;
      due = inputs[n].start_time + offset_ns(inputs[n].cfg) +
            real'(inputs[n].cfg.raster_h_total * inputs[n].cfg.raster_v_total) * vout_period +
            frame_ns();
      if (first_mapped_input >= 0 && n >= first_mapped_input && inputs[n].cfg.enable &&
          frame_clean(inputs[n]) && due < end_time && inputs[n].outputs == 0 &&
          inputs[n].cfg.out_width != 0 && inputs[n].cfg.out_height != 0 &&
          !(format.interlaced && n == inputs.size() - 1)) begin
        missing = missing + 1;
        if (missing <= 4) begin
          fail($sformatf("no output frame for input frame %0d", n));
        end
      end
    end
    foreach (inputs[n]) begin
      if (inputs[n].first_of != "" && !inputs[n].compared) begin
        fail($sformatf("input frame %0d, the first after the %s, was not compared with the model", n,
                       inputs[n].first_of));
      end
    end
    if (frames_checked < min_checked) begin
      fail($sformatf("%0d frames compared with the model, at least %0d expected", frames_checked, min_checked));
    end
    if (clock_check) begin
      check_mem_clocking();
    end

    $display("SUMMARY test=%s inputs=%0d outputs=%0d mapped=%0d compared=%0d failed=%0d bar_frames=%0d unaligned=%0d dram_fields=%0d",
             test_name, inputs.size(), outputs_seen, outputs_mapped, frames_checked, frames_failed,
             bar_frames_checked, unaligned_checked, dram_fields_checked);
    $display("SUMMARY axi aw=%0d ar=%0d w=%0d r=%0d zero_strobe_beats=%0d", axi.aw_count, axi.ar_count,
             axi.w_count, axi.r_count, axi.zero_strobe_beats);
    if (print_figure) begin
      real figure;
      figure = (checked_words == 0) ? 0.0 :
               real'(matched_pixels) / (real'(checked_words) * vout_period / 1000.0);
      $display("FIGURE output_mpixels_per_s %0.1f", figure);
    end

    errors = errors + ahb.errors + axi.errors + source.errors + sink.errors;
    if (errors == 0) begin
      verdict = "BENCH PASS";
    end else begin
      verdict = $sformatf("BENCH FAIL test=%s errors=%0d", test_name, errors);
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  // 1080i to a full-rate 2160p raster: 96 x 12 fields of 14 and 13 lines,
  // deinterlaced to 96 x 24 and doubled both ways
  task automatic test_workload();
    udc_settings s;
    format       = input_format(96, 12, 1, 220, 16, 14, 13, 1, 1);
    picture_kind = PICTURE_SCENE;
    s            = base_settings();
    set_horizontal(s, 0, 96, 0, 192);
    set_vertical(s, 0, 24, 0, 48);
    set_raster(s, 192, 48, 55, 54, 1.75, -1);
    print_figure = 1;
    min_checked  = 7;
    start_video(s, coefs_for(s), null);
    settle();
    wait_frames(8);
    check_active_bank();
    expect_register(REG_DROPPED, 32'h0000_FFFF, 0, "no input word dropped");
  endtask

  // The source reads its format in every clock, so a new format is put in
  // between a frame start and that frame's first active line, where the old
  // and the new timing are both blank. The frames already queued are made
  // again in the new format. Returns at the first frame start in it.
  task automatic change_input_format(udc_input_format next);
    udc_sent_frame first;
    int            queued;
    int            started;
    while (source.pending.size() == 0) begin
      @(posedge clk_vin);
    end
    first = source.pending[0];
    while (source.current != first) begin
      @(posedge clk_vin);
    end
    started       = source.frames_started;
    format        = next;
    source.format = next;
    queued        = frames_queued - source.pending.size() - 1;
    first.parity  = next.interlaced ? queued % 2 : 0;
    first.picture = make_picture(picture_kind, next, queued, first.parity, seed);
    foreach (source.pending[k]) begin
      udc_sent_frame frame;
      frame         = source.pending[k];
      frame.parity  = next.interlaced ? (queued + 1 + k) % 2 : 0;
      frame.picture = make_picture(picture_kind, next, queued + 1 + k, frame.parity, seed);
    end
    while (source.frames_started == started) begin
      @(posedge clk_vin);
    end
  endtask

  // Horizontal 2:1 up, 1.4 up, 2:1 down and 0.6875 down, one change per frame
  // where the bank allows, then the direct form on short lines
  task automatic test_hscale();
    udc_settings up;
    udc_settings odd_up;
    udc_settings down;
    udc_settings odd_down;
    format       = input_format(64, 16, 0, 40, 4, 18, 18, 1, 1);
    picture_kind = PICTURE_NOISE;
    up           = base_settings();
    set_horizontal(up, 0, 64, 0, 128);
    set_raster(up, 128, 16, 40, 18, 3.0, -1);
    odd_up = up.copy();
    set_horizontal(odd_up, 2, 60, 22, 84);
    down = up.copy();
    set_horizontal(down, 0, 64, 48, 32);
    odd_down = up.copy();
    set_horizontal(odd_down, 0, 64, 42, 44);
    odd_down.bar_y = 900;
    min_checked    = 28;

    start_video(up, coefs_for(up), null);
    settle();
    wait_frames(1);
    wait_mid_frame(-1);
    commit_settings(odd_up, 0, 0, 0);
    wait_commit_done();
    wait_mid_frame(-1);
    up.pic_x = 0;
    commit_settings(up, 0, 0, 0);
    wait_commit_done();

    load_bank(coefs_for(down));
    wait_mid_frame(-1);
    commit_settings(down, 1, 0, 0);
    wait_commit_done();
    check_active_bank();

    load_bank(coefs_for(odd_down));
    wait_mid_frame(-1);
    commit_settings(odd_down, 1, 0, 0);
    wait_commit_done();
    check_active_bank();
    wait_frames(2);

    hscale_outputs_before_line_end(up.align_offset);
  endtask

  // Direct form whose last output position lies far before the end of its
  // input line: 32 to 40 pixels at step 1.0 with h_init from -28 to -128, so
  // every position is clamped near pixel 0. Each set runs for three frames,
  // and every frame must equal the model.
  task automatic hscale_outputs_before_line_end(int align);
    udc_input_format short_lines;
    udc_settings     s;
    longint          starts [3];
    short_lines   = input_format(32, 3, 0, 40, 4, 18, 18, 1, 1);
    s             = base_settings();
    s.in_width    = 32;
    s.in_height   = 3;
    s.crop_x      = 0;
    s.crop_y      = 0;
    s.crop_width  = 32;
    s.crop_height = 3;
    s.pic_x       = 0;
    s.pic_y       = 0;
    s.pic_width   = 40;
    s.pic_height  = 3;
    s.h_shrink    = 0;
    s.h_step      = ONE;
    s.v_shrink    = 0;
    s.v_step      = ONE;
    s.v_init      = 0;
    set_raster(s, 40, 3, 40, 18, 3.0, align);
    starts[0]     = -28 * ONE;
    starts[1]     = -(77 * ONE + ONE / 4);
    starts[2]     = -128 * ONE;

    load_bank(coefs_for(s));
    foreach (starts[n]) begin
      s.h_init = starts[n];
      wait_mid_frame(-1);
      watch_next_commit($sformatf("commit of h_init %0.2f on 32-pixel lines", real'(starts[n]) / real'(ONE)));
      commit_settings(s, n == 0, 0, 0);
      if (n == 0) begin
        change_input_format(short_lines);
      end
      wait_commit_done();
      check_active_bank();
      wait_frames(3);
    end
    wait_frames(1);
  endtask

  // Transposed taps taken from the cubic interpolator and scaled by the ratio.
  // Unlike the area taps, these use all four vertical taps at every phase.
  function automatic udc_coefs cubic_shrink_coefs(udc_settings s);
    udc_coefs bank;
    real      ratio;
    int       vertical [10];
    bank  = coefs_for(s);
    ratio = real'(s.pic_height) / real'(s.crop_height);
    for (int phase = 0; phase < 64; phase++) begin
      direct_taps(real'(phase) / 64.0, 4, vertical);
      for (int t = 0; t < 4; t++) begin
        bank.set_tap(phase, TAP_VERTICAL + t, quantize(real'(vertical[t]) * ratio / 512.0));
      end
    end
    return bank;
  endfunction

  // Interlaced settings of unity ratio for fields of the given format, in a
  // raster of the same period
  function automatic udc_settings field_settings(udc_input_format fields, int h_total, int v_total,
                                                 real lag, int align);
    udc_input_format running;
    udc_settings     s;
    running = format;
    format  = fields;
    s       = base_settings();
    set_raster(s, fields.width, 2 * fields.lines, h_total, v_total, lag, align);
    format  = running;
    return s;
  endfunction

  // Mid-frame point before a frame with an even queue number, so that input
  // switched to fields there starts with a top field
  task automatic wait_mid_frame_before_top();
    wait_mid_frame(-1);
    if ((frames_queued - source.pending.size()) % 2 != 0) begin
      wait_frames(1);
      wait_mid_frame(-1);
    end
  endtask

  // Blanking of a bottom field, two lines after its last active line, when
  // its field writes and reads are done. The next top field takes a set.
  task automatic wait_field_blanking();
    forever begin
      @(posedge clk_vin);
      if (source.current != null && source.current.parity == 1 &&
          source.frame_clock == (format.field_start[source.current.parity] + format.lines + 2) * format.line_total) begin
        break;
      end
    end
  endtask

  // Interlaced 64 x 5 fields in the progressive frame timing. ARREADY is held
  // low for three line periods from a field start, so the deinterlacer waits
  // on its field reads and the input FIFO overflows. From the next vin_sof
  // every field must reach its DRAM buffer whole and the output must equal
  // the model. The field after the cut one is deinterlaced against the cut
  // field as it stands in DRAM.
  task automatic vscale_field_overflow(int align);
    udc_input_format fields;
    udc_settings     s;
    udc_frame        stored;
    realtime         hold_start;
    logic [31:0]     dropped;
    int              cut;
    int              buffer;
    int              checked;
    fields       = input_format(64, 5, 1, 40, 4, 30, 30, 3, 3);
    s            = field_settings(fields, 40, 30, 3.0, align);
    picture_kind = PICTURE_SCENE;

    wait_mid_frame_before_top();
    commit_settings(s, 0, 0, 0);
    change_input_format(fields);
    wait_commit_done();
    wait_frames(3);
    check_flags(5'h00, "interlaced fields running");

    // ARREADY held from a field start
    wait_frames(1);
    cut         = source.frames_started - 1;
    axi.hold_ar = 1;
    hold_start  = $realtime;
    $display("NOTE %0t: ARREADY held low from the start of input field %0d", $realtime, cut);
    #(3.0 * line_ns());
    axi.hold_ar = 0;
    add_window("overflow", hold_start, $realtime);
    wait_frames(1);
    check_flag_bits(5'b00001, 5'b00001, "ARREADY held low for three line periods");
    read_register(REG_DROPPED, dropped);
    $display("NOTE DROPPED reads %0d after ARREADY was held low for three line periods", dropped[15:0]);
    if (dropped[15:0] == 0) begin
      fail("ARREADY held low for three line periods dropped no input word, so the overflow went unchecked");
    end
    clear_flags(5'b00011);

    // Weave and motion history of the next two fields from DRAM
    wait_mid_frame(-1);
    buffer = inputs[cut].field_number % 3;
    stored = read_field(buffer, inputs[cut].cfg);
    if (inputs[cut + 1].expected != null) begin
      fail("the field after the overflow was compared before its history was read");
    end
    inputs[cut + 1].previous = stored;
    mirror[buffer]           = stored;
    mirror_owner[buffer]     = -1;

    checked = dram_fields_checked;
    wait_frames(5);
    wait_mid_frame(-1);
    expect_register(REG_DROPPED, 32'h0000_FFFF, dropped, "no input word dropped after the overflow");
    check_flag_bits(5'b00001, 5'b00000, "no input overflow after the next vin_sof");
    if (dram_fields_checked - checked < 4) begin
      fail($sformatf("%0d fields after the overflow checked in DRAM, expected 4", dram_fields_checked - checked));
    end
    wait_frames(2);
  endtask

  // Interlaced 32 x 6 fields in the same frame timing. AWREADY is held low
  // from the start of one field until the next field has started. The W
  // beats of line 0 may go ahead of their address, so the bursts of lines 1
  // to 4 fill the write queue, line 5 (eleven ring-buffer words) waits in the
  // write path, and the next field opens its buffer behind it. Both fields
  // must reach their DRAM buffers whole, the output must equal the model and
  // no flag is raised.
  task automatic vscale_write_hold_at_field_start(int align);
    udc_input_format fields;
    udc_settings     s;
    int              held;
    int              buffer;
    int              checked;
    int              issued;
    longint          line_zero;
    realtime         hold_start;
    fields       = input_format(32, 6, 1, 40, 4, 30, 30, 3, 3);
    s            = field_settings(fields, 40, 30, 4.0, align);
    picture_kind = PICTURE_SCENE;

    wait_field_blanking();
    commit_settings(s, 0, 0, 0);
    restart_after  = $realtime;
    resync_history = 1;
    change_input_format(fields);
    wait_commit_done();
    wait_frames(2);
    check_flags(5'h00, "32 x 6 fields running");

    // Hold from the start of the next field
    held = source.frames_started;
    while (inputs.size() <= held) begin
      @(posedge clk_vin);
    end
    axi.hold_aw = 1;
    hold_start  = $realtime;
    buffer      = inputs[held].field_number % 3;
    line_zero   = inputs[held].cfg.field_base(buffer) << 8;

    // Release once the next field's first pixels have reached the block
    while (inputs.size() <= held + 1) begin
      @(posedge clk_vin);
    end
    checked = dram_fields_checked;
    #(100.0);
    if (axi_awvalid !== 1'b1 || longint'(axi_awaddr) != line_zero) begin
      fail($sformatf("AW does not present line 0 of buffer %0d when AWREADY is released", buffer));
    end
    axi.hold_aw = 0;
    issued      = axi.aw_count;
    #(400.0);
    $display("NOTE %0t: AWREADY held low %0.1f ns from the start of input field %0d into field %0d, %0d bursts accepted in the next 400 ns",
             $realtime, $realtime - hold_start - 400.0, held, held + 1, axi.aw_count - issued);
    if (axi.aw_count - issued < 5) begin
      fail("lines 0 to 4 of the held field did not leave right after the release, so the write queue was never full");
    end

    // Both fields in DRAM, and the next field, which weaves the second
    while (inputs.size() <= held + 3) begin
      @(posedge clk_vin);
    end
    if (dram_fields_checked - checked < 2) begin
      fail($sformatf("%0d of input fields %0d and %0d checked in DRAM, expected 2", dram_fields_checked - checked,
                     held, held + 1));
    end
    wait_frames(1);
    for (int n = held; n < held + 3; n++) begin
      if (!inputs[n].compared) begin
        fail($sformatf("input field %0d, %0d fields after the held field %0d, was not compared with the model",
                       n, n - held, held));
      end
    end
    check_flags(5'h00, "fields after AWREADY was held across a field start");
  endtask

  // ARREADY held low from the vin_sof of the field before the cut one to the
  // end of the cut field's line 0. The deinterlacer waits on its field reads
  // at line 0 of the field before, whose other lines then fill the input FIFO,
  // and the cut field overflows it in its line 0, so it leaves no line for the
  // vertical scaler. The field before waits on its reads far beyond the
  // latency of the Interface Specification and the cut field lacks words, so
  // neither has a specified output. The next two fields take the cut field as
  // weave or motion history, and what a cut field leaves in DRAM is not
  // specified, so they are mapped but not compared. From the third field
  // after the cut one, every field must equal the model and no flag is raised.
  task automatic cut_field_before_line(int parity);
    int          cut;
    int          words;
    int          most;
    realtime     hold_start;
    realtime     clear_time;
    logic [31:0] earlier;
    logic [31:0] dropped;
    int          count;
    words = format.width / 4;
    most  = format.lines * words - (INPUT_FIFO_WORDS - (format.lines - 1) * words);
    cut   = frames_queued + 1;
    if (cut % 2 != parity) begin
      cut = cut + 1;
    end
    unchecked_of[cut + 1] = 1;
    unchecked_of[cut + 2] = 1;
    read_register(REG_DROPPED, earlier);

    // Hold from the field before to the cut field's line 0 end
    while (source.frames_started < cut) begin
      @(posedge clk_vin);
    end
    axi.hold_ar = 1;
    hold_start  = $realtime;
    while (source.frames_started < cut + 1) begin
      @(posedge clk_vin);
    end
    @(posedge clk_vin);
    while (source.in_active_line) begin
      @(posedge clk_vin);
    end
    axi.hold_ar = 0;
    add_window("overflow", hold_start, $realtime);
    $display("NOTE %0t: ARREADY held low %0.1f ns from the start of input field %0d to the end of line 0 of field %0d (parity %0d)",
             $realtime, $realtime - hold_start, cut - 1, cut, parity);

    // Overflow flag and dropped words of the cut field alone
    wait_frames(1);
    check_flag_bits(5'b11101, 5'b00001, $sformatf("input field %0d cut in its line 0", cut));
    read_register(REG_DROPPED, dropped);
    count = int'(16'(dropped[15:0] - earlier[15:0]));
    $display("NOTE %0d input words dropped after input field %0d was cut in its line 0", count, cut);
    if (count < 1 || count > most) begin
      fail($sformatf("DROPPED rose by %0d when input field %0d was cut, expected 1 to %0d words of that field",
                     count, cut, most));
    end

    // Flags cleared after the active lines of the last field with history from a cut field
    while (inputs.size() <= cut + 2) begin
      @(posedge clk_vin);
    end
    clear_time = inputs[cut + 2].start_time + offset_ns(inputs[cut + 2].cfg) + parity_shift_ns(inputs[cut + 2]) +
                 real'((format.lines * 2 + 1) * inputs[cut + 2].cfg.raster_h_total) * vout_period;
    #(clear_time - $realtime);
    clear_flags(5'b00011);

    // Every later field shown as the model gives it
    while (source.frames_started < cut + 8) begin
      @(posedge clk_vin);
    end
    for (int n = cut + 3; n < cut + 6; n++) begin
      if (!inputs[n].compared) begin
        fail($sformatf("input field %0d, %0d fields after the cut field %0d, was not compared with the model",
                       n, n - cut, cut));
      end
    end
    expect_register(REG_DROPPED, 32'h0000_FFFF, dropped, "no input word dropped after the cut field");
    check_flags(5'h00, $sformatf("fields after the cut input field %0d", cut));
  endtask

  // Interlaced 52 x 3 fields of 6 and 5 line periods of 124 clocks, with the
  // block restarted in their timing. A bottom field and then a top field are
  // cut in their line 0.
  task automatic vscale_fields_cut_before_line();
    udc_input_format fields;
    udc_settings     s;
    fields       = input_format(52, 3, 1, 124, 4, 6, 5, 1, 1);
    picture_kind = PICTURE_SCENE;
    restart_block(fields);
    s                = field_settings(fields, 62, 11, 2.0, 0);
    s.raster_h_start = 32;
    s.raster_v_start = 1;
    s.align_offset   = 1044;
    restart_after    = $realtime;
    resync_history   = 1;
    start_video(s, coefs_for(s), null);
    settle();
    cut_field_before_line(1);
    cut_field_before_line(0);
  endtask

  // Vertical 2:1 and 3:2 shrink with a flat field, horizontal enlarge beside a
  // vertical shrink, a raster change, 3:2 shrink with cubic taps, unity
  // frames switched straight to the 2:1 shrink and back, then interlaced
  // fields with an input overflow, with AWREADY held across a field start,
  // and cut before their first line
  task automatic test_vscale();
    udc_settings half;
    udc_settings two_thirds;
    udc_settings unity;
    int          align;
    format       = input_format(64, 24, 0, 40, 4, 30, 30, 3, 3);
    picture_kind = PICTURE_NOISE;
    half         = base_settings();
    set_horizontal(half, 0, 64, 0, 96);
    set_vertical(half, 0, 24, 0, 12);
    set_raster(half, 96, 12, 80, 15, 4.5, -1);
    align      = half.align_offset;
    two_thirds = base_settings();
    set_vertical(two_thirds, 0, 24, 0, 16);
    set_raster(two_thirds, 64, 16, 60, 20, 4.5, align);
    unity = base_settings();
    set_raster(unity, 64, 24, 40, 30, 3.0, align);
    kind_of[4]  = PICTURE_FLAT;
    kind_of[10] = PICTURE_FLAT;
    kind_of[11] = PICTURE_FLAT;
    min_checked = 40;

    start_video(half, coefs_for(half), null);
    settle();
    wait_frames(3);
    load_bank(coefs_for(two_thirds));
    wait_mid_frame(-1);
    commit_settings(two_thirds, 1, 0, 0);
    wait_commit_done();
    check_active_bank();
    wait_frames(3);

    // An error in the rounded products shows for few sample values, so the
    // cubic taps run for five frames
    load_bank(cubic_shrink_coefs(two_thirds));
    wait_mid_frame(-1);
    commit_settings(two_thirds, 1, 0, 0);
    wait_commit_done();
    check_active_bank();
    wait_frames(5);

    // Unity to 2:1 shrink and back
    load_bank(coefs_for(unity));
    wait_mid_frame(-1);
    commit_settings(unity, 1, 0, 0);
    wait_commit_done();
    check_active_bank();
    wait_frames(2);

    load_bank(coefs_for(half));
    wait_mid_frame(-1);
    watch_next_commit("switch from unity to the 2:1 shrink");
    commit_settings(half, 1, 0, 0);
    wait_commit_done();
    check_active_bank();
    wait_frames(2);

    load_bank(coefs_for(unity));
    wait_mid_frame(-1);
    watch_next_commit("switch from the 2:1 shrink to unity");
    commit_settings(unity, 1, 0, 0);
    wait_commit_done();
    check_active_bank();
    wait_frames(3);

    vscale_field_overflow(align);
    vscale_write_hold_at_field_start(align);
    vscale_fields_cut_before_line();
  endtask

  // Interlaced fields of one input word per line, 3, 1 and 2 lines high, in
  // 300-clock lines. The frame period and the place of vin_sof in it are
  // kept, so the raster does not drift. Each set is committed while fields
  // of other sizes run. The first field of each set must be framed with its
  // own sizes and written to its own buffer. Its history is read from DRAM,
  // since the earlier fields have other sizes.
  task automatic wide_single_word_lines(int align);
    int heights [3];
    int checked;
    heights[0]   = 3;
    heights[1]   = 1;
    heights[2]   = 2;
    picture_kind = PICTURE_SCENE;
    foreach (heights[n]) begin
      udc_input_format fields;
      udc_settings     s;
      fields = input_format(4, heights[n], 1, 300, 270, 11, 11, 3, 3);
      s      = field_settings(fields, 300, 11, 6.0, align);
      if (n == 0) begin
        wait_mid_frame_before_top();
      end else begin
        wait_field_blanking();
      end
      watch_next_commit($sformatf("commit of 4 x %0d fields", heights[n]));
      commit_settings(s, 0, 0, 0);
      restart_after  = $realtime;
      resync_history = 1;
      change_input_format(fields);
      wait_commit_done();
      checked = dram_fields_checked;
      wait_frames(3);
      wait_mid_frame(-1);
      if (dram_fields_checked - checked < 2) begin
        fail($sformatf("%0d fields of 4 x %0d checked in DRAM, expected 2", dram_fields_checked - checked,
                       heights[n]));
      end
    end
    wait_frames(1);
  endtask

  // A 3840-wide pass through the one-line delay, 3840 to 2880 with a
  // vertical shrink, which is refused, then fields of one word per line
  task automatic test_wide();
    udc_settings pass;
    udc_settings refused;
    format       = input_format(3840, 2, 0, 1100, 70, 3, 3, 1, 1);
    picture_kind = PICTURE_NOISE;
    pass         = base_settings();
    set_raster(pass, 3840, 2, 1100, 3, 1.6, -1);
    refused = pass.copy();
    set_horizontal(refused, 0, 3840, 480, 2880);
    refused.v_shrink = 1;
    min_checked      = 18;

    start_video(pass, coefs_for(pass), null);
    begin
      udc_settings applied;
      applied = pass.copy();
      applied.derive();
      if (!applied.v_wide) begin
        fail("the 3840-wide pass does not select the one-line delay");
      end
    end
    settle();
    wait_frames(2);
    wait_mid_frame(-1);
    commit_settings(refused, 0, 0, 0);
    check_flags(5'b01000, "3840 to 2880 with a vertical shrink");
    wait_commit_done();
    wait_frames(2);
    expect_register(REG_STATUS, 32'h0000_0020, 32'h0000_0020, "picture_off applied");
    flags_expected = 5'b01000;

    wide_single_word_lines(pass.align_offset);
  endtask

  // Refused settings, register map edges and ERROR responses
  task automatic test_illegal();
    udc_settings legal;
    udc_settings bad;
    logic [31:0] value;
    bit          error;
    format       = input_format(48, 8, 0, 32, 2, 9, 9, 1, 1);
    picture_kind = PICTURE_NOISE;
    legal        = base_settings();
    set_raster(legal, 48, 8, 32, 9, 3.0, -1);
    min_checked  = 8;

    // Map edges
    expect_register(32'h018, 32'hFFFF_FFFF, 0, "unmapped offset");
    expect_register(32'h7FC, 32'hFFFF_FFFF, 0, "unmapped offset");
    write_register(32'h7F8, 32'hDEAD_BEEF, 0);
    expect_register(REG_COEF + 32'h24, 32'hFFFF_FFFF, 0, "coefficient window read");
    ahb.access(1, REG_CTRL, 32'h1, 3'd0, value, error);
    if (!error) begin
      fail("byte write to CTRL was not refused");
    end
    expect_register(REG_CTRL, 32'h0000_001F, 0, "CTRL after a refused byte write");
    check_flags(5'b10000, "after a refused byte write");
    clear_flags(5'b10000);

    start_video(legal, coefs_for(legal), coefs_for(legal));
    settle();

    // GO while pending, coefficient write while a swap is pending
    wait_mid_frame(-1);
    commit_settings(legal, 1, 0, 0);
    write_register(REG_COEF, 32'h0, 1);
    write_register(REG_COMMIT, 32'h1, 1);
    wait_commit_done();
    check_active_bank();
    check_flags(5'b10000, "after ERROR responses");
    clear_flags(5'b10000);

    // One refused setting per frame
    for (int n = 0; n < 10; n++) begin
      bad = legal.copy();
      case (n)
        0: set_vertical(bad, 0, 8, 2, 4);
        1: set_horizontal(bad, 8, 48, 0, 48);
        2: set_vertical(bad, 2, 8, 0, 8);
        3: begin
          set_horizontal(bad, 0, 40, 4, 48);
          bad.h_step = ONE;
        end
        4: set_horizontal(bad, 1, 46, 0, 46);
        5: set_horizontal(bad, 0, 44, 1, 44);
        6: set_horizontal(bad, 0, 45, 0, 45);
        7: begin
          bad.h_shrink = 1;
          bad.h_step   = 2 * ONE;
        end
        8: begin
          bad.v_shrink = 1;
          bad.v_step   = ONE + ONE / 2;
        end
        default: bad.pic_height = 0;
      endcase
      bad.derive();
      if (!bad.picture_off) begin
        fail($sformatf("refused setting %0d is legal in the model", n));
      end
      wait_mid_frame(-1);
      commit_settings(bad, 0, 0, 0);
      check_flags(5'b01000, $sformatf("refused setting %0d", n));
      wait_commit_done();
      expect_register(REG_STATUS, 32'h0000_0020, 32'h0000_0020, "picture_off applied");
      clear_flags(5'b01000);
      check_flags(5'b00000, "FLAGS[3] cleared");
    end

    // Legal again, as a pillarbox with another bar colour
    legal.bar_y  = 700;
    legal.bar_cb = 100;
    legal.bar_cr = 900;
    set_horizontal(legal, 8, 32, 8, 32);
    legal.h_step = ONE;
    legal.h_init = 0;
    wait_mid_frame(-1);
    commit_settings(legal, 0, 0, 1);
    wait_commit_done();
    expect_register(REG_STATUS, 32'h0000_0020, 32'h0000_0000, "picture_off cleared");
    wait_frames(3);
    vout_load_point();
    raster_change_soon_after_start();
    align_after_empty_set();
    raster_change_genlocked();
  endtask

  // FLAGS[1] is raised at most once per line. It is cleared early in an output
  // line that has no words at all, must read 0 before that line ends, and is
  // raised again by the next line without words. The picture fills the
  // raster, so a line that opens with the bar colour is an underflow.
  task automatic check_underflow_once_per_line(udc_settings s);
    logic [79:0] bar;
    logic [31:0] value;
    realtime     line_start;
    real         line_time;
    bar       = bar_word(s);
    line_time = real'(s.raster_h_total) * vout_period;
    forever begin
      @(posedge clk_vout);
      if (vout_valid === 1'b1 && vout_sol === 1'b1 && vout_data === bar) begin
        break;
      end
      if (source.frames_started >= 8) begin
        fail("no output line opened with the bar colour after the late input line");
        return;
      end
    end
    line_start = $realtime;

    #(30.0);
    clear_flags(5'b00010);
    #(20.0);
    read_register(REG_FLAGS, value);
    $display("NOTE FLAGS[1] cleared in a line without words reads %b %0.1f ns after the line start",
             value[1], $realtime - line_start);
    if ($realtime - line_start > line_time - 20.0) begin
      fail("FLAGS[1] was read too late to stay inside the line that was cleared");
    end else if (value[1] !== 1'b0) begin
      fail("FLAGS[1] raised a second time in one output line");
    end

    #(2.0 * line_time);
    check_flag_bits(5'b00010, 5'b00010, "next output line without words");
  endtask

  // A raster below the alignment window, with its frame start 0 clocks after
  // the input frame start has crossed. Each raster frame shows its own input
  // frame with its late words as bar words, and FLAGS[1] is raised.
  task automatic align_below_window();
    udc_input_format next;
    udc_settings     s;
    next = input_format(64, 4, 0, 60, 4, 7, 7, 1, 1);
    for (int index = source.frames_started; index < source.frames_started + 24; index++) begin
      underflow_of[index] = 1;
    end
    restart_block(next);
    s = base_settings();
    set_raster(s, 64, 4, 60, 7, 0.0, 0);
    $display("NOTE %0t: raster at its origin with align_offset 0, below the window", $realtime);
    start_video(s, coefs_for(s), null);
    wait_frames(6);
    check_flag_bits(5'b00011, 5'b00010, "raster below the alignment window");
    clear_flags(5'h1F);
  endtask

  // One input line held back inside a frame
  task automatic test_underflow();
    udc_settings s;
    format       = input_format(64, 16, 0, 40, 4, 19, 19, 1, 1);
    picture_kind = PICTURE_NOISE;
    s            = base_settings();
    set_raster(s, 64, 16, 40, 19, 3.0, -1);
    late_line_of[6]   = 8;
    late_clocks_of[6] = 60;
    underflow_of[6]   = 1;
    min_checked       = 6;

    start_video(s, coefs_for(s), null);
    settle();
    check_underflow_once_per_line(s);
    while (source.frames_started < 8) begin
      @(posedge clk_vin);
    end
    check_flags(5'b00010, "after the late line");
    clear_flags(5'b00010);
    wait_frames(3);
    align_after_input_gap();
    align_below_window();
  endtask

  // ---------------------------------------------------------------------------
  // Raster frames and the input frames they align to
  // ---------------------------------------------------------------------------

  // First enable after power-on, with the GO just after an input frame start.
  // That frame may or may not take the set, and from the first aligned raster
  // frame on each raster frame carries the input frame it aligned to.
  task automatic align_first_enable();
    udc_input_format next;
    udc_settings     s;
    realtime         delay;
    next = input_format(64, 6, 0, 40, 4, 8, 8, 1, 1);
    restart_block(next);
    s = base_settings();
    set_raster(s, 64, 6, 40, 8, 3.0, -1);
    load_bank(coefs_for(s));
    source.running = 1;
    wait_frames(2);
    commit_after_sof(s, 1, 15.0, 21.0, delay);
    wait_commit_done();
    wait_frames(6);
    check_active_bank();
    check_flag_bits(5'b00101, 5'b00000, "first enable just after an input frame start");
    clear_flags(5'h1F);
  endtask

  // Enable to 0 in mid-frame and back to 1 two frames later. The disabled set
  // discards the input, and the first raster frame aligned after the enable
  // shows the input frame it aligned to.
  task automatic align_after_disable();
    udc_input_format next;
    udc_settings     s;
    udc_settings     off;
    logic [31:0]     dropped;
    next = input_format(60, 8, 0, 40, 4, 10, 10, 1, 1);
    restart_block(next);
    s = base_settings();
    set_raster(s, 60, 8, 40, 10, 3.0, -1);
    off        = s.copy();
    off.enable = 0;
    start_video(s, coefs_for(s), null);
    settle();
    wait_frames(2);
    wait_mid_frame(-1);
    commit_settings(off, 0, 0, 0);
    wait_commit_done();
    read_register(REG_DROPPED, dropped);
    wait_frames(1);
    wait_mid_frame(-1);
    check_flag_bits(5'b00001, 5'b00000, "input while the set is disabled");
    expect_register(REG_DROPPED, 32'h0000_FFFF, dropped, "no input word dropped while the set is disabled");
    watch_next_commit("enable after a disabled set");
    commit_settings(s, 0, 0, 0);
    wait_commit_done();
    wait_frames(5);
    check_flag_bits(5'b00101, 5'b00000, "after the enable");
    clear_flags(5'h1F);
  endtask

  // Video-out reset alone, held 0.05, 0.6 and 1.5 input frame periods. Frames
  // are shown again from the frame that the raster aligns to.
  task automatic align_after_vout_reset();
    udc_input_format next;
    udc_settings     s;
    realtime         assert_time;
    real             hold [3];
    next = input_format(60, 4, 0, 40, 4, 6, 6, 1, 1);
    hold = '{0.05, 0.6, 1.5};
    restart_block(next);
    s = base_settings();
    set_horizontal(s, 4, 52, 2, 60);
    set_raster(s, 64, 4, 40, 6, 3.0, -1);
    start_video(s, coefs_for(s), null);
    settle();
    wait_frames(2);
    foreach (hold[n]) begin
      wait_mid_frame(-1);
      assert_reset("vout");
      assert_time = $realtime;
      #(hold[n] * frame_ns());
      release_reset("vout");
      add_window("vout", assert_time, $realtime);
      $display("NOTE %0t: video out held in reset for %0.2f input frame periods", $realtime, hold[n]);
      wait_commit_done();
      wait_frames(4);
    end
    clear_flags(5'b00011);
  endtask

  // Input frame periods without input, then the input in the same phase. The
  // first input frame after each gap must be shown in its raster frame.
  task automatic align_after_input_gap();
    udc_input_format next;
    udc_settings     s;
    int              after_gap [2];
    next = input_format(40, 6, 0, 33, 4, 9, 9, 1, 1);
    restart_block(next);
    s = base_settings();
    set_raster(s, 40, 6, 33, 9, 136.0 / 33.0, 496);
    start_video(s, coefs_for(s), null);
    settle();
    for (int gap = 1; gap <= 2; gap++) begin
      int index;
      index                 = frames_queued + 1;
      late_line_of[index]   = 0;
      late_clocks_of[index] = gap * mean_field_clocks(format);
      extra_lines_of[index] = gap * format.field_total[0];
      after_gap[gap - 1]    = index;
      $display("NOTE input frame %0d follows %0d input frame periods without input", index, gap);
      while (source.frames_started <= index + 3) begin
        @(posedge clk_vin);
      end
      check_flag_bits(5'b00101, 5'b00000, $sformatf("after %0d input frame periods without input", gap));
      clear_flags(5'b00010);
    end
    wait_frames(2);
    foreach (after_gap[n]) begin
      if (!inputs[after_gap[n]].compared) begin
        fail($sformatf("input frame %0d, the first after %0d frame periods without input, was not compared with the model",
                       after_gap[n], n + 1));
      end
    end
  endtask

  // Back from a set with no active lines or no active words. Pictures
  // return with the first frame of the legal set.
  task automatic align_after_empty_set();
    udc_input_format next;
    udc_settings     s;
    udc_settings     empty;
    next = input_format(48, 8, 0, 90, 20, 12, 12, 2, 2);
    restart_block(next);
    s = base_settings();
    set_horizontal(s, 8, 32, 4, 32);
    set_vertical(s, 2, 4, 2, 4);
    set_raster(s, 40, 8, 90, 12, 505.0 / 90.0, 1140);
    start_video(s, coefs_for(s), null);
    settle();
    for (int n = 0; n < 2; n++) begin
      empty = s.copy();
      if (n == 0) begin
        empty.out_height = 0;
      end else begin
        empty.out_width = 0;
      end
      wait_mid_frame(-1);
      commit_settings(empty, 0, 0, 0);
      wait_commit_done();
      check_flag_bits(5'b01000, 5'b01000, "set with no active video");
      clear_flags(5'b01000);
      wait_frames(2);
      wait_mid_frame(-1);
      watch_next_commit(n == 0 ? "set with out_height 0" : "set with out_width 0");
      commit_settings(s, 0, 0, 0);
      wait_commit_done();
      wait_frames(4);
    end
    check_flag_bits(5'b00101, 5'b00000, "after the sets with no active video");
    clear_flags(5'h1F);
  endtask

  // Raster frames that start a few clocks after their input frame starts,
  // inside the alignment window. Each raster frame shows its own input frame.
  task automatic align_soon_after_start(int lines, int h_start);
    udc_input_format next;
    udc_settings     s;
    next = input_format(32, lines, 0, 60, 4, lines + 3, lines + 3, 1, 1);
    restart_block(next);
    s = base_settings();
    set_raster(s, 32, lines, 60, lines + 3, real'(2 * 60 + h_start + 2) / 60.0, 8);
    s.raster_v_start = 2;
    s.raster_h_start = h_start;
    $display("NOTE %0t: progressive 32 x %0d, raster frame 2 clocks after the input frame start",
             $realtime, lines);
    start_video(s, coefs_for(s), null);
    settle();
    wait_frames(6);
    check_flag_bits(5'b00111, 5'b00000, $sformatf("raster frames 2 clocks after 32 x %0d input frames", lines));
    clear_flags(5'h1F);
  endtask

  // Interlaced input whose bottom fields' raster frames start 11 clocks after
  // those fields start. Each field's frame is shown in its own raster frame.
  task automatic align_bottom_field_soon();
    udc_input_format next;
    udc_settings     s;
    next = input_format(44, 4, 1, 120, 8, 7, 6, 1, 1);
    restart_block(next);
    s = base_settings();
    set_raster(s, 44, 8, 60, 13, 258.0 / 120.0, 252);
    $display("NOTE %0t: interlaced 44 x 4 fields, raster at %0d, %0d", $realtime,
             s.raster_h_start, s.raster_v_start);
    start_video(s, coefs_for(s), null);
    settle();
    wait_frames(6);
    check_flag_bits(5'b00111, 5'b00000, "bottom fields whose raster frames start 11 clocks after them");
    clear_flags(5'h1F);
  endtask

  // Interlaced input with the active window at the raster's origin. The
  // frame's first word is the raster frame's first cycle, and vout_field is
  // the parity of that frame's own field.
  task automatic field_parity_at_origin();
    udc_input_format next;
    udc_settings     s;
    next = input_format(32, 4, 1, 100, 8, 7, 6, 1, 1);
    restart_block(next);
    s = base_settings();
    set_raster(s, 32, 8, 50, 13, 2.5, 1000);
    $display("NOTE %0t: interlaced 32 x 4 fields, active window at the raster origin (%0d, %0d)",
             $realtime, s.raster_h_start, s.raster_v_start);
    start_video(s, coefs_for(s), null);
    settle();
    wait_frames(6);
    check_flag_bits(5'b00111, 5'b00000, "active window at the raster origin");
    clear_flags(5'h1F);
  endtask

  // A second commit as soon as the first enable completes, with a raster of
  // other totals and the same frame period. COMMIT[0] must read 1 until the
  // raster frame of the input frame that takes the set has started, and no
  // raster frame changes totals inside itself.
  task automatic vout_load_point();
    udc_input_format next;
    udc_settings     first;
    udc_settings     second;
    logic [31:0]     value;
    realtime         go_time;
    realtime         done_time;
    realtime         limit;
    realtime         load_time;
    next = input_format(32, 6, 0, 48, 4, 12, 12, 2, 2);
    restart_block(next);
    first = base_settings();
    set_raster(first, 32, 6, 48, 12, 140.0 / 48.0, 288);
    second = base_settings();
    set_raster(second, 32, 6, 64, 9, 164.0 / 48.0, 288);
    load_bank(coefs_for(first));
    source.running = 1;
    wait_frames(1);
    wait_mid_frame(-1);
    commit_settings(first, 1, 0, 0);
    limit = $realtime + 4.0 * frame_ns();
    do begin
      read_register(REG_COMMIT, value);
    end while (value[0] && $realtime < limit);
    watch_next_commit("second commit right after the first enable");
    commit_settings(second, 0, 0, 0);
    go_time = $realtime;
    limit   = $realtime + 4.0 * frame_ns();
    do begin
      read_register(REG_COMMIT, value);
    end while (value[0] && $realtime < limit);
    done_time = $realtime;
    load_time = -1.0;
    foreach (inputs[n]) begin
      if (load_time < 0.0 && inputs[n].start_time > go_time) begin
        load_time = inputs[n].start_time + real'(second.align_offset / 4) * vout_period;
      end
    end
    $display("NOTE %0t: second commit done %0.1f ns after its GO", $realtime, done_time - go_time);
    if (load_time < 0.0 || done_time < load_time) begin
      fail($sformatf("COMMIT[0] read 0 %0.1f ns after the GO, before the raster frame of the input frame that takes the set",
                     done_time - go_time));
    end
    wait_frames(4);
    check_flag_bits(5'b00101, 5'b00000, "after the second commit");
    clear_flags(5'h1F);
  endtask

  // Rasters of a phase measured at the ports from the next raster frame on
  function automatic void watch_places(udc_settings first, udc_settings second);
    place_sets.delete();
    place_sets.push_back(first);
    place_sets.push_back(second);
    place_known  = '{0, 0};
    place_last   = null;
    place_frames = 0;
    place_watch  = 1;
  endfunction

  function automatic void end_place_watch(int least, string phase);
    place_watch = 0;
    $display("NOTE %s: %0d raster frames measured at the ports", phase, place_frames);
    if (place_frames < least) begin
      fail($sformatf("%s: %0d raster frames measured at the ports, at least %0d expected", phase,
                     place_frames, least));
    end
  endfunction

  // Stage a set, then GO one input line after a top field start
  task automatic commit_after_top_line(udc_settings s);
    udc_settings staged;
    realtime     top_time;
    staged = s.copy();
    staged.derive();
    stage_settings(staged, 0);
    forever begin
      @(posedge clk_vin);
      if (vin_sof === 1'b1 && vin_field === 1'b0) begin
        break;
      end
    end
    top_time = $realtime;
    #(line_ns() - 2.0 * FABRIC_PERIOD);
    commit_staged(staged, 0, 0);
    $display("NOTE %0t: GO data phase ended %0.1f ns after the top field start of input frame %0d",
             $realtime, $realtime - top_time, inputs[inputs.size() - 1].index);
  endtask

  // Interlaced fields whose bottom raster frames start before those fields,
  // and sets of another raster with the same frame period, each committed one
  // input line after a top field start. The next top field takes each set,
  // every raster frame runs one set whole, and the raster keeps its place.
  task automatic raster_change_after_top_field();
    udc_input_format next;
    udc_settings     first;
    udc_settings     second;
    next = input_format(36, 3, 1, 144, 8, 6, 5, 1, 1);
    restart_block(next);
    first = base_settings();
    set_raster(first, 36, 6, 66, 12, 277.0 / 144.0, 28);
    second = first.copy();
    set_raster(second, 36, 6, 72, 11, 277.0 / 144.0, 28);
    $display("NOTE %0t: interlaced 36 x 3 fields, raster 66 x 12 at (%0d, %0d) and 72 x 11 at (%0d, %0d)",
             $realtime, first.raster_h_start, first.raster_v_start, second.raster_h_start,
             second.raster_v_start);
    start_video(first, coefs_for(first), null);
    settle();
    watch_places(first, second);
    wait_frames(4);
    watch_next_commit("change to a 72 x 11 raster one line after a top field start");
    commit_after_top_line(second);
    wait_commit_done();
    wait_frames(4);
    watch_next_commit("change to a 66 x 12 raster one line after a top field start");
    commit_after_top_line(first);
    wait_commit_done();
    wait_frames(4);
    end_place_watch(10, "raster changes one line after a top field start");
    check_flag_bits(5'b00111, 5'b00000, "raster changes one line after a top field start");
    clear_flags(5'h1F);
  endtask

  // Progressive frames whose raster frames start 2 clocks after their starts
  // have crossed, and a set with other raster totals and another active
  // window start, committed there and back.
  task automatic raster_change_soon_after_start();
    udc_input_format next;
    udc_settings     first;
    udc_settings     second;
    next = input_format(32, 6, 0, 60, 4, 9, 9, 1, 1);
    restart_block(next);
    first = base_settings();
    set_raster(first, 32, 6, 60, 9, 138.0 / 60.0, 8);
    second = first.copy();
    set_raster(second, 32, 6, 54, 10, 154.0 / 60.0, 8);
    $display("NOTE %0t: progressive 32 x 6, raster 60 x 9 at (%0d, %0d) and 54 x 10 at (%0d, %0d)",
             $realtime, first.raster_h_start, first.raster_v_start, second.raster_h_start,
             second.raster_v_start);
    start_video(first, coefs_for(first), null);
    settle();
    watch_places(first, second);
    wait_frames(3);
    wait_mid_frame(-1);
    watch_next_commit("change to a 54 x 10 raster 2 clocks after the input frame start");
    commit_settings(second, 0, 0, 0);
    wait_commit_done();
    wait_frames(3);
    wait_mid_frame(-1);
    watch_next_commit("change to a 60 x 9 raster 2 clocks after the input frame start");
    commit_settings(first, 0, 0, 0);
    wait_commit_done();
    wait_frames(4);
    end_place_watch(8, "raster changes 2 clocks after the input frame start");
    check_flag_bits(5'b00111, 5'b00000, "raster changes 2 clocks after the input frame start");
    clear_flags(5'h1F);
  endtask

  // clk_vout at 148.35 MHz, genlocked so that an input frame of 963 clk_vin
  // cycles lasts exactly 962 clk_vout cycles, with a clk_vout edge 13 ps
  // ahead of each clk_vin edge that writes a frame start. Vout then samples
  // the settings tag after four clk_vin edges rather than three, so a tag
  // that does not hold its value between frame starts is read inverted. A
  // set with other raster totals is committed mid-frame.
  task automatic raster_change_genlocked();
    udc_input_format next;
    udc_settings     first;
    udc_settings     second;
    realtime         last_sof;
    longint          start_ps;
    longint          period_ps;
    longint          turns;
    longint          lead_ps;
    next = input_format(32, 6, 0, 107, 4, 9, 9, 1, 1);
    restart_block(next);
    vout_period = VOUT_GENLOCK;

    // Phase of clk_vout against the frame starts
    source.running = 1;
    last_sof       = sof_sampled;
    while (sof_sampled == last_sof) begin
      @(posedge clk_vin);
    end
    start_ps     = picoseconds(sof_sampled + VIN_PERIOD) - 13;
    period_ps    = picoseconds(vout_period);
    turns        = (picoseconds($realtime) + 3 * period_ps - start_ps) / period_ps + 1;
    vout_rise_at = real'(start_ps + turns * period_ps) / 1000.0;
    while ($realtime <= vout_rise_at) begin
      @(posedge clk_vout);
    end
    last_sof = sof_sampled;
    while (sof_sampled == last_sof) begin
      @(posedge clk_vin);
    end
    lead_ps = picoseconds(sof_sampled + VIN_PERIOD) - picoseconds(vout_rose);
    lead_ps = ((lead_ps % period_ps) + period_ps) % period_ps;
    $display("NOTE %0t: clk_vout rose %0d ps ahead of the clk_vin edge that writes the frame start",
             $realtime, lead_ps);
    if (lead_ps < 1 || lead_ps > 26) begin
      fail($sformatf("clk_vout rose %0d ps ahead of a frame start's clk_vin edge, not 1 to 26 ps", lead_ps));
    end

    first = base_settings();
    set_raster(first, 32, 6, 74, 13, 460.0 / 107.0, 8);
    second = first.copy();
    set_raster(second, 32, 6, 37, 26, 460.0 / 107.0, 8);
    $display("NOTE %0t: clk_vout %0.3f ns from %0t, progressive 32 x 6, raster 74 x 13 at (%0d, %0d) and 37 x 26 at (%0d, %0d)",
             $realtime, vout_period, vout_rise_at, first.raster_h_start, first.raster_v_start,
             second.raster_h_start, second.raster_v_start);
    start_video(first, coefs_for(first), null);
    settle();
    watch_places(first, second);
    wait_frames(2);
    wait_mid_frame(-1);
    watch_next_commit("change to a 37 x 26 raster on a genlocked clk_vout");
    commit_settings(second, 0, 0, 0);
    wait_commit_done();
    wait_frames(3);
    end_place_watch(5, "raster change on a genlocked clk_vout");
    check_flag_bits(5'b00111, 5'b00000, "raster change on a genlocked clk_vout");
    clear_flags(5'h1F);
  endtask

  // One extra input line moves the next frame start by more than half a line
  task automatic test_drift();
    udc_settings s;
    realtime     drift_time;
    format       = input_format(48, 8, 0, 32, 2, 9, 9, 1, 1);
    picture_kind = PICTURE_NOISE;
    s            = base_settings();
    set_raster(s, 48, 8, 32, 9, 3.0, -1);
    extra_lines_of[6] = 1;
    min_checked       = 6;

    start_video(s, coefs_for(s), null);
    settle();
    while (source.frames_started < 7) begin
      @(posedge clk_vin);
    end
    drift_time = $realtime;
    add_window("drift", drift_time, drift_time + 1.0e9);
    wait_frames(2);
    check_flag_bits(5'b00100, 5'b00100, "after the extra line");
    wait_mid_frame(-1);
    windows[windows.size() - 1].end_time = $realtime;
    commit_settings(s, 0, 1, 0);
    wait_commit_done();
    wait_frames(2);
    clear_flags(5'b00110);
    wait_frames(4);
    clear_flags(5'h1F);
    align_first_enable();
    align_after_disable();
    align_soon_after_start(6, 16);
    align_soon_after_start(14, 14);
    align_bottom_field_soon();
    field_parity_at_origin();
    raster_change_after_top_field();
  endtask

  // Core reset during a coefficient write, with bursts in flight
  task automatic test_reset_core();
    udc_settings s;
    udc_coefs    content;
    udc_coefs    softened;
    udc_coefs    retuned;
    udc_coefs    refused;
    logic [31:0] value;
    logic [31:0] second_word;
    bit          error;
    int          id;
    int          idle;
    int          cycles;
    realtime     assert_time;
    realtime     release_time;
    realtime     limit;
    int          started;
    format       = input_format(48, 12, 1, 110, 8, 14, 13, 1, 1);
    picture_kind = PICTURE_SCENE;
    s            = base_settings();
    set_raster(s, 48, 24, 55, 27, 2.0, -1);
    axi.interleave = 1;
    min_checked    = 8;
    content        = coefs_for(s);

    // The idle bank softens at phase 0 and is shown after the last swap
    softened = content.copy();
    softened.set_tap(0, htaps / 2 - 2, 64);
    softened.set_tap(0, htaps / 2 - 1, 384);
    softened.set_tap(0, htaps / 2, 64);
    start_video(s, content, softened);
    settle();
    wait_frames(4);

    // Bursts in flight, then a coefficient write waiting on the core
    wait_mid_frame(0);
    for (int n = 0; n < 4000 && !(axi.reads.size() >= 2 && axi.write_bursts.size() != 0); n++) begin
      @(posedge clk_mem);
    end
    id = ahb.post(1, REG_COEF + 32 * 5 + 4 * 3, content.bus_word(5, 3) ^ 32'h0000_0100, 3'd2);
    while (!(ahb.data_active && ahb.data_request.id == id && ahb_hreadyout === 1'b0)) begin
      @(posedge clk_fabric);
    end
    rst_core_n  = 0;
    assert_time = $realtime;
    add_window("core", assert_time, assert_time + 3.0 * frame_ns());
    fork
      begin
        #(30.0);
        axi.quiet = 1;
      end
    join_none
    ahb.collect(id, value, error);
    cycles = int'(($realtime - assert_time) / FABRIC_PERIOD);
    $display("NOTE coefficient write during core reset: %s after %0d fabric cycles", response_name(error), cycles);
    if (cycles > 40) begin
      fail($sformatf("coefficient write held for %0d cycles after the core reset", cycles));
    end

    // The acknowledge may already be on its way when the reset lands, so the
    // word is left unknown whatever the response. No frame reads phase 5.
    banks[1 - active_bank].forget(5, 3);
    if (error) begin
      check_flag_bits(5'b10000, 5'b10000, "ERROR response given");
      clear_flags(5'b10000);
    end

    // Writes refused from here on are modelled as landing in the bank that the
    // reload restores, to name that case if a later frame shows them.
    if (active_bank != 1) begin
      fail("bank 1 is not active before the core reset, so its restore goes unchecked");
    end
    refused = banks[active_bank].copy();
    refused.set_tap(0, 1, 16);
    refused.set_tap(0, 4, 24);
    refused.set_tap(0, TAP_CHROMA_A, 32);
    alternative       = refused;
    alternative_index = active_bank;
    alternative_note  = "with the coefficient writes that got ERROR around the core reset";

    // Core held in reset
    #(500.0);
    check_reset_status(0, 1, "core held in reset");
    read_register(REG_COMMIT, value);
    if (value[0] !== 1'b1 || value[4] !== 1'b0) begin
      fail($sformatf("core held in reset: COMMIT 0x%02h, expected commit pending and active bank 0",
                     value[7:0]));
    end
    expect_refused(REG_COEF + 4, refused.bus_word(0, 1), "coefficient write while the core is in reset");
    expect_refused(REG_COMMIT, 32'h0000_0001, "GO while the core is in reset");

    // Coefficient write in the first fabric cycle after the release, which
    // comes in mid-frame so that the reload is still half a frame away
    #(2.0 * frame_ns());
    wait_mid_frame(-1);
    @(negedge clk_fabric);
    id = ahb.post(1, REG_COEF, refused.bus_word(0, 0), 3'd2);
    release_reset("fabric_edge_core");
    release_time = $realtime;
    restart_after  = release_time;
    restart_fields = 1;
    resync_history = 1;
    windows[windows.size() - 1].end_time = release_time;
    started = source.frames_started;
    fork
      begin
        while (source.frames_started == started) begin
          @(posedge clk_vin);
        end
        axi.quiet = 0;
      end
      first_write_after_core_reset();
    join_none
    ahb.collect(id, value, error);
    $display("NOTE coefficient write in the first cycle after the core reset: %s", response_name(error));
    if (!error) begin
      fail("coefficient write in the first cycle after the core reset: OKAY, expected ERROR");
    end else begin
      check_flag_bits(5'b10000, 5'b10000, "ERROR response to the first-cycle write");
      clear_flags(5'b10000);
    end

    // Fabric sees the core leave reset
    limit = $realtime + 2000.0;
    forever begin
      read_register(REG_STATUS, value);
      if (!value[0] || $realtime > limit) begin
        break;
      end
    end
    if (value[0]) begin
      fail("STATUS[0] still reads 1 2 us after the core reset");
    end

    // Bank 1 is restored by a pending swap at the first input frame start
    read_register(REG_COMMIT, value);
    if (source.frames_started != started) begin
      fail("an input frame started before the pending restore was read, so it goes unchecked");
    end else if (value[1:0] !== 2'b11 || value[4] !== 1'b0) begin
      fail($sformatf("%s: COMMIT 0x%02h, expected swap and commit pending and active bank 0",
                     "core out of reset before its reload", value[7:0]));
    end
    expect_refused(REG_COEF + 4 * 3, refused.bus_word(0, 3), "coefficient write while bank 1 is restored");
    expect_refused(REG_COMMIT, 32'h0000_0001, "GO before the core has reloaded");
    if (source.frames_started != started) begin
      fail("an input frame started before the refused writes were made, so they prove nothing");
    end

    // Restore done
    limit = $realtime + 3.0 * frame_ns();
    forever begin
      read_register(REG_COMMIT, value);
      if (value[1:0] == 2'b00 || $realtime > limit) begin
        break;
      end
      #(200.0);
    end
    $display("NOTE %0t: core reload done, COMMIT 0x%02h", $realtime, value[7:0]);
    if (value[1:0] !== 2'b00) begin
      fail($sformatf("COMMIT 0x%02h three frames after the core reset: the reload never completed", value[7:0]));
    end
    check_active_bank();

    // Once STATUS[0] and COMMIT[1] read 0, a write of the vertical taps (word 6) must get OKAY
    idle    = 1 - active_bank;
    retuned = banks[idle].copy();
    retuned.set_tap(0, TAP_VERTICAL, 32);
    retuned.set_tap(0, TAP_VERTICAL + 1, 480);
    second_word = retuned.bus_word(0, 6);
    ahb.write(REG_COEF + 4 * 6, second_word, error);
    if (error) begin
      fail("coefficient write after STATUS[0] and COMMIT[1] read 0: ERROR response");
    end else begin
      banks[idle].write_bus_word(0, 6, second_word);
    end
    wait_frames(2);
    check_reset_status(0, 0, "core out of reset");
    check_active_bank();
    wait_frames(3);

    // Swap onto the bank written after the reset
    wait_mid_frame(1);
    commit_settings(s, 1, 0, 0);
    wait_commit_done();
    check_active_bank();
    wait_frames(3);
    clear_flags(5'b00011);
    wait_frames(2);
    if (bar_frames_checked == 0) begin
      fail("no output frame fell wholly inside the core reset");
    end

    // Core resets against coefficient writes, COMMIT through the restore of
    // bank 1, and resets of two clk_core cycles in progressive frames
    sweep_reset_against_write(s);
    for (int attempt = 0; attempt < RESTORE_ATTEMPTS; attempt++) begin
      read_commit_through_restore(attempt);
    end
    core_reset_on_write_burst();
    switch_to_progressive(s);
    short_resets("core", 8);
  endtask

  // A core reset as the address of a field line's write burst is accepted.
  // The reset reaches the memory side within about 8 ns (two clk_core cycles
  // at the pin, then two clk_mem cycles of crossing), so beats presented from
  // 15 ns on carry WSTRB 0. WREADY is lowered so that the burst outlasts that.
  task automatic core_reset_on_write_burst();
    realtime assert_time;
    realtime release_time;
    int      owed;
    wait_mid_frame(0);
    axi.ready_percent = 20;
    do begin
      @(posedge clk_mem);
    end while (!(axi_awvalid === 1'b1 && axi_awready));
    fork
      begin
        #(15.0);
        owed       = 16 * axi.aw_count - axi.w_count;
        axi.quiet  = 1;
      end
    join_none
    pulse_core_reset(200.0, assert_time, release_time);
    axi.quiet         = 0;
    axi.ready_percent = 60;
    $display("NOTE %0t: core reset on a write burst, %0d beats owed 15 ns after it", $realtime, owed);
    if (owed <= 0) begin
      fail("the core reset met no write burst, so the WSTRB of its beats goes unchecked");
    end
    wait_commit_done();
    wait_frames(2);
    clear_flags(5'b00011);
  endtask

  // The core reset flushed the write ring and queue, so the first write burst
  // after the release is the first burst of line 0 of the next field
  task automatic first_write_after_core_reset();
    realtime limit;
    bit      at_base;
    limit = $realtime + 3.0 * frame_ns();
    do begin
      @(posedge clk_mem);
    end while (!(axi_awvalid === 1'b1 && axi_awready) && $realtime < limit);
    if (!(axi_awvalid === 1'b1 && axi_awready)) begin
      fail("no write burst within three frames after the core reset");
    end else if (!axi.regions_known) begin
      fail("field buffers unknown, so the first write burst after the core reset goes unchecked");
    end else begin
      at_base = 0;
      for (int b = 0; b < 3; b++) begin
        if (longint'(axi_awaddr) == axi.region_low[b]) begin
          at_base = 1;
        end
      end
      $display("NOTE %0t: first write burst after the core reset at 0x%010h", $realtime, axi_awaddr);
      if (!at_base) begin
        fail($sformatf("first write burst after the core reset at 0x%010h, not at the start of a field buffer",
                       axi_awaddr));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Core reset against a coefficient write
  // ---------------------------------------------------------------------------

  localparam int  SWEEP_TRIALS   = 48;
  localparam real SWEEP_FIRST_NS = 8.0;
  localparam real SWEEP_STEP_NS  = 0.5;
  localparam real SWEEP_HOLD_NS  = 100.0;

  // Model output of a frame with another coefficient bank
  function automatic udc_frame model_with_bank(udc_sent_frame frame, udc_coefs bank);
    udc_frame picture;
    picture = frame.cfg.interlaced ?
              deinterlace(frame.picture, frame.parity, frame.previous, frame.older, frame.cfg.motion_shift) :
              frame.picture;
    return convert(picture, frame.cfg, bank, htaps);
  endfunction

  function automatic bit column_matches(udc_output_frame out, udc_frame expected, int x, int height);
    int position;
    int line;
    int seen;
    position = 0;
    line     = -1;
    seen     = 0;
    foreach (out.word[n]) begin
      if (out.word_line[n] != line) begin
        line     = out.word_line[n];
        position = 0;
      end
      if (line < height && position == x / 4) begin
        if (out.word[n][20 * (x % 4) +: 20] !== expected.get(x, line)) begin
          return 0;
        end
        seen = seen + 1;
      end
      position = position + 1;
    end
    return seen == height;
  endfunction

  // Coefficient writes to the idle bank, each met by a core reset that falls
  // a swept delay after the clk_fabric edge that samples its address phase.
  // Trial n rewrites coefficient 0 of phase n by 512. Under the set that the
  // swap then commits, output pixel n alone uses phase n, so each column of
  // the first frame shows what one write left in the bank: the new word after
  // OKAY, the old one after ERROR.
  task automatic sweep_reset_against_write(udc_settings s);
    udc_settings  spread;
    udc_coefs     original;
    udc_coefs     landed;
    logic [31:0]  word     [SWEEP_TRIALS];
    bit           refused  [SWEEP_TRIALS];
    real          delay    [SWEEP_TRIALS];
    logic [31:0]  addr;
    logic [31:0]  value;
    bit           error;
    int           id;
    int           idle;
    int           okay_count;
    int           error_count;
    int           first;
    realtime      address_time;
    realtime      assert_time;
    realtime      release_time;
    realtime      limit;
    string        reason;
    udc_output_frame out;
    udc_sent_frame   frame;
    udc_frame        expected;
    udc_frame        unwritten;
    udc_frame        written;

    if (active_bank != 0) begin
      fail("bank 0 is not active before the write sweep, so the trials would wait for a restore");
      return;
    end
    idle     = 1 - active_bank;
    original = banks[idle].copy();
    landed   = banks[idle].copy();
    wait_frames(1);

    // Trials
    okay_count  = 0;
    error_count = 0;
    for (int n = 0; n < SWEEP_TRIALS; n++) begin
      udc_coefs changed;
      changed = banks[idle].copy();
      changed.set_tap(n, 0, changed.tap(n, 0) + 512);
      word[n]  = changed.bus_word(n, 0);
      delay[n] = SWEEP_FIRST_NS + real'(n) * SWEEP_STEP_NS;
      addr     = REG_COEF + 32 * n;
      id       = ahb.post(1, addr, word[n], 3'd2);
      forever begin
        @(posedge clk_fabric);
        if (ahb_hsel === 1'b1 && ahb_htrans === 2'b10 && ahb_hwrite === 1'b1 && ahb_haddr === addr &&
            ahb_hready === 1'b1) begin
          break;
        end
      end
      address_time = $realtime;
      #(delay[n]);
      rst_core_n  = 0;
      assert_time = $realtime;
      ahb.collect(id, value, error);
      refused[n] = error;
      if (error) begin
        error_count = error_count + 1;
      end else begin
        okay_count = okay_count + 1;
        banks[idle].write_bus_word(n, 0, word[n]);
      end
      landed.write_bus_word(n, 0, word[n]);
      $display("NOTE write sweep trial %0d: core reset %0.2f ns after the address phase, %s after %0.1f ns",
               n, delay[n], response_name(error), $realtime - address_time);
      if ($realtime - assert_time < SWEEP_HOLD_NS) begin
        #(SWEEP_HOLD_NS - ($realtime - assert_time));
      end
      release_reset("core");
      release_time = $realtime;
      add_window("core", assert_time, release_time);

      // Fabric sees the core leave reset
      limit = $realtime + 1000.0;
      forever begin
        read_register(REG_STATUS, value);
        if (!value[0] || $realtime > limit) begin
          break;
        end
      end
      if (value[0]) begin
        fail("STATUS[0] still reads 1 1 us after a core reset of the write sweep");
      end
    end
    restart_after  = release_time;
    restart_fields = 1;
    resync_history = 1;
    $display("NOTE write sweep: %0d writes OKAY, %0d ERROR", okay_count, error_count);
    if (okay_count == 0 || error_count == 0) begin
      fail("the write sweep did not cross from ERROR to OKAY, so the race went unchecked");
    end
    check_flag_bits(5'b10000, error_count > 0 ? 5'b10000 : 5'b00000, "after the write sweep");
    clear_flags(5'b10000);

    // Reload done, then GO with SWAP onto the written bank
    limit = $realtime + 3.0 * frame_ns();
    forever begin
      read_register(REG_COMMIT, value);
      if (value[1:0] == 2'b00 || $realtime > limit) begin
        break;
      end
      #(200.0);
    end
    if (value[1:0] !== 2'b00) begin
      fail($sformatf("COMMIT 0x%02h three frames after the write sweep: the reload never completed", value[7:0]));
    end
    spread        = s.copy();
    spread.h_step = ONE + ONE / 64;
    spread.h_init = 0;
    reason        = "swap onto the bank written in the core reset sweep";
    first         = inputs.size();
    wait_mid_frame(-1);
    watch_next_commit(reason);
    commit_settings(spread, 1, 0, 0);
    wait_commit_done();
    check_active_bank();

    // First frame of the swap, column by column
    frame = null;
    limit = $realtime + 4.0 * frame_ns();
    while (frame == null && $realtime < limit) begin
      @(posedge clk_vout);
      for (int n = first; n < inputs.size(); n++) begin
        if (inputs[n].first_of == reason && inputs[n].compared) begin
          frame = inputs[n];
        end
      end
    end
    if (frame == null || last_output == null) begin
      fail("the first frame after the swap onto the swept bank was not compared");
      return;
    end
    out       = last_output;
    expected  = expected_frame(frame);
    unwritten = model_with_bank(frame, original);
    written   = model_with_bank(frame, landed);
    for (int n = 0; n < SWEEP_TRIALS; n++) begin
      string outcome;
      if (column_matches(out, expected, n, frame.cfg.out_height)) begin
        continue;
      end
      if (column_matches(out, refused[n] ? written : unwritten, n, frame.cfg.out_height)) begin
        outcome = refused[n] ? "the new word" : "the old word";
      end else begin
        outcome = "neither word";
      end
      fail($sformatf("write sweep trial %0d: coefficient write with the core reset %0.2f ns after its address phase got %s, but the bank holds %s (output pixel %0d of input frame %0d)",
                     n, delay[n], response_name(refused[n]), outcome, n, frame.index));
    end
  endtask

  // ---------------------------------------------------------------------------
  // COMMIT read back to back through a core reset
  // ---------------------------------------------------------------------------

  localparam int RESTORE_ATTEMPTS = 2;
  localparam int RESTORE_READS    = 4000;

  // Core reset asserted at a core clock edge and held for a time
  task automatic pulse_core_reset(real hold_ns, output realtime assert_time, output realtime release_time);
    wait_edge("core");
    rst_core_n  = 0;
    assert_time = $realtime;
    #(hold_ns);
    release_reset("core");
    release_time = $realtime;
    add_window("core", assert_time, release_time);
    restart_after  = release_time;
    restart_fields = 1;
    resync_history = 1;
  endtask

  // With bank 1 active, a core reset near the end of a field and COMMIT read
  // in every fabric cycle until the reload has restored the bank. Once a read
  // has shown the restore as a pending swap (COMMIT[1:0] = 3 with bank 0),
  // bank 0 may show only with that pending swap, and bank 1 once shown stays.
  task automatic read_commit_through_restore(int attempt);
    logic [31:0] value;
    logic [7:0]  previous;
    bit          error;
    int          id        [$];
    int          reads;
    bit          restoring;
    bit          restored;
    bit          done;
    realtime     assert_time;
    realtime     release_time;
    string       shown;

    if (active_bank != 1) begin
      fail("bank 1 is not active before the COMMIT read-back, so the restore goes unchecked");
      return;
    end
    forever begin
      @(posedge clk_vin);
      if (source.current != null && source.in_active_line && source.active_line == format.lines - 1 &&
          source.current.parity == attempt % 2) begin
        break;
      end
    end

    // Three reads in flight keep the bus busy in every cycle
    for (int k = 0; k < 3; k++) begin
      id.push_back(ahb.post(0, REG_COMMIT, '0, 3'd2));
    end
    pulse_core_reset(100.0, assert_time, release_time);
    restoring = 0;
    restored  = 0;
    done      = 0;
    previous  = 8'hFF;
    shown     = "";
    for (reads = 0; reads < RESTORE_READS && !done; reads++) begin
      ahb.collect(id.pop_front(), value, error);
      id.push_back(ahb.post(0, REG_COMMIT, '0, 3'd2));
      if (error) begin
        fail("COMMIT read through the core reset: ERROR response");
      end
      if (value[7:0] != previous) begin
        shown    = {shown, (shown == "") ? "" : " ", $sformatf("0x%02h", value[7:0])};
        previous = value[7:0];
      end
      if (!value[4] && value[1:0] == 2'b11) begin
        if (restored) begin
          fail($sformatf("COMMIT read-back %0d: 0x%02h after bank 1 was shown restored", attempt, value[7:0]));
        end
        restoring = 1;
      end else if (restoring && !value[4]) begin
        fail($sformatf("COMMIT read-back %0d: 0x%02h shows bank 0 without the pending swap of the restore",
                       attempt, value[7:0]));
      end else if (restoring && value[4]) begin
        restored = 1;
        done     = (value[1:0] == 2'b00);
      end
    end
    while (id.size() != 0) begin
      ahb.collect(id.pop_front(), value, error);
    end
    $display("NOTE COMMIT read-back %0d after the core reset at %0t: %0d back-to-back reads show %s",
             attempt, assert_time, reads, shown);
    if (!restoring) begin
      fail($sformatf("COMMIT read-back %0d never showed the restore as a pending swap", attempt));
    end else if (!done) begin
      fail($sformatf("COMMIT read-back %0d: bank 1 not restored with nothing pending within %0d reads",
                     attempt, RESTORE_READS));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Resets of the documented minimum length
  // ---------------------------------------------------------------------------

  // Interlaced 48 x 12 fields become progressive 48 x 12 frames of the same
  // period and frame start at the end of a bottom field, so the raster keeps
  // its period and phase and still trails the input by 1.5 lines. The set is
  // the run's own, progressive and enlarged 2:1 vertically.
  task automatic switch_to_progressive(udc_settings s);
    udc_settings     frames;
    udc_input_format progressive;
    progressive = input_format(48, 12, 0, 99, 19, 15, 15, 1, 1);
    if (mean_field_clocks(progressive) != mean_field_clocks(format)) begin
      fail("progressive format does not keep the input frame period");
    end
    frames            = s.copy();
    frames.interlaced = 0;
    set_vertical(frames, 0, 12, 0, 24);

    // The bottom field's raster offset is not that of a progressive frame, so
    // it is left out of the checks
    wait_mid_frame(1);
    commit_settings(frames, 0, 0, 0);
    source.current.clean = 0;
    forever begin
      @(negedge clk_vin);
      if (source.frame_clock == source.frame_clocks) begin
        break;
      end
    end
    format        = progressive;
    source.format = progressive;
    source.pending.delete();
    for (int k = 0; k < 2; k++) begin
      udc_sent_frame frame;
      frame         = new();
      frame.parity  = 0;
      frame.picture = make_picture(picture_kind, format, frames_queued, 0, seed);
      source.pending.push_back(frame);
      frames_queued = frames_queued + 1;
    end
    wait_commit_done();
    wait_frames(2);
    check_flags(5'b00000, "progressive frames before the short core resets");
  endtask

  // Waits until the input frame has been compared, or its output is overdue
  task automatic await_compared(int index);
    realtime limit;
    limit = $realtime + 2.0 * frame_ns() + 2000.0;
    while ($realtime < limit && !(index < inputs.size() && inputs[index].compared)) begin
      @(posedge clk_vout);
    end
  endtask

  // Input frames whose output a short reset at the given time may cut are
  // left out of the checks, up to the first frame after the reset
  function automatic void leave_out_frames(realtime pulse_time, int target);
    udc_sent_frame upcoming [$];
    int            index;
    foreach (inputs[n]) begin
      if (inputs[n].start_time + offset_ns(inputs[n].cfg) + frame_ns() + 1000.0 > pulse_time) begin
        inputs[n].clean = 0;
      end
    end
    foreach (source.sent[n]) begin
      source.sent[n].clean = 0;
    end
    index = source.frames_started;
    if (source.current != null && source.current.index != source.frames_started - 1) begin
      upcoming.push_back(source.current);
    end
    foreach (source.pending[n]) begin
      upcoming.push_back(source.pending[n]);
    end
    foreach (upcoming[n]) begin
      if (index < target) begin
        upcoming[n].clean = 0;
      end
      index = index + 1;
    end
  endfunction

  // Reset of one domain low for exactly two cycles of its clock, at random
  // points of input frames. The first half of the resets fall between the
  // start of the frame's raster frame and its first active output word, while
  // the output FIFO holds the frame's first words, and the second half cover
  // the rest of the frame, each in its own equal part of the time. The first
  // input frame that starts at least a line after a reset must equal the
  // model, and the next reset falls once that frame has been compared.
  task automatic short_resets(string domain, int count);
    int      target;
    int      failed_before;
    int      frame_index;
    realtime frame_start;
    realtime next_start;
    realtime ready_time;
    realtime pulse_time;
    realtime assert_time;
    realtime release_time;
    real     raster;
    real     lead;
    real     part;
    real     offset;
    for (int k = 0; k < count; k++) begin
      raster     = real'(commit_cfg[commit_cfg.size() - 1].align_offset / 4) * vout_period;
      lead       = offset_ns(commit_cfg[commit_cfg.size() - 1]);
      part       = real'(k % (count / 2)) + real'($urandom_range(0, 999)) / 1000.0;
      offset     = (k < count / 2) ? raster + (lead - raster) * part / real'(count / 2) :
                                     lead + (frame_ns() - lead) * part / real'(count / 2);
      ready_time = $realtime + 600.0;
      forever begin
        while (source.current == null || source.current.index != source.frames_started - 1) begin
          @(posedge clk_vin);
        end
        frame_index = source.frames_started - 1;
        frame_start = source.current.start_time;
        next_start  = frame_start +
                      real'(format.field_total[source.current.parity] * format.line_total) * VIN_PERIOD;
        pulse_time  = (frame_start + offset < next_start - 50.0) ? frame_start + offset : next_start - 50.0;
        if (pulse_time >= ready_time) begin
          break;
        end
        wait_frames(1);
      end
      #(pulse_time - $realtime);
      assert_reset(domain);
      assert_time = $realtime;
      repeat (2) begin
        wait_edge(domain);
      end
      drive_reset(domain, 1);
      release_time = $realtime;
      target       = source.frames_started;
      if (next_start - release_time < line_ns()) begin
        target = target + 1;
      end
      leave_out_frames(assert_time, target);
      if (domain == "core") begin
        restart_fields = format.interlaced;
      end
      restart_after  = release_time;
      resync_history = format.interlaced;
      failed_before  = frames_failed;
      await_compared(target);
      $display("NOTE short %s reset %0d at %0t, %0.0f ns after the start of input frame %0d: input frame %0d %s",
               domain, k, assert_time, assert_time - frame_start, frame_index, target,
               (target < inputs.size() && inputs[target].compared && frames_failed == failed_before) ?
               "equals the model" : "is wrong or missing");
      if (target >= inputs.size() || !inputs[target].compared) begin
        fail($sformatf("rst_%s_n low for two cycles (reset %0d): input frame %0d, the first after it, was not compared",
                       domain, k, target));
      end else if (frames_failed != failed_before) begin
        fail($sformatf("rst_%s_n low for two cycles (reset %0d): input frame %0d, the first after it, differs from the model",
                       domain, k, target));
      end
    end

    // Frames that the resets cut underflow, and input words meet a full FIFO
    wait_frames(1);
    clear_flags(5'b00011);
  endtask

  // AWREADY is held low for some line periods from the first word of a field
  // line, so that the write bursts of those lines wait in the block and the
  // write path backs up toward the deinterlacer. No pixel may be lost, in DRAM
  // or at the output. The hold ends as a line starts, and the input FIFO takes
  // the words that arrive before the deinterlacer runs again. The held bursts
  // must leave right after the release, or the hold found nothing to hold.
  task automatic hold_write_addresses(int first_line, int lines);
    int issued;
    forever begin
      @(posedge clk_vin);
      if (source.current != null && source.in_active_line && source.active_line == first_line) begin
        break;
      end
    end
    axi.hold_aw = 1;
    #(real'(lines) * line_ns());
    axi.hold_aw = 0;
    issued = axi.aw_count;
    #(400.0);
    $display("NOTE %0d write bursts accepted in the first 400 ns after AW was held for %0d lines",
             axi.aw_count - issued, lines);
    if (axi.aw_count - issued < 4) begin
      fail("the write queue was not full when AW was released, so the write path never stalled");
    end
  endtask

  // Memory reset with a write burst open and reads outstanding
  task automatic test_reset_mem();
    udc_settings s;
    realtime     assert_time;
    int          n;
    format       = input_format(48, 12, 1, 110, 8, 14, 13, 1, 1);
    picture_kind = PICTURE_SCENE;
    s            = base_settings();
    set_raster(s, 48, 24, 55, 27, 2.0, -1);
    min_checked  = 8;
    clock_check  = 1;

    start_video(s, coefs_for(s), null);
    settle();
    hold_write_addresses(2, 5);
    wait_frames(1);
    expect_register(REG_DROPPED, 32'h0000_FFFF, 0, "no input word dropped while AW was held");
    check_flag_bits(5'b00001, 5'b00000, "no input overflow while AW was held");
    wait_frames(3);
    wait_mid_frame(0);
    for (n = 0; n < 8000; n++) begin
      @(posedge clk_mem);
      if (axi.reads.size() >= 2 && axi.write_beat_count > 0) begin
        #(EDGE_DELAY);
        break;
      end
    end
    if (n == 8000) begin
      fail("no moment with a write burst open and reads outstanding");
    end
    $display("NOTE memory reset with %0d read bursts outstanding and write beat %0d of 16",
             axi.reads.size(), axi.write_beat_count);
    rst_mem_n   = 0;
    assert_time = $realtime;
    #(1000.0);
    check_reset_status(1, 1, "memory held in reset");
    #(1000.0);

    // The slave takes a burst in the first cycle after the release
    release_reset("mem");
    add_window("mem", assert_time, $realtime);
    restart_after  = $realtime;
    resync_history = 1;
    wait_frames(2);
    check_reset_status(1, 0, "memory out of reset");
    wait_frames(5);
    clear_flags(5'b00011);
    wait_frames(2);

    // Resets of two clk_mem cycles while fields pass through DRAM
    short_resets("mem", 4);
  endtask

  // Video-in reset mid-frame, released so that the next frame start is in the
  // first cycle after it
  task automatic test_reset_vin();
    udc_settings s;
    realtime     assert_time;
    logic [31:0] value;
    format       = input_format(64, 16, 0, 40, 4, 18, 18, 1, 1);
    picture_kind = PICTURE_NOISE;
    s            = base_settings();
    set_raster(s, 64, 16, 40, 18, 3.0, -1);
    unchecked_of[5] = 1;
    unchecked_of[6] = 1;
    min_checked     = 6;

    start_video(s, coefs_for(s), null);
    settle();
    while (source.frames_started < 6) begin
      @(posedge clk_vin);
    end
    wait_mid_frame(-1);
    assert_reset("vin");
    assert_time = $realtime;
    #(500.0);
    check_reset_status(2, 1, "video in held in reset");
    forever begin
      @(posedge clk_vin);
      if (sof_next) begin
        break;
      end
    end
    #(EDGE_DELAY);
    rst_vin_n = 1;
    add_window("vin", assert_time, $realtime);
    wait_frames(2);
    check_reset_status(2, 0, "video in out of reset");
    read_register(REG_DROPPED, value);
    $display("NOTE DROPPED reads %0d after the video-in reset", value[15:0]);
    wait_frames(2);
    clear_flags(5'b00011);
    wait_frames(3);

    // Resets near the end of three frames, released in the blanking. Each
    // frame must leave as if its missing words were copies of its last one.
    // The pin falls 14 to 16 clocks after the first word of the last line,
    // so that the cut lands on the last few words of the 16-word line.
    for (int edges = 14; edges <= 16; edges++) begin
      cut_frame_end(edges);
    end
    wait_frames(3);
    foreach (cuts_seen[n]) begin
      if (cuts_seen[n] > 0 && cuts_seen[n] < format.width / 4) begin
        return;
      end
    end
    fail("no video-in reset cut a frame inside its last line, so the filler went unchecked");
  endtask

  // Video-in reset that falls the given number of clocks after the first word
  // of the last line of a frame, held for four clocks
  task automatic cut_frame_end(int edges);
    forever begin
      @(posedge clk_vin);
      #(EDGE_DELAY);
      if (source.current != null && source.in_active_line && source.active_line == format.lines - 1) begin
        break;
      end
    end
    source.current.cut_end = 1;
    repeat (edges) begin
      @(posedge clk_vin);
    end
    #(EDGE_DELAY);
    rst_vin_n = 0;
    repeat (4) begin
      @(posedge clk_vin);
    end
    #(EDGE_DELAY);
    rst_vin_n = 1;
  endtask

  // Video-out reset mid-frame, with a GO in the first fabric cycle after it
  task automatic test_reset_vout();
    udc_settings s;
    realtime     assert_time;
    int          id;
    logic [31:0] value;
    bit          error;
    format       = input_format(64, 16, 0, 40, 4, 18, 18, 1, 1);
    picture_kind = PICTURE_NOISE;
    s            = base_settings();
    set_raster(s, 64, 16, 40, 18, 3.0, -1);
    min_checked  = 6;

    start_video(s, coefs_for(s), null);
    settle();
    wait_frames(3);
    wait_mid_frame(-1);
    #(real'(s.align_offset / 4) * vout_period);
    assert_reset("vout");
    assert_time = $realtime;
    #(500.0);
    check_reset_status(3, 1, "video out held in reset");

    // GO while video out is held in reset
    write_register(REG_COMMIT, 32'h1, 1);
    #(500.0);

    // GO in the first fabric cycle after the release finds COMMIT[0] still 1
    @(negedge clk_fabric);
    id = ahb.post(1, REG_COMMIT, 32'h1, 3'd2);
    release_reset("fabric_edge_vout");
    add_window("vout", assert_time, $realtime + 2.0 * frame_ns());
    ahb.collect(id, value, error);
    if (!error) begin
      fail("GO in the first cycle after the video-out reset: OKAY response, expected ERROR");
      commit_cfg.push_back(commit_cfg[commit_cfg.size() - 1]);
      commit_time.push_back($realtime);
      commit_swap.push_back(0);
    end
    check_flag_bits(5'b10000, 5'b10000, "ERROR responses to GO around the video-out reset");
    clear_flags(5'b10000);

    // Once COMMIT[0] reads 0, GO must get OKAY
    wait_commit_done();
    commit_settings(s, 0, 0, 0);
    wait_commit_done();
    check_reset_status(3, 0, "video out out of reset");
    wait_frames(2);
    clear_flags(5'b00011);
    wait_frames(4);
    align_after_vout_reset();
  endtask

  // Fabric reset mid-frame: video runs on, the bus works in its first cycle.
  // Then a fabric reset between the core's and vout's loads of a commit, and
  // one right after a GO, before any load.
  task automatic test_reset_fabric();
    udc_settings s;
    udc_settings moved;
    udc_settings narrowed;
    udc_settings dropped;
    udc_coefs    content;
    realtime     assert_time;
    int          id;
    logic [31:0] value;
    bit          error;
    format       = input_format(64, 16, 0, 40, 4, 18, 18, 1, 1);
    picture_kind = PICTURE_NOISE;
    s            = base_settings();
    set_horizontal(s, 0, 64, 0, 128);
    set_raster(s, 128, 16, 40, 18, 3.0, -1);
    moved = s.copy();
    set_horizontal(moved, 0, 64, 32, 64);
    moved.h_step = ONE;
    moved.h_init = 0;
    moved.bar_y  = 1000;
    moved.bar_cb = 10;
    moved.bar_cr = 1010;
    min_checked  = 17;
    content      = coefs_for(s);

    narrowed = moved.copy();
    set_raster(narrowed, 120, 16, 40, 18, 3.0, s.align_offset);
    narrowed.bar_y  = 200;
    narrowed.bar_cb = 300;
    narrowed.bar_cr = 700;
    dropped         = moved.copy();
    set_raster(dropped, 112, 16, 40, 18, 3.0, s.align_offset);
    dropped.pic_x   = 40;
    dropped.bar_y   = 500;

    start_video(s, content, null);
    settle();
    wait_frames(2);
    wait_mid_frame(-1);
    assert_reset("fabric");
    assert_time = $realtime;
    repeat (20) @(posedge clk_fabric);

    // Write in the first cycle after HRESETn rises
    @(negedge clk_fabric);
    id = ahb.post(1, REG_BAR_COLOUR, 32'h1234_5678 & 32'h3FFF_FFFF, 3'd2);
    ahb.first_cycle_armed = 1;
    release_reset("fabric");
    add_window("fabric", assert_time, $realtime);
    ahb.collect(id, value, error);
    if (error) begin
      fail("write in the first cycle after the fabric reset: ERROR response");
    end
    expect_register(REG_BAR_COLOUR, 32'h3FFF_FFFF, 32'h1234_5678, "write in the first cycle after the fabric reset");
    check_active_bank();
    load_bank(content);
    wait_frames(2);

    // The settings are staged again and committed
    wait_mid_frame(-1);
    commit_settings(moved, 0, 0, 1);
    wait_commit_done();
    wait_frames(3);

    // Reset half a line after the tagged frame starts, when the core has
    // loaded the set and vout has not
    wait_mid_frame(-1);
    watch_next_commit("fabric reset between the core and vout loads");
    commit_settings(narrowed, 0, 0, 0);
    wait_frames(1);
    #(0.5 * line_ns());
    assert_reset("fabric");
    assert_time = $realtime;
    repeat (20) @(posedge clk_fabric);
    release_reset("fabric");
    add_window("fabric", assert_time, $realtime);
    wait_frames(3);

    // Reset right after GO, before the next frame start. No domain that runs
    // frames takes the set, so the model keeps the set before it.
    wait_mid_frame(-1);
    commit_settings(dropped, 0, 0, 0);
    repeat (2) @(posedge clk_fabric);
    assert_reset("fabric");
    assert_time = $realtime;
    void'(commit_cfg.pop_back());
    void'(commit_time.pop_back());
    void'(commit_swap.pop_back());
    repeat (20) @(posedge clk_fabric);
    release_reset("fabric");
    add_window("fabric", assert_time, $realtime);
    wait_frames(3);

    // A commit after both resets completes as usual
    wait_mid_frame(-1);
    commit_settings(moved, 0, 0, 0);
    wait_commit_done();
    wait_frames(3);
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------

  initial begin
    errors              = 0;
    htaps               = 8;
    commits_applied     = 0;
    last_chosen         = -1;
    power_on_commit     = -1;
    place_watch         = 0;
    active_bank         = 0;
    alternative         = null;
    alternative_index   = -1;
    alternative_note    = "";
    resync_history      = 0;
    restart_fields      = 0;
    restart_after       = 0.0;
    deint_running       = 0;
    next_field          = 0;
    outputs_seen        = 0;
    outputs_mapped      = 0;
    frames_checked      = 0;
    frames_failed       = 0;
    bar_frames_checked  = 0;
    dram_fields_checked = 0;
    unaligned_checked   = 0;
    sof_sampled         = 0.0;
    matched_pixels      = 0;
    checked_words       = 0;
    underflow_words     = 0;
    first_mapped_input  = -1;
    last_output         = null;
    min_checked         = 1;
    print_figure        = 0;
    flags_expected      = 5'b00000;
    clock_check         = 0;
    banks[0]            = new();
    banks[1]            = new();
    for (int b = 0; b < 3; b++) begin
      mirror_owner[b] = -1;
    end
    $timeformat(-9, 1, " ns", 12);
    test_mode   = 0;
    scan_enable = 0;
    scan_in     = '0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    // Seed 0 is refused, because Verilator then draws its seed from the system
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (seed == 0) begin
      fail("+seed=0 is not repeatable, give a nonzero seed");
      seed = 1;
    end
    void'($urandom(seed));
    $display("NOTE test=%s seed=%0d", test_name, seed);
    case (test_name)
      "workload":     watchdog_ns = 400000.0;
      "wide":         watchdog_ns = 700000.0;
      "reset_core":   watchdog_ns = 900000.0;
      "reset_mem":    watchdog_ns = 700000.0;
      "vscale":       watchdog_ns = 750000.0;
      "hscale":       watchdog_ns = 350000.0;
      "illegal":      watchdog_ns = 620000.0;
      "drift":        watchdog_ns = 800000.0;
      default:        watchdog_ns = 250000.0;
    endcase

    format = input_format(48, 8, 0, 32, 2, 9, 9, 1, 1);
    fork
      begin
        #(watchdog_ns);
        $display("ERROR %0t: watchdog expired in test %s", $realtime, test_name);
        verdict = $sformatf("BENCH FAIL test=%s watchdog", test_name);
        $finish;
      end
    join_none

    power_on();
    identify();
    check_model();
    case (test_name)
      "workload":     test_workload();
      "hscale":       test_hscale();
      "vscale":       test_vscale();
      "wide":         test_wide();
      "illegal":      test_illegal();
      "underflow":    test_underflow();
      "drift":        test_drift();
      "reset_core":   test_reset_core();
      "reset_mem":    test_reset_mem();
      "reset_vin":    test_reset_vin();
      "reset_vout":   test_reset_vout();
      "reset_fabric": test_reset_fabric();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // The verdict is printed here, behind the simulator's own $finish line, to
  // keep it the last line that the bench prints.
  final begin
    if (verdict == "") begin
      verdict = $sformatf("BENCH FAIL test=%s ended without a verdict", test_name);
    end
    $display("%s", verdict);
  end

endmodule
