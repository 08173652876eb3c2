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
# 10 ns test clock. rst_fabric_n is the AHB interface's HRESETn.
[[timing.port]]
name      = ["vin_*", "vout_*", "ahb_*", "axi_*", "rst_fabric_n"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["vin_*", "vout_*", "ahb_*", "rst_fabric_n"]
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

# In shift the tester also drives scan_enable on test_clk, with the scan
# ports' budget. In the other modes it is held. test_mode is set before a test
# and held through it, so every mode bounds it like a reset instead.
[[timing.port]]
name     = ["scan_enable"]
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

# ------------------------------------------------------------------------------
# Clock-domain and reset crossings
# ------------------------------------------------------------------------------

# Reset pins
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_mem_n", "rst_vin_n", "rst_vout_n"]
modes  = ["func"]
reason = "Each asynchronous reset pin is sampled only by the two-flop reset synchronizer of its own domain."

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_mem_n", "rst_vin_n", "rst_vout_n"]
modes  = ["shift", "capture"]
reason = "In the test modes each reset pin still reaches only its own two-flop synchronizer, which then runs on test_clk or on the clock controller's pulses."

# Bus reset
[[crossing]]
scheme = "other"
from   = ["rst_fabric_n"]
reason = "HRESETn is released by the bus on a rising edge of clk_fabric, and the fabric logic uses it directly as a synchronous reset. It is held inactive in shift and capture."

# Test mode
[[crossing]]
scheme = "static"
from   = ["test_mode"]
reason = "The chip test controller sets test_mode for a whole mode and changes it only while every domain is idle."

# Scan chain ends
[[crossing]]
scheme = "other"
from   = ["*"]
to     = ["scan_out"]
reason = "The last flop of each chain drives scan_out, which the tester samples only while shifting, when every chain runs on test_clk."

# Clock controllers
[[crossing]]
scheme = "synchroniser"
from   = ["u_occ_core.shift_sampled", "u_occ_mem.shift_sampled"]
stages = 3
reason = "scan_enable, sampled on the falling edge of test_clk by each controller's own flop, enters its PLL domain through three flops."

# Domain reset requests
[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset_vin.src_request", "u_core_reset_vin.u_request_sync.stage[1]",
          "u_core_reset_vout.src_request", "u_core_reset_vout.u_request_sync.stage[1]",
          "u_vin_reset_core.src_request", "u_vin_reset_core.u_request_sync.stage[1]",
          "u_vin_reset_vout.src_request", "u_vin_reset_vout.u_request_sync.stage[1]",
          "u_core_reset_fabric.src_request", "u_core_reset_fabric.u_request_sync.stage[1]",
          "u_mem_reset_fabric.src_request", "u_mem_reset_fabric.u_request_sync.stage[1]",
          "u_vin_reset_fabric.src_request", "u_vin_reset_fabric.u_request_sync.stage[1]",
          "u_vout_reset_fabric.src_request", "u_vout_reset_fabric.u_request_sync.stage[1]",
          "u_field_streams.u_core_reset_mem.src_request", "u_field_streams.u_core_reset_mem.u_request_sync.stage[1]",
          "u_field_streams.u_mem_reset_core.src_request", "u_field_streams.u_mem_reset_core.u_request_sync.stage[1]"]
reason = "Four-phase request and acknowledge levels of a domain reset. The request is a flop that rises in the source reset and falls only when the destination's synchronized copy has come back, so it is held across at least two destination edges at any clock ratio, the test modes included. The fabric's second synchronizer of each request in the register file therefore captures every request that the acknowledge path has seen."

# FIFO side resets
[[crossing]]
scheme = "synchroniser"
from   = ["u_in_fifo.u_wr_reset.src_request", "u_in_fifo.u_wr_reset.u_request_sync.stage[1]",
          "u_in_fifo.u_rd_reset.src_request", "u_in_fifo.u_rd_reset.u_request_sync.stage[1]",
          "u_out_fifo.u_wr_reset.src_request", "u_out_fifo.u_wr_reset.u_request_sync.stage[1]",
          "u_out_fifo.u_rd_reset.src_request", "u_out_fifo.u_rd_reset.u_request_sync.stage[1]",
          "u_field_streams.u_write_fifo.u_wr_reset.src_request",
          "u_field_streams.u_write_fifo.u_wr_reset.u_request_sync.stage[1]",
          "u_field_streams.u_write_fifo.u_rd_reset.src_request",
          "u_field_streams.u_write_fifo.u_rd_reset.u_request_sync.stage[1]",
          "u_field_streams.u_weave_fifo.u_wr_reset.src_request",
          "u_field_streams.u_weave_fifo.u_wr_reset.u_request_sync.stage[1]",
          "u_field_streams.u_weave_fifo.u_rd_reset.src_request",
          "u_field_streams.u_weave_fifo.u_rd_reset.u_request_sync.stage[1]",
          "u_field_streams.u_motion_fifo.u_wr_reset.src_request",
          "u_field_streams.u_motion_fifo.u_wr_reset.u_request_sync.stage[1]",
          "u_field_streams.u_motion_fifo.u_rd_reset.src_request",
          "u_field_streams.u_motion_fifo.u_rd_reset.u_request_sync.stage[1]"]
reason = "Four-phase request and acknowledge levels that carry the reset of one FIFO side to the other. The request rises in the side's reset and is held until its synchronized copy returns, so the other side sees a reset of any length."

# Settings commit
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.req_toggle", "u_cfg_core.ack_toggle", "u_cfg_vout.ack_toggle", "u_cfg_mem.ack_toggle",
          "u_regs.cancel", "u_cfg_core.taken", "u_vin.declined"]
