// -----------------------------------------------------------------------------
// udc_field_streams.sv : DRAM field write and read streams
// -----------------------------------------------------------------------------

module udc_field_streams
  import udc_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_mem,
  input  logic         rst_mem_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  udc_cfg_t     cfg_core,
  input  udc_cfg_t     cfg_mem,
  /* verilator lint_on UNUSEDSIGNAL */

  // Live field
  input  logic         fw_start,
  input  logic [1:0]   fw_buffer,
  input  logic         fw_valid,
  output logic         fw_ready,
  input  udc_pixel_t   fw_pixel,

  // Weave field
  input  logic         fr0_start,
  input  logic [1:0]   fr0_buffer,
  input  logic [11:0]  fr0_lines,
  output logic         fr0_valid,
  input  logic         fr0_ready,
  output logic [19:0]  fr0_data,

  // Motion field
  input  logic         fr1_start,
  input  logic [1:0]   fr1_buffer,
  input  logic [11:0]  fr1_lines,
  output logic         fr1_valid,
  input  logic         fr1_ready,
  output logic [19:0]  fr1_data,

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
  // BRESP and RRESP are not checked, since no register reports DRAM errors
  input  logic [3:0]   axi_bid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   axi_bresp,
  /* verilator lint_on UNUSEDSIGNAL */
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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   axi_rresp,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready
);

  // ---------------------------------------------------------------------------
  // Reset status crossings
  // ---------------------------------------------------------------------------

  // Each side sees a reset of the other from its first cycle to a round trip
  // after its end, so a two-cycle reset is never missed. A FIFO side that is
  // still flushing when this status ends reads full or empty, so a stream that
  // starts then waits. Out of a core reset the memory side is taken as
  // running, so a field start in the first cycle is served. Were it still in
  // reset, the status arrives within two cycles and that field is dropped.
  logic mem_in_reset;
  logic core_in_reset;

  /* verilator lint_off PINCONNECTEMPTY */
  udc_reset_cross #(.DST_RESET_VALUE(1'b0)) u_mem_reset_core (
    .src_clk          (clk_mem),
    .src_rst_n        (rst_mem_n),
    .src_waiting      (),
    .src_taken        (),
    .src_acknowledged (),
    .src_request      (),
    .dst_clk          (clk_core),
    .dst_rst_n        (rst_core_n),
    .dst_in_reset     (mem_in_reset)
  );

  udc_reset_cross #(.DST_RESET_VALUE(1'b1)) u_core_reset_mem (
    .src_clk          (clk_core),
    .src_rst_n        (rst_core_n),
    .src_waiting      (),
    .src_taken        (),
    .src_acknowledged (),
    .src_request      (),
    .dst_clk          (clk_mem),
    .dst_rst_n        (rst_mem_n),
    .dst_in_reset     (core_in_reset)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ---------------------------------------------------------------------------
  // Write stream
  // ---------------------------------------------------------------------------

  logic        write_fifo_wr;
  logic [63:0] write_fifo_data;
  logic        write_fifo_full;
  logic        write_word_pop;
  logic [63:0] write_word;
  logic        write_fifo_empty;
  logic        write_ring_flush;
  logic        write_ring_push_valid;
  logic        write_ring_push_ready;
  logic [63:0] write_ring_push_data;
  logic        write_ring_pop_valid;
  logic        write_ring_pop_ready;
  logic [63:0] write_ring_pop_data;

  udc_field_writer u_writer (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .mem_in_reset (mem_in_reset),
    .fw_start     (fw_start),
    .fw_buffer    (fw_buffer),
    .fw_valid     (fw_valid),
    .fw_ready     (fw_ready),
    .fw_pixel     (fw_pixel),
    .fifo_wr      (write_fifo_wr),
    .fifo_data    (write_fifo_data),
    .fifo_full    (write_fifo_full)
  );

  udc_async_fifo #(.WIDTH(64), .DEPTH_LOG2(3)) u_write_fifo (
    .wr_clk   (clk_core),
    .wr_rst_n (rst_core_n),
    .wr_en    (write_fifo_wr),
    .wr_data  (write_fifo_data),
    .wr_full  (write_fifo_full),
    .rd_clk   (clk_mem),
    .rd_rst_n (rst_mem_n),
    .rd_en    (write_word_pop),
    .rd_data  (write_word),
    .rd_empty (write_fifo_empty)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  udc_ring_buffer u_ring0 (
    .clk        (clk_mem),
    .rst_n      (rst_mem_n),
    .flush      (write_ring_flush),
    .push_valid (write_ring_push_valid),
    .push_ready (write_ring_push_ready),
    .push_data  (write_ring_push_data),
    .pop_valid  (write_ring_pop_valid),
    .pop_ready  (write_ring_pop_ready),
    .pop_data   (write_ring_pop_data),
    .used       ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ---------------------------------------------------------------------------
  // Weave stream
  // ---------------------------------------------------------------------------

  logic        weave_cmd_req;
  logic [1:0]  weave_cmd_buffer;
  logic [11:0] weave_cmd_lines;
  logic [11:0] weave_cmd_width;
  logic        weave_cmd_ack;
  logic        weave_fifo_rd;
  logic [63:0] weave_fifo_data;
  logic        weave_fifo_empty;
  logic        weave_fifo_full;
  logic        weave_ring_flush;
  logic        weave_ring_push_valid;
  logic        weave_ring_push_ready;
  logic [63:0] weave_ring_push_data;
  logic        weave_ring_pop_valid;
  logic [63:0] weave_ring_pop_data;
  logic [7:0]  weave_ring_used;

  udc_field_reader u_weave_reader (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .mem_in_reset (mem_in_reset),
    .in_width     (cfg_core.in_width),
    .fr_start     (fr0_start),
    .fr_buffer    (fr0_buffer),
    .fr_lines     (fr0_lines),
    .fr_valid     (fr0_valid),
    .fr_ready     (fr0_ready),
    .fr_data      (fr0_data),
    .cmd_req      (weave_cmd_req),
    .cmd_buffer   (weave_cmd_buffer),
    .cmd_lines    (weave_cmd_lines),
    .cmd_width    (weave_cmd_width),
    .cmd_ack      (weave_cmd_ack),
    .fifo_rd      (weave_fifo_rd),
    .fifo_data    (weave_fifo_data),
    .fifo_empty   (weave_fifo_empty)
  );

  udc_async_fifo #(.WIDTH(64), .DEPTH_LOG2(3)) u_weave_fifo (
    .wr_clk   (clk_mem),
    .wr_rst_n (rst_mem_n),
    .wr_en    (weave_ring_pop_valid),
    .wr_data  (weave_ring_pop_data),
    .wr_full  (weave_fifo_full),
    .rd_clk   (clk_core),
    .rd_rst_n (rst_core_n),
    .rd_en    (weave_fifo_rd),
    .rd_data  (weave_fifo_data),
    .rd_empty (weave_fifo_empty)
  );

  udc_ring_buffer u_ring1 (
    .clk        (clk_mem),
    .rst_n      (rst_mem_n),
    .flush      (weave_ring_flush),
    .push_valid (weave_ring_push_valid),
    .push_ready (weave_ring_push_ready),
    .push_data  (weave_ring_push_data),
    .pop_valid  (weave_ring_pop_valid),
    .pop_ready  (!weave_fifo_full),
    .pop_data   (weave_ring_pop_data),
    .used       (weave_ring_used)
  );

  // ---------------------------------------------------------------------------
  // Motion stream
  // ---------------------------------------------------------------------------

  logic        motion_cmd_req;
  logic [1:0]  motion_cmd_buffer;
  logic [11:0] motion_cmd_lines;
  logic [11:0] motion_cmd_width;
  logic        motion_cmd_ack;
  logic        motion_fifo_rd;
  logic [63:0] motion_fifo_data;
  logic        motion_fifo_empty;
  logic        motion_fifo_full;
  logic        motion_ring_flush;
  logic        motion_ring_push_valid;
  logic        motion_ring_push_ready;
  logic [63:0] motion_ring_push_data;
  logic        motion_ring_pop_valid;
  logic [63:0] motion_ring_pop_data;
  logic [7:0]  motion_ring_used;

  udc_field_reader u_motion_reader (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .mem_in_reset (mem_in_reset),
    .in_width     (cfg_core.in_width),
    .fr_start     (fr1_start),
    .fr_buffer    (fr1_buffer),
    .fr_lines     (fr1_lines),
    .fr_valid     (fr1_valid),
    .fr_ready     (fr1_ready),
    .fr_data      (fr1_data),
    .cmd_req      (motion_cmd_req),
    .cmd_buffer   (motion_cmd_buffer),
    .cmd_lines    (motion_cmd_lines),
    .cmd_width    (motion_cmd_width),
    .cmd_ack      (motion_cmd_ack),
    .fifo_rd      (motion_fifo_rd),
    .fifo_data    (motion_fifo_data),
    .fifo_empty   (motion_fifo_empty)
  );

  udc_async_fifo #(.WIDTH(64), .DEPTH_LOG2(3)) u_motion_fifo (
    .wr_clk   (clk_mem),
    .wr_rst_n (rst_mem_n),
    .wr_en    (motion_ring_pop_valid),
    .wr_data  (motion_ring_pop_data),
    .wr_full  (motion_fifo_full),
    .rd_clk   (clk_core),
    .rd_rst_n (rst_core_n),
    .rd_en    (motion_fifo_rd),
    .rd_data  (motion_fifo_data),
    .rd_empty (motion_fifo_empty)
  );

  udc_ring_buffer u_ring2 (
    .clk        (clk_mem),
    .rst_n      (rst_mem_n),
    .flush      (motion_ring_flush),
    .push_valid (motion_ring_push_valid),
    .push_ready (motion_ring_push_ready),
    .push_data  (motion_ring_push_data),
    .pop_valid  (motion_ring_pop_valid),
    .pop_ready  (!motion_fifo_full),
    .pop_data   (motion_ring_pop_data),
    .used       (motion_ring_used)
  );

  // ---------------------------------------------------------------------------
  // AXI master
  // ---------------------------------------------------------------------------

  udc_axi_master u_axi_master (
    .clk                    (clk_mem),
    .rst_n                  (rst_mem_n),
    .cancel                 (core_in_reset),
    .field_base0            (cfg_mem.field_base0),
    .field_base1            (cfg_mem.field_base1),
    .field_base2            (cfg_mem.field_base2),
    .field_pitch            (cfg_mem.field_pitch),
    .axi_cache              (cfg_mem.axi_cache),
    .axi_prot               (cfg_mem.axi_prot),
    .axi_qos                (cfg_mem.axi_qos),
    .write_word_valid       (!write_fifo_empty),
    .write_word             (write_word),
    .write_word_pop         (write_word_pop),
    .write_ring_flush       (write_ring_flush),
    .write_ring_push_valid  (write_ring_push_valid),
    .write_ring_push_ready  (write_ring_push_ready),
    .write_ring_push_data   (write_ring_push_data),
    .write_ring_pop_valid   (write_ring_pop_valid),
    .write_ring_pop_ready   (write_ring_pop_ready),
    .write_ring_pop_data    (write_ring_pop_data),
    .weave_cmd_req          (weave_cmd_req),
    .weave_cmd_buffer       (weave_cmd_buffer),
    .weave_cmd_lines        (weave_cmd_lines),
    .weave_cmd_width        (weave_cmd_width),
    .weave_cmd_ack          (weave_cmd_ack),
    .weave_ring_flush       (weave_ring_flush),
    .weave_ring_push_valid  (weave_ring_push_valid),
    .weave_ring_push_ready  (weave_ring_push_ready),
    .weave_ring_push_data   (weave_ring_push_data),
    .weave_ring_used        (weave_ring_used),
    .motion_cmd_req         (motion_cmd_req),
    .motion_cmd_buffer      (motion_cmd_buffer),
    .motion_cmd_lines       (motion_cmd_lines),
    .motion_cmd_width       (motion_cmd_width),
    .motion_cmd_ack         (motion_cmd_ack),
    .motion_ring_flush      (motion_ring_flush),
    .motion_ring_push_valid (motion_ring_push_valid),
    .motion_ring_push_ready (motion_ring_push_ready),
    .motion_ring_push_data  (motion_ring_push_data),
    .motion_ring_used       (motion_ring_used),
    .axi_awid               (axi_awid),
    .axi_awaddr             (axi_awaddr),
    .axi_awlen              (axi_awlen),
    .axi_awsize             (axi_awsize),
    .axi_awburst            (axi_awburst),
    .axi_awlock             (axi_awlock),
    .axi_awcache            (axi_awcache),
    .axi_awprot             (axi_awprot),
    .axi_awqos              (axi_awqos),
    .axi_awvalid            (axi_awvalid),
    .axi_awready            (axi_awready),
    .axi_wdata              (axi_wdata),
    .axi_wstrb              (axi_wstrb),
    .axi_wlast              (axi_wlast),
    .axi_wvalid             (axi_wvalid),
    .axi_wready             (axi_wready),
    .axi_bid                (axi_bid),
    .axi_bvalid             (axi_bvalid),
    .axi_bready             (axi_bready),
    .axi_arid               (axi_arid),
    .axi_araddr             (axi_araddr),
    .axi_arlen              (axi_arlen),
    .axi_arsize             (axi_arsize),
    .axi_arburst            (axi_arburst),
    .axi_arlock             (axi_arlock),
    .axi_arcache            (axi_arcache),
    .axi_arprot             (axi_arprot),
    .axi_arqos              (axi_arqos),
    .axi_arvalid            (axi_arvalid),
    .axi_arready            (axi_arready),
    .axi_rid                (axi_rid),
    .axi_rdata              (axi_rdata),
    .axi_rlast              (axi_rlast),
    .axi_rvalid             (axi_rvalid),
    .axi_rready             (axi_rready)
  );

endmodule
