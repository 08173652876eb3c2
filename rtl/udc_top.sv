// -----------------------------------------------------------------------------
// udc_top.sv : video up/down/cross converter block
// -----------------------------------------------------------------------------

module udc_top
  import udc_pkg::*;
(
  // Clocks and resets
  input  logic         clk_core,
  input  logic         clk_mem,
  input  logic         clk_vin,
  input  logic         clk_vout,
  input  logic         clk_fabric,
  input  logic         clk_test,
  input  logic         rst_core_n,
  input  logic         rst_mem_n,
  input  logic         rst_vin_n,
  input  logic         rst_vout_n,
  input  logic         rst_fabric_n,

  // Test
  input  logic         test_mode,
  input  logic         scan_enable,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // Video in
  input  logic [79:0]  vin_data,
  input  logic         vin_valid,
  input  logic         vin_sol,
  input  logic         vin_sof,
  input  logic         vin_field,

  // Video out
  output logic [79:0]  vout_data,
  output logic         vout_valid,
  output logic         vout_sol,
  output logic         vout_sof,
  output logic         vout_field,

  // AXI4 write address
  output logic [3:0]   axi_awid,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_awlock,
  output logic [3:0]   axi_awcache,
  output logic [2:0]   axi_awprot,
  output logic [3:0]   axi_awqos,
  output logic         axi_awvalid,
  input  logic         axi_awready,

  // AXI4 write data
  output logic [127:0] axi_wdata,
  output logic [15:0]  axi_wstrb,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,

  // AXI4 write response
  input  logic [3:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready,

  // AXI4 read address
  output logic [3:0]   axi_arid,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic         axi_arlock,
  output logic [3:0]   axi_arcache,
  output logic [2:0]   axi_arprot,
  output logic [3:0]   axi_arqos,
  output logic         axi_arvalid,
  input  logic         axi_arready,

  // AXI4 read data
  input  logic [3:0]   axi_rid,
  input  logic [127:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready,

  // AHB-Lite slave
  input  logic         ahb_hsel,
  input  logic [31:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic         ahb_hmastlock,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp
);

  // Horizontal luma taps. The rule is the count, within 6 to 10, that comes
  // nearest the planned 50,000 placed instances; the first synthesis gave
  // about 108,000 cells at 8 taps, so the smallest count is used.
  localparam int HTAPS = 6;

  // ---------------------------------------------------------------------------
  // Clock controllers
  // ---------------------------------------------------------------------------

  logic core_clk;
  logic mem_clk;
  logic vin_clk;
  logic vout_clk;
  logic fabric_clk;

  udc_occ u_occ_core (
    .clk_pll     (clk_core),
    .clk_test    (clk_test),
    .test_mode   (test_mode),
    .scan_enable (scan_enable),
    .clk_out     (core_clk)
  );

  udc_occ u_occ_mem (
    .clk_pll     (clk_mem),
    .clk_test    (clk_test),
    .test_mode   (test_mode),
    .scan_enable (scan_enable),
    .clk_out     (mem_clk)
  );

  udc_test_clock_mux u_mux_vin (
    .clk_func  (clk_vin),
    .clk_test  (clk_test),
    .test_mode (test_mode),
    .clk_out   (vin_clk)
  );

  udc_test_clock_mux u_mux_vout (
    .clk_func  (clk_vout),
    .clk_test  (clk_test),
    .test_mode (test_mode),
    .clk_out   (vout_clk)
  );

  udc_test_clock_mux u_mux_fabric (
    .clk_func  (clk_fabric),
    .clk_test  (clk_test),
    .test_mode (test_mode),
    .clk_out   (fabric_clk)
  );

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic core_rst_n;
  logic mem_rst_n;
  logic vin_rst_n;
  logic vout_rst_n;

  udc_reset_sync u_reset_core (
    .clk       (core_clk),
    .rst_pin_n (rst_core_n),
    .rst_n     (core_rst_n)
  );

  udc_reset_sync u_reset_mem (
    .clk       (mem_clk),
    .rst_pin_n (rst_mem_n),
    .rst_n     (mem_rst_n)
  );

  udc_reset_sync u_reset_vin (
    .clk       (vin_clk),
    .rst_pin_n (rst_vin_n),
    .rst_n     (vin_rst_n)
  );

  udc_reset_sync u_reset_vout (
    .clk       (vout_clk),
    .rst_pin_n (rst_vout_n),
    .rst_n     (vout_rst_n)
  );

  // Core reset copies, one register per unit
  logic core_rst_settings_n;
  logic core_rst_input_n;
  logic core_rst_deint_n;
  logic core_rst_streams_n;
  logic core_rst_order_n;
  logic core_rst_hscale_n;
  logic core_rst_vscale_n;
  logic core_rst_coef_n;
  logic core_rst_output_n;

  udc_reset_pipe u_reset_pipe_settings (
    .clk      (core_clk),
    .rst_in_n (core_rst_n),
    .rst_n    (core_rst_settings_n)
  );

  udc_reset_pipe u_reset_pipe_input (
    .clk      (core_clk),
    .rst_in_n (core_rst_n),
    .rst_n    (core_rst_input_n)
  );

  udc_reset_pipe u_reset_pipe_deint (
    .clk      (core_clk),
    .rst_in_n (core_rst_n),
    .rst_n    (core_rst_deint_n)
  );

  udc_reset_pipe u_reset_pipe_streams (
    .clk      (core_clk),
    .rst_in_n (core_rst_n),
    .rst_n    (core_rst_streams_n)
  );

  udc_reset_pipe u_reset_pipe_order (
    .clk      (core_clk),
    .rst_in_n (core_rst_n),
    .rst_n    (core_rst_order_n)
  );

  udc_reset_pipe u_reset_pipe_hscale (
    .clk      (core_clk),
    .rst_in_n (core_rst_n),
    .rst_n    (core_rst_hscale_n)
  );

  udc_reset_pipe u_reset_pipe_vscale (
    .clk      (core_clk),
    .rst_in_n (core_rst_n),
    .rst_n    (core_rst_vscale_n)
  );

  udc_reset_pipe u_reset_pipe_coef (
    .clk      (core_clk),
    .rst_in_n (core_rst_n),
    .rst_n    (core_rst_coef_n)
  );

  udc_reset_pipe u_reset_pipe_output (
    .clk      (core_clk),
    .rst_in_n (core_rst_n),
    .rst_n    (core_rst_output_n)
  );

  // rst_fabric_n is the bus's HRESETn, released synchronously to clk_fabric,
  // so the fabric logic takes it directly and sees the first transfer after it.
  logic fabric_rst_n;

  assign fabric_rst_n = rst_fabric_n;

  // Core reset state in the video domains
  logic core_in_reset_vin;
  logic core_in_reset_vout;

  /* verilator lint_off PINCONNECTEMPTY */
  udc_reset_cross u_core_reset_vin (
    .src_clk          (core_clk),
    .src_rst_n        (core_rst_n),
    .src_waiting      (),
    .src_taken        (),
    .src_acknowledged (),
    .src_request      (),
    .dst_clk          (vin_clk),
    .dst_rst_n        (vin_rst_n),
    .dst_in_reset     (core_in_reset_vin)
  );

  udc_reset_cross u_core_reset_vout (
    .src_clk          (core_clk),
    .src_rst_n        (core_rst_n),
    .src_waiting      (),
    .src_taken        (),
    .src_acknowledged (),
    .src_request      (),
    .dst_clk          (vout_clk),
    .dst_rst_n        (vout_rst_n),
    .dst_in_reset     (core_in_reset_vout)
  );

  // Video-in reset state in the core and vout domains
  logic vin_in_reset_core;
  logic vin_in_reset_vout;

  udc_reset_cross u_vin_reset_core (
    .src_clk          (vin_clk),
    .src_rst_n        (vin_rst_n),
    .src_waiting      (),
    .src_taken        (),
    .src_acknowledged (),
    .src_request      (),
    .dst_clk          (core_clk),
    .dst_rst_n        (core_rst_n),
    .dst_in_reset     (vin_in_reset_core)
  );

  udc_reset_cross u_vin_reset_vout (
    .src_clk          (vin_clk),
    .src_rst_n        (vin_rst_n),
    .src_waiting      (),
    .src_taken        (),
    .src_acknowledged (),
    .src_request      (),
    .dst_clk          (vout_clk),
    .dst_rst_n        (vout_rst_n),
    .dst_in_reset     (vin_in_reset_vout)
  );

  // Domain reset requests into fabric, synchronized again in the register file
  logic core_reset_request;
  logic mem_reset_request;
  logic vin_reset_request;
  logic vout_reset_request;

  udc_reset_cross #(.DST_RESET_VALUE(1'b0)) u_core_reset_fabric (
    .src_clk          (core_clk),
    .src_rst_n        (core_rst_n),
    .src_waiting      (),
    .src_taken        (),
    .src_acknowledged (),
    .src_request      (core_reset_request),
    .dst_clk          (fabric_clk),
    .dst_rst_n        (fabric_rst_n),
    .dst_in_reset     ()
  );

  udc_reset_cross #(.DST_RESET_VALUE(1'b0)) u_mem_reset_fabric (
    .src_clk          (mem_clk),
    .src_rst_n        (mem_rst_n),
    .src_waiting      (),
    .src_taken        (),
    .src_acknowledged (),
    .src_request      (mem_reset_request),
    .dst_clk          (fabric_clk),
    .dst_rst_n        (fabric_rst_n),
    .dst_in_reset     ()
  );

  udc_reset_cross #(.DST_RESET_VALUE(1'b0)) u_vin_reset_fabric (
    .src_clk          (vin_clk),
    .src_rst_n        (vin_rst_n),
    .src_waiting      (),
    .src_taken        (),
    .src_acknowledged (),
    .src_request      (vin_reset_request),
    .dst_clk          (fabric_clk),
    .dst_rst_n        (fabric_rst_n),
    .dst_in_reset     ()
  );

  udc_reset_cross #(.DST_RESET_VALUE(1'b0)) u_vout_reset_fabric (
    .src_clk          (vout_clk),
    .src_rst_n        (vout_rst_n),
    .src_waiting      (),
    .src_taken        (),
    .src_acknowledged (),
    .src_request      (vout_reset_request),
    .dst_clk          (fabric_clk),
    .dst_rst_n        (fabric_rst_n),
    .dst_in_reset     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  logic [9:0]  reg_addr;
  logic        reg_write;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        error_given;
  logic        commit_pending;
  logic        swap_pending;
  logic        core_in_reset_fabric;
  logic        coef_start;
  logic        coef_done;
  logic        coef_abort;
  logic        coef_idle;
  logic        commit_go;

  udc_ahb_slave u_ahb_slave (
    .clk            (fabric_clk),
    .rst_n          (fabric_rst_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr[11:2]),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .reg_addr       (reg_addr),
    .reg_write      (reg_write),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .error_given    (error_given),
    .commit_pending (commit_pending),
    .swap_pending   (swap_pending),
    .core_in_reset  (core_in_reset_fabric),
    .coef_start     (coef_start),
    .coef_done      (coef_done),
    .coef_abort     (coef_abort),
    .coef_idle      (coef_idle),
    .commit_go      (commit_go)
  );

  udc_cfg_t    committed;
  logic        req_toggle;
  logic        commit_cancel;
  logic        core_ack_toggle;
  logic        core_taken;
  logic        vout_ack_toggle;
  logic        mem_ack_toggle;
  logic        coef_wr_req;
  logic        coef_wr_req_core;
  logic [5:0]  coef_wr_phase;
  logic [2:0]  coef_wr_word;
  logic [31:0] coef_wr_data;
  logic [1:0]  coef_wr_ack;
  logic        coef_pull_bank;
  logic        overflow_toggle;
  logic        underflow_toggle;
  logic        drift_toggle;
  logic [15:0] dropped_gray;
  logic        raster_aligned;

  udc_regs #(.HTAPS(HTAPS)) u_regs (
    .clk              (fabric_clk),
    .rst_n            (fabric_rst_n),
    .reg_addr         (reg_addr),
    .reg_write        (reg_write),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .error_given      (error_given),
    .commit_pending   (commit_pending),
    .swap_pending     (swap_pending),
    .core_in_reset    (core_in_reset_fabric),
    .coef_start       (coef_start),
    .coef_done        (coef_done),
    .coef_abort       (coef_abort),
    .coef_idle        (coef_idle),
    .commit_go        (commit_go),
    .committed        (committed),
    .req_toggle       (req_toggle),
    .cancel           (commit_cancel),
    .core_ack_toggle  (core_ack_toggle),
    .core_taken       (core_taken),
    .vout_ack_toggle  (vout_ack_toggle),
    .mem_ack_toggle   (mem_ack_toggle),
    .wr_req           (coef_wr_req),
    .wr_phase         (coef_wr_phase),
    .wr_word          (coef_wr_word),
    .wr_data          (coef_wr_data),
    .wr_ack           (coef_wr_ack),
    .coef_pull_bank   (coef_pull_bank),
    .overflow_toggle  (overflow_toggle),
    .underflow_toggle (underflow_toggle),
    .drift_toggle     (drift_toggle),
    .dropped_gray     (dropped_gray),
    .aligned          (raster_aligned),
    .core_rst_n       (!core_reset_request),
    .mem_rst_n        (!mem_reset_request),
    .vin_rst_n        (!vin_reset_request),
    .vout_rst_n       (!vout_reset_request)
  );

  // ---------------------------------------------------------------------------
  // Settings copies
  // ---------------------------------------------------------------------------

  udc_cfg_t cfg_push;
  udc_cfg_t cfg_pull;
  udc_cfg_t cfg_vout;
  udc_cfg_t cfg_mem;
  logic     push_frame;
  logic     push_tag;
  logic     commit_declined;
  logic     pull_load;
  logic     pull_start;
  logic     push_switch;
  logic     pull_switch;
  logic     vout_load;
  logic     vout_loaded;
  logic     vout_requested;

  /* verilator lint_off PINCONNECTEMPTY */
  udc_cfg_sync #(.MODE("core")) u_cfg_core (
    .clk         (core_clk),
    .rst_n       (core_rst_settings_n),
    .req_toggle  (req_toggle),
    .declined    (commit_declined),
    .committed   (committed),
    .push_load   (push_frame),
    .push_tag    (push_tag),
    .pull_load   (pull_load),
    .cfg_push    (cfg_push),
    .cfg_pull    (cfg_pull),
    .push_switch (push_switch),
    .pull_switch (pull_switch),
    .taken       (core_taken),
    .requested   (),
    .ack_toggle  (core_ack_toggle)
  );

  udc_cfg_sync #(.MODE("vout")) u_cfg_vout (
    .clk         (vout_clk),
    .rst_n       (vout_rst_n),
    .req_toggle  (req_toggle),
    .declined    (1'b0),
    .committed   (committed),
    .push_load   (vout_load),
    .push_tag    (1'b0),
    .pull_load   (1'b0),
    .cfg_push    (cfg_vout),
    .cfg_pull    (),
    .push_switch (vout_loaded),
    .pull_switch (),
    .taken       (),
    .requested   (vout_requested),
    .ack_toggle  (vout_ack_toggle)
  );

  udc_cfg_sync #(.MODE("mem")) u_cfg_mem (
    .clk         (mem_clk),
    .rst_n       (mem_rst_n),
    .req_toggle  (req_toggle),
    .declined    (1'b0),
    .committed   (committed),
    .push_load   (1'b0),
    .push_tag    (1'b0),
    .pull_load   (1'b0),
    .cfg_push    (cfg_mem),
    .cfg_pull    (),
    .push_switch (),
    .pull_switch (),
    .taken       (),
    .requested   (),
    .ack_toggle  (mem_ack_toggle)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ---------------------------------------------------------------------------
  // Video input
  // ---------------------------------------------------------------------------

  logic        in_fifo_wr;
  logic [84:0] in_fifo_wdata;
  logic        in_fifo_full;
  logic        in_fifo_rd;
  logic [84:0] in_fifo_rdata;
  logic        in_fifo_empty;
  logic        input_frame_toggle;
  logic        input_frame_field;
  logic        input_frame_take;

  udc_vin u_vin (
    .clk             (vin_clk),
    .rst_n           (vin_rst_n),
    .vin_data        (vin_data),
    .vin_valid       (vin_valid),
    .vin_sol         (vin_sol),
    .vin_sof         (vin_sof),
    .vin_field       (vin_field),
    .core_in_reset   (core_in_reset_vin),
    .commit_request  (req_toggle),
    .commit_cancel   (commit_cancel),
    .push_interlaced (cfg_push.interlaced),
    .fifo_wr         (in_fifo_wr),
    .fifo_data       (in_fifo_wdata),
    .fifo_full       (in_fifo_full),
    .overflow_toggle (overflow_toggle),
    .dropped_gray    (dropped_gray),
    .frame_toggle    (input_frame_toggle),
    .frame_field     (input_frame_field),
    .frame_take      (input_frame_take),
    .declined        (commit_declined)
  );

  udc_async_fifo #(.WIDTH(85), .DEPTH_LOG2(5)) u_in_fifo (
    .wr_clk   (vin_clk),
    .wr_rst_n (vin_rst_n),
    .wr_en    (in_fifo_wr),
    .wr_data  (in_fifo_wdata),
    .wr_full  (in_fifo_full),
    .rd_clk   (core_clk),
    .rd_rst_n (core_rst_input_n),
    .rd_en    (in_fifo_rd),
    .rd_data  (in_fifo_rdata),
    .rd_empty (in_fifo_empty)
  );

  // ---------------------------------------------------------------------------
  // Push side
  // ---------------------------------------------------------------------------

  logic       unpack_valid;
  logic       unpack_ready;
  udc_pixel_t unpack_pixel;
  logic       unpack_field;

  udc_pixel_unpack u_unpack (
    .clk          (core_clk),
    .rst_n        (core_rst_input_n),
    .cfg          (cfg_push),
    .fifo_data    (in_fifo_rdata),
    .fifo_empty   (in_fifo_empty),
    .fifo_rd      (in_fifo_rd),
    .vin_in_reset (vin_in_reset_core),
    .out_valid    (unpack_valid),
    .out_ready    (unpack_ready),
    .out_pixel    (unpack_pixel),
    .out_field    (unpack_field),
    .push_frame   (push_frame),
    .push_tag     (push_tag)
  );

  logic        deint_valid;
  logic        deint_ready;
  udc_pixel_t  deint_pixel;
  logic        fw_start;
  logic [1:0]  fw_buffer;
  logic        fw_valid;
  logic        fw_ready;
  udc_pixel_t  fw_pixel;
  logic        fr0_start;
  logic [1:0]  fr0_buffer;
  logic [11:0] fr0_lines;
  logic        fr0_valid;
  logic        fr0_ready;
  logic [19:0] fr0_data;
  logic        fr1_start;
  logic [1:0]  fr1_buffer;
  logic [11:0] fr1_lines;
  logic        fr1_valid;
  logic        fr1_ready;
  logic [19:0] fr1_data;

  /* verilator lint_off PINCONNECTEMPTY */
  udc_deint u_deint (
    .clk        (core_clk),
    .rst_n      (core_rst_deint_n),
    .cfg        (cfg_push),
    .in_valid   (unpack_valid),
    .in_ready   (unpack_ready),
    .in_pixel   (unpack_pixel),
    .in_field   (unpack_field),
    .out_valid  (deint_valid),
    .out_ready  (deint_ready),
    .out_pixel  (deint_pixel),
    .out_field  (),
    .fw_start   (fw_start),
    .fw_buffer  (fw_buffer),
    .fw_valid   (fw_valid),
    .fw_ready   (fw_ready),
    .fw_pixel   (fw_pixel),
    .fr0_start  (fr0_start),
    .fr0_buffer (fr0_buffer),
    .fr0_lines  (fr0_lines),
    .fr0_valid  (fr0_valid),
    .fr0_ready  (fr0_ready),
    .fr0_data   (fr0_data),
    .fr1_start  (fr1_start),
    .fr1_buffer (fr1_buffer),
    .fr1_lines  (fr1_lines),
    .fr1_valid  (fr1_valid),
    .fr1_ready  (fr1_ready),
    .fr1_data   (fr1_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  udc_field_streams u_field_streams (
    .clk_core    (core_clk),
    .rst_core_n  (core_rst_streams_n),
    .clk_mem     (mem_clk),
    .rst_mem_n   (mem_rst_n),
    .cfg_core    (cfg_push),
    .cfg_mem     (cfg_mem),
    .fw_start    (fw_start),
    .fw_buffer   (fw_buffer),
    .fw_valid    (fw_valid),
    .fw_ready    (fw_ready),
    .fw_pixel    (fw_pixel),
    .fr0_start   (fr0_start),
    .fr0_buffer  (fr0_buffer),
    .fr0_lines   (fr0_lines),
    .fr0_valid   (fr0_valid),
    .fr0_ready   (fr0_ready),
    .fr0_data    (fr0_data),
    .fr1_start   (fr1_start),
    .fr1_buffer  (fr1_buffer),
    .fr1_lines   (fr1_lines),
    .fr1_valid   (fr1_valid),
    .fr1_ready   (fr1_ready),
    .fr1_data    (fr1_data),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_awlock  (axi_awlock),
    .axi_awcache (axi_awcache),
    .axi_awprot  (axi_awprot),
    .axi_awqos   (axi_awqos),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arlock  (axi_arlock),
    .axi_arcache (axi_arcache),
    .axi_arprot  (axi_arprot),
    .axi_arqos   (axi_arqos),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready)
  );

  logic       crop_valid;
  logic       crop_ready;
  udc_pixel_t crop_pixel;

  udc_crop u_crop (
    .clk       (core_clk),
    .rst_n     (core_rst_order_n),
    .cfg       (cfg_push),
    .in_valid  (deint_valid),
    .in_ready  (deint_ready),
    .in_pixel  (deint_pixel),
    .out_valid (crop_valid),
    .out_ready (crop_ready),
    .out_pixel (crop_pixel)
  );

  // ---------------------------------------------------------------------------
  // Scalers
  // ---------------------------------------------------------------------------

  logic       vs_in_valid;
  logic       vs_in_ready;
  udc_pixel_t vs_in_pixel;
  logic       vs_out_valid;
  logic       vs_out_ready;
  udc_pixel_t vs_out_pixel;
  logic       vs_out_cut;
  logic [11:0] vs_out_cut_lines;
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

  udc_scale_order u_scale_order (
    .clk             (core_clk),
    .rst_n           (core_rst_order_n),
    .push_h_shrink   (cfg_push.h_shrink),
    .pull_h_shrink   (cfg_pull.h_shrink),
    .pull_pic_height (cfg_pull.pic_height),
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

  logic                 h_coef_req;
  logic [5:0]           h_coef_phase;
  logic                 h_coef_grant;
  logic                 h_coef_valid;
  logic [COEF_WORD-1:0] h_coef_data;
  logic                 v_tap_req;
  logic                 v_tap_side;
  logic [5:0]           v_tap_phase;
  logic                 v_tap_grant;
  logic                 v_tap_valid;
  logic [43:0]          v_tap_data;
  udc_cfg_t             cfg_hscale;

  assign cfg_hscale = hs_side ? cfg_pull : cfg_push;

  udc_hscale #(.HTAPS(HTAPS)) u_hscale (
    .clk        (core_clk),
    .rst_n      (core_rst_hscale_n),
    .cfg        (cfg_hscale),
    .in_valid   (hs_in_valid),
    .in_ready   (hs_in_ready),
    .in_pixel   (hs_in_pixel),
    .out_valid  (hs_out_valid),
    .out_ready  (hs_out_ready),
    .out_pixel  (hs_out_pixel),
    .coef_req   (h_coef_req),
    .coef_phase (h_coef_phase),
    .coef_grant (h_coef_grant),
    .coef_valid (h_coef_valid),
    .coef_data  (h_coef_data)
  );

  udc_vscale u_vscale (
    .clk           (core_clk),
    .rst_n         (core_rst_vscale_n),
    .cfg_push      (cfg_push),
    .cfg_pull      (cfg_pull),
    .in_valid      (vs_in_valid),
    .in_ready      (vs_in_ready),
    .in_pixel      (vs_in_pixel),
    .pull_start    (pull_start),
    .out_valid     (vs_out_valid),
    .out_ready     (vs_out_ready),
    .out_pixel     (vs_out_pixel),
    .out_cut       (vs_out_cut),
    .out_cut_lines (vs_out_cut_lines),
    .tap_req       (v_tap_req),
    .tap_side      (v_tap_side),
    .tap_phase     (v_tap_phase),
    .tap_grant     (v_tap_grant),
    .tap_valid     (v_tap_valid),
    .tap_data      (v_tap_data)
  );

  // Coefficient write request, synchronized through the core reset
  udc_sync u_coef_request_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (coef_wr_req),
    .q     (coef_wr_req_core)
  );

  logic push_bank;

  /* verilator lint_off PINCONNECTEMPTY */
  udc_coef_store u_coef_store (
    .clk       (core_clk),
    .rst_n     (core_rst_coef_n),
    .push_swap (push_switch && cfg_push.swap),
    .pull_swap (pull_switch && cfg_pull.swap),
    .push_bank (push_bank),
    .pull_bank (coef_pull_bank),
    .h_req     (h_coef_req),
    .h_side    (hs_side),
    .h_phase   (h_coef_phase),
    .h_grant   (h_coef_grant),
    .h_valid   (h_coef_valid),
    .h_data    (h_coef_data),
    .v_req     (v_tap_req),
    .v_side    (v_tap_side),
    .v_phase   (v_tap_phase),
    .v_grant   (v_tap_grant),
    .v_valid   (v_tap_valid),
    .v_data    (v_tap_data),
    .wr_req    (coef_wr_req_core),
    .wr_phase  (coef_wr_phase),
    .wr_word   (coef_wr_word),
    .wr_data   (coef_wr_data),
    .wr_ack    (coef_wr_ack)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ---------------------------------------------------------------------------
  // Pull side
  // ---------------------------------------------------------------------------

  logic       bar_valid;
  logic       bar_ready;
  udc_pixel_t bar_pixel;
  logic [1:0] push_gray;
  logic [1:0] pull_tag;
  logic       out_sof_written;

  udc_aspect u_aspect (
    .clk           (core_clk),
    .rst_n         (core_rst_output_n),
    .cfg           (cfg_pull),
    .push_frame    (push_frame),
    .pull_load     (pull_load),
    .pull_start    (pull_start),
    .push_gray     (push_gray),
    .pull_tag      (pull_tag),
    .sof_written   (out_sof_written),
    .pic_valid     (pic_valid),
    .pic_ready     (pic_ready),
    .pic_pixel     (pic_pixel),
    .pic_cut       (vs_out_cut),
    .pic_cut_lines (vs_out_cut_lines),
    .out_valid     (bar_valid),
    .out_ready     (bar_ready),
    .out_pixel     (bar_pixel)
  );

  logic pull_field;

  udc_frame_field u_frame_field (
    .clk        (core_clk),
    .rst_n      (core_rst_settings_n),
    .push_frame (push_frame),
    .push_field (unpack_field),
    .pull_load  (pull_load),
    .pull_field (pull_field)
  );

  logic        out_fifo_wr;
  logic [83:0] out_fifo_wdata;
  logic        out_fifo_full;
  logic        out_fifo_rd;
  logic [85:0] out_fifo_rdata;
  logic        out_fifo_empty;

  udc_pixel_pack u_pack (
    .clk       (core_clk),
    .rst_n     (core_rst_output_n),
    .in_valid  (bar_valid),
    .in_ready  (bar_ready),
    .in_pixel  (bar_pixel),
    .in_field  (pull_field),
    .in_switch (pull_switch),
    .fifo_data (out_fifo_wdata),
    .fifo_full (out_fifo_full),
    .fifo_wr   (out_fifo_wr)
  );

  // Output FIFO words carry the frame tag above the packed word
  assign out_sof_written = out_fifo_wr && !out_fifo_full && out_fifo_wdata[81];

  // The pull side runs on while video out is in reset, so the write side
  // drops words then instead of reading full.
  udc_async_fifo #(.WIDTH(86), .DEPTH_LOG2(5), .FLUSH_DISCARD(1'b1)) u_out_fifo (
    .wr_clk   (core_clk),
    .wr_rst_n (core_rst_output_n),
    .wr_en    (out_fifo_wr),
    .wr_data  ({pull_tag, out_fifo_wdata}),
    .wr_full  (out_fifo_full),
    .rd_clk   (vout_clk),
    .rd_rst_n (vout_rst_n),
    .rd_en    (out_fifo_rd),
    .rd_data  (out_fifo_rdata),
    .rd_empty (out_fifo_empty)
  );

  // ---------------------------------------------------------------------------
  // Video output
  // ---------------------------------------------------------------------------

  udc_vout u_vout (
    .clk              (vout_clk),
    .rst_n            (vout_rst_n),
    .cfg              (cfg_vout),
    .loaded           (vout_loaded),
    .requested        (vout_requested),
    .load             (vout_load),
    .fifo_data        (out_fifo_rdata),
    .fifo_empty       (out_fifo_empty),
    .fifo_rd          (out_fifo_rd),
    .frame_toggle     (input_frame_toggle),
    .frame_field      (input_frame_field),
    .frame_take       (input_frame_take),
    .push_gray        (push_gray),
    .vin_in_reset     (vin_in_reset_vout),
    .core_in_reset    (core_in_reset_vout),
    .vout_data        (vout_data),
    .vout_valid       (vout_valid),
    .vout_sol         (vout_sol),
    .vout_sof         (vout_sof),
    .vout_field       (vout_field),
    .underflow_toggle (underflow_toggle),
    .drift_toggle     (drift_toggle),
    .aligned          (raster_aligned)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // The chains are stitched after synthesis and drive these ports then.
  assign scan_out = '0;

endmodule