reason = "Four-phase request and acknowledge levels of the settings commit, which the core, vout, mem and video-in domains take; the cancel level of a fabric reset, which video in takes; video in's declined level, which the core takes; and the core's taken level, which the fabric takes. The cancel, declined and taken levels stay high until the request falls, which follows the last acknowledge or a reset of the core, vout and mem domains together."

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_core.cfg_push"]
reason = "Only the interlaced bit of the push side's set crosses, into video in, which reads it to decide whether a bottom field may take a set. The bit changes when the push side loads a set, after which the next request reaches video in only once the core has acknowledged that load, or during a core reset, while video in writes no frame start."

[[crossing]]
scheme = "qualified"
from   = ["u_regs.committed"]
to     = ["u_cfg_core.cfg_push", "u_cfg_core.cfg_pull", "u_cfg_core.g_core.push_bank",
          "u_cfg_core.g_core.pull_bank", "u_cfg_vout.cfg_pull", "u_cfg_mem.cfg_pull"]
reason = "Between GO and the last acknowledge the committed set does not change, because the slave refuses GO while the request or any acknowledge is high, and a fabric reset keeps a raised request and its set until the core has taken or declined it, unless the core, vout and mem domains are all in reset. Each domain loads the set on its synchronized request, or during and after its own reset while its acknowledge is held high."

# Coefficient writes
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.wr_req", "u_coef_store.wr_ack"]
reason = "Four-phase request and acknowledge levels of a coefficient write."

[[crossing]]
scheme = "qualified"
from   = ["u_regs.wr_data", "u_regs.wr_word", "u_regs.wr_phase"]
to     = ["u_coef_store.bank_wdata", "u_coef_store.bank_addr"]
reason = "The coefficient word, word select and phase are loaded only while the request and the synchronized acknowledge are both low. The core reads them after its synchronized request rises and before it raises the acknowledge."

# Field read commands
[[crossing]]
scheme = "synchroniser"
from   = ["u_field_streams.u_weave_reader.cmd_req", "u_field_streams.u_motion_reader.cmd_req",
          "u_field_streams.u_axi_master.u_weave.cmd_ack", "u_field_streams.u_axi_master.u_motion.cmd_ack"]
reason = "Four-phase request and acknowledge levels of the field read commands."

[[crossing]]
scheme = "qualified"
from   = ["u_field_streams.u_weave_reader.cmd_buffer", "u_field_streams.u_weave_reader.cmd_lines",
          "u_field_streams.u_weave_reader.cmd_width", "u_field_streams.u_motion_reader.cmd_buffer",
          "u_field_streams.u_motion_reader.cmd_lines", "u_field_streams.u_motion_reader.cmd_width"]
to     = ["u_field_streams.u_axi_master.u_weave.buffer", "u_field_streams.u_axi_master.u_weave.width",
          "u_field_streams.u_axi_master.u_weave.pixels_left", "u_field_streams.u_axi_master.u_weave.lines_left",
          "u_field_streams.u_axi_master.u_weave.line_address", "u_field_streams.u_axi_master.u_weave.ar_address",
          "u_field_streams.u_axi_master.u_motion.buffer", "u_field_streams.u_axi_master.u_motion.width",
          "u_field_streams.u_axi_master.u_motion.pixels_left", "u_field_streams.u_axi_master.u_motion.lines_left",
          "u_field_streams.u_axi_master.u_motion.line_address", "u_field_streams.u_axi_master.u_motion.ar_address"]
reason = "A field command is loaded at the edge that raises the request and is held while the request is high. The memory side takes it once, when it accepts its synchronized request."

# FIFO pointers
[[crossing]]
scheme   = "synchroniser"
from     = ["u_in_fifo.wr_gray", "u_in_fifo.rd_gray", "u_out_fifo.wr_gray", "u_out_fifo.rd_gray",
            "u_field_streams.u_write_fifo.wr_gray", "u_field_streams.u_write_fifo.rd_gray",
            "u_field_streams.u_weave_fifo.wr_gray", "u_field_streams.u_weave_fifo.rd_gray",
            "u_field_streams.u_motion_fifo.wr_gray", "u_field_streams.u_motion_fifo.rd_gray"]
