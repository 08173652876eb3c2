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

endmodule
