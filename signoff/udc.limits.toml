# ------------------------------------------------------------------------------
# udc.limits.toml : specification limits for the converter block
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

# ------------------------------------------------------------------------------
# Static IR drop
# ------------------------------------------------------------------------------

[power]
corner = "SS"

[power.macro_mw]
fakeram7_256x256 = 3.0
fakeram7_64x256  = 1.5
fakeram7_256x32  = 0.6
fakeram7_128x64  = 1.0

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = ["core_clk"]
modes          = ["func", "capture"]
period_ns      = 0.941176
uncertainty_ns = [0.010, 0.02824]

[[timing.clock]]
name           = ["mem_clk"]
modes          = ["func", "capture"]
period_ns      = 1.25
uncertainty_ns = [0.010, 0.0375]

[[timing.clock]]
name           = ["vin_clk"]
modes          = ["func"]
period_ns      = 6.734
uncertainty_ns = [0.010, 0.2021]

# Video out runs at 148.5 or 148.35 MHz, so it is held to the faster rate.
[[timing.clock]]
name           = ["vout_clk"]
modes          = ["func"]
period_ns      = 6.734
uncertainty_ns = [0.010, 0.2021]

[[timing.clock]]
name           = ["fabric_clk"]
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.010, 0.15]

[[timing.clock]]
name           = ["test_clk"]
modes          = ["shift", "capture"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.30]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# The receiver sends its recovered clock with the data, so video in counts from the clock pin.
[[timing.port]]
name     = ["vin_*"]
modes    = ["func"]
input_ns = [0.3, 2.7]
against  = "pin"

[[timing.port]]
name      = ["vout_*"]
modes     = ["func"]
output_ns = [0.0, 3.0]

[[timing.port]]
name      = ["axi_*"]
modes     = ["func"]
input_ns  = [0.0, 0.68]
output_ns = [0.0, 0.625]

[[timing.port]]
name      = ["ahb_*"]
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# rst_fabric_n is the bus's HRESETn, released synchronously on HCLK, so it keeps the AHB input budget and its hold check.
[[timing.port]]
name     = ["rst_fabric_n"]
modes    = ["func"]
input_ns = [0.0, 2.0]

# ------------------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------------------

# Pixels that match the model, delivered on video out per microsecond of active output time.
[[goal]]
figure = "bench_output_mpixels_per_s"
min    = 593.0

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Fixed at RTL freeze: the L's bounding box at 53% starting utilization,
# 350.352 x 251.370 um.
[[goal]]
figure = "die_area_um2"
max    = 88070.0