gated_by = ["u_in_fifo.u_wr_reset.u_request_sync.stage[1]", "u_in_fifo.u_wr_reset.u_acknowledge_sync.stage[1]",
            "u_in_fifo.u_rd_reset.u_request_sync.stage[1]", "u_in_fifo.u_rd_reset.u_acknowledge_sync.stage[1]",
            "u_out_fifo.u_wr_reset.u_request_sync.stage[1]", "u_out_fifo.u_wr_reset.u_acknowledge_sync.stage[1]",
            "u_out_fifo.u_rd_reset.u_request_sync.stage[1]", "u_out_fifo.u_rd_reset.u_acknowledge_sync.stage[1]",
            "u_field_streams.u_write_fifo.u_wr_reset.u_request_sync.stage[1]",
            "u_field_streams.u_write_fifo.u_wr_reset.u_acknowledge_sync.stage[1]",
            "u_field_streams.u_write_fifo.u_rd_reset.u_request_sync.stage[1]",
            "u_field_streams.u_write_fifo.u_rd_reset.u_acknowledge_sync.stage[1]",
            "u_field_streams.u_weave_fifo.u_wr_reset.u_request_sync.stage[1]",
            "u_field_streams.u_weave_fifo.u_wr_reset.u_acknowledge_sync.stage[1]",
            "u_field_streams.u_weave_fifo.u_rd_reset.u_request_sync.stage[1]",
            "u_field_streams.u_weave_fifo.u_rd_reset.u_acknowledge_sync.stage[1]",
            "u_field_streams.u_motion_fifo.u_wr_reset.u_request_sync.stage[1]",
            "u_field_streams.u_motion_fifo.u_wr_reset.u_acknowledge_sync.stage[1]",
            "u_field_streams.u_motion_fifo.u_rd_reset.u_request_sync.stage[1]",
            "u_field_streams.u_motion_fifo.u_rd_reset.u_acknowledge_sync.stage[1]"]
reason   = "Gray-coded FIFO pointers change by one bit per write or read. Each side clears its copies of the other side's pointer while the other side is in reset (that side's request, synchronized) and from its own reset until its acknowledge has fallen again (its own acknowledge, synchronized), so both clears are levels of the synchronizer's own clock. A pointer that returns to 0 in a reset does so while the copy is cleared or while the receiving side holds in its own reset, which discards what the copy took."

# FIFO words
[[crossing]]
scheme = "qualified"
from   = ["u_in_fifo.storage", "u_out_fifo.storage", "u_field_streams.u_write_fifo.storage",
          "u_field_streams.u_weave_fifo.storage", "u_field_streams.u_motion_fifo.storage"]
to     = ["u_in_fifo.rd_data", "u_out_fifo.rd_data", "u_field_streams.u_write_fifo.rd_data",
          "u_field_streams.u_weave_fifo.rd_data", "u_field_streams.u_motion_fifo.rd_data"]
reason = "A FIFO word is written at the edge that advances the write pointer and is read into rd_data only once the synchronized pointer shows it."

# Events and status into fabric
[[crossing]]
scheme = "synchroniser"
from   = ["u_vin.overflow_toggle", "u_vin.dropped_gray", "u_vout.underflow_toggle",
          "u_vout.drift_toggle", "u_vout.aligned", "u_coef_store.pull_bank"]
reason = "Event toggles that change at most once per line, the Gray count of dropped words, the aligned level and the pull side's coefficient bank. The count changes one bit per video-in cycle except at the release of a video-in reset, and the fabric reads DROPPED as 0 until two cycles after it sees that release. The bank changes at most one core cycle after the core's acknowledge falls, and the fabric holds that acknowledge two cycles longer, so COMMIT never shows a bank that its pending bit contradicts."

# Input frame starts into vout
[[crossing]]
scheme = "synchroniser"
from   = ["u_vin.frame_toggle"]
reason = "The input frame start toggle changes once per input frame and paces the raster alignment."

[[crossing]]
scheme = "qualified"
from   = ["u_vin.frame_field", "u_vin.frame_take"]
to     = ["u_vout.input_start", "u_vout.start_top", "u_vout.take_seen"]
reason = "The field bit and the settings tag change at the same edge as the frame start toggle, and vout reads them only in the cycle in which the synchronized toggle shows a change, two cycles after the bits have settled."

# Push frame numbers into vout
[[crossing]]
scheme = "synchroniser"
from   = ["u_aspect.push_gray"]
reason = "Two-bit Gray count of input frames, modulo 4, which steps by one bit once per input frame. Video out delays the synchronized count by five cycles so that each input frame start is seen before its frame's number, and counts the latest input frame and the number of a tagged frame from the two. A core reset clears the count and may change both bits at once. That is a reset-domain crossing, which is left to the testbench's core reset run."
