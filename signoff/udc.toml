# ------------------------------------------------------------------------------
# udc.toml : sign-off configuration of the converter block
# ------------------------------------------------------------------------------

include = ["signoff/udc.limits.toml", "signoff/udc.power.toml"]
design  = "design.json"
patience = 4

[files]
synth = "build/udc/1_synth.v"
odb   = "build/udc/final/udc.odb"
gds   = "build/udc/final/udc.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/udc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/udc_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["flow/constraints/udc_capture.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

# ------------------------------------------------------------------------------
# Clocks outside their functional modes
# ------------------------------------------------------------------------------

# test_clk runs the clock controllers' scan_enable samplers in func mode.
[[timing.clock]]
name           = ["test_clk"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.30]

# The PLL clocks run the clock controllers' own flops during shift.
[[timing.clock]]
name           = ["core_clk"]
modes          = ["shift"]
period_ns      = 0.941176
uncertainty_ns = [0.010, 0.02824]

[[timing.clock]]
name           = ["mem_clk"]
modes          = ["shift"]
period_ns      = 1.25
uncertainty_ns = [0.010, 0.0375]

# The slow domains' clocks reach only closed gates in the test modes.
[[timing.clock]]
name           = ["vin_clk", "vout_clk"]
modes          = ["shift", "capture"]
period_ns      = 6.734
uncertainty_ns = [0.010, 0.2021]

[[timing.clock]]
name           = ["fabric_clk"]
modes          = ["shift", "capture"]
period_ns      = 5.0
uncertainty_ns = [0.010, 0.15]

# ------------------------------------------------------------------------------
# Port drive, load and test-mode budgets
# ------------------------------------------------------------------------------

# Neighbouring blocks drive each input through a BUFx4, and each output sees
# about 4 fF of wire and pin.
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

# In shift and capture the functional interfaces are held by the tester
# through the chip's test wrapper, which gives them 4 ns each way at the
# 10 ns test clock.
[[timing.port]]
name      = ["vin_*", "vout_*", "ahb_*", "axi_*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["vin_*", "vout_*", "ahb_*"]
modes     = ["capture"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# In capture the memory domain launches and captures at its PLL rate, so the
# AXI budgets stay the functional ones.
[[timing.port]]
name      = ["axi_*"]
modes     = ["capture"]
input_ns  = [0.0, 0.68]
output_ns = [0.0, 0.625]

# Scan data comes from and goes to the chip test controller on test_clk.
[[timing.port]]
name      = ["scan_*"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# In shift the tester also drives test_mode and scan_enable on test_clk, with
# the scan ports' budget. In the other modes they are held or bounded.
[[timing.port]]
name     = ["test_mode", "scan_enable"]
modes    = ["shift"]
input_ns = [0.0, 4.0]

# ------------------------------------------------------------------------------
# Scan and structure of the final netlist
# ------------------------------------------------------------------------------

# Scan is stitched in the layout: the synthesised netlist has plain flops and
# no scan ports wired. The final netlist is compared with it in functional
# mode, with scan and the clock controllers' test paths held off.
[[inserted]]
hold   = { scan_enable = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "16 scan chains stitched by flow/scripts/scan_stitch.tcl after global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock domain"

# The AXI master issues aligned INCR16 bursts of 16-byte beats, reads on IDs 0
# and 1 and writes on ID 2 (the architecture plan, 3.2 Field streams and
# DRAM), so these outputs are constant by design.
[[allow]]
what   = "constant_output"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]",
          "axi_araddr[4]", "axi_araddr[5]", "axi_araddr[6]", "axi_araddr[7]",
          "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]",
          "axi_awaddr[4]", "axi_awaddr[5]", "axi_awaddr[6]", "axi_awaddr[7]",
          "axi_arburst", "axi_awburst", "axi_arlen", "axi_awlen",
          "axi_arsize", "axi_awsize", "axi_arlock", "axi_awlock",
          "axi_arid[1]", "axi_arid[2]", "axi_arid[3]", "axi_awid"]
reason = "256-byte aligned INCR16 bursts of 16-byte beats, fixed IDs, no locked access"

# The slave decodes a 4 KB window of word registers; the fabric selects the
# block by HSEL. An AHB-Lite slave may ignore the burst, protection and lock
# signals, and HTRANS[1] alone tells an active transfer from IDLE and BUSY.
[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]",
          "ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]",
          "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]",
          "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]",
          "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]",
          "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]",
          "ahb_hburst", "ahb_hprot", "ahb_hmastlock", "ahb_htrans[0]"]
reason = "word registers in a 4 KB window selected by HSEL; burst, protection and lock are not used by an AHB-Lite slave"

# BRESP and RRESP are not examined (Heligoland-UDC Interface Specification,
# 3.2 Order and flow control). Bits 62 and 126 of a read beat are bit 62 of
# a ring-buffer word, which is 0 in DRAM (Heligoland-UDC Converter Block
# Specification, 5.2 Word layouts), and the read stream puts its own
# first-word-of-field mark there.
[[allow]]
what   = "unread_input"
names  = ["axi_bresp", "axi_rresp", "axi_rdata[62]", "axi_rdata[126]"]
reason = "AXI responses are not examined; read-beat bits 62 and 126 are zero in DRAM and replaced by the read stream's field mark"
