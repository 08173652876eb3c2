module udc_top (clk_core, clk_test, vout_data, vin_data);
  input clk_core;
  input clk_test;
  output vout_data;
  input vin_data;
  wire [31:0] rd;
  fakeram7_256x32 u_motion_line0 (.clk(clk_core), .ce_in(vin_data), .we_in(vin_data), .rd_out(rd));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk_core), .D(rd[0]), .QN(vout_data));
endmodule
