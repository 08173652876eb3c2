# ------------------------------------------------------------------------------
# udc_shift.sdc : scan shift mode constraints
# ------------------------------------------------------------------------------

set_units -time ps -capacitance fF
source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Every domain shifts on test_clk. The PLL clocks still run the clock
# controllers' own flops.
create_clock -name core_clk -period 941.176 [get_ports clk_core]
create_clock -name mem_clk  -period 1250    [get_ports clk_mem]
create_clock -name test_clk -period 10000   [get_ports clk_test]

# The slow domains' own clocks reach only the closed functional gates of
# their test muxes in this mode. They are defined so that their pins are
# clocks rather than unconstrained inputs.
create_clock -name vin_clk    -period 6734    [get_ports clk_vin]
create_clock -name vout_clk   -period 6734    [get_ports clk_vout]
create_clock -name fabric_clk -period 5000    [get_ports clk_fabric]

set_clock_uncertainty -setup 28.24 [get_clocks core_clk]
set_clock_uncertainty -setup 37.5  [get_clocks mem_clk]
set_clock_uncertainty -setup 300   [get_clocks test_clk]
set_clock_uncertainty -setup 202.1 [get_clocks {vin_clk vout_clk}]
set_clock_uncertainty -setup 150   [get_clocks fabric_clk]
set_clock_uncertainty -hold  10    [all_clocks]

if { [info exists ::clock_tree_built] && $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# In scan shift every domain runs on test_clk through its test gate.
# OpenSTA passes no rising edge through an ICG whose enable or test enable is
# held at 1. test_mode high would hold the muxes' test gates open that way,
# and scan_enable high every functional gate, so both are left free and the
# gates that they close are stated below. The scan flops' SI and D arcs are
# timed either way.

# With scan_enable high for longer than the synchronizer, each controller's
# PLL gate is closed, and test_mode closes the muxes' functional gates.
# OpenSTA does not evaluate the latch inside an ICG, so the closed gates are
# stated at their outputs.
set_case_analysis 0 [get_pins *u_pll_gate.u_icg/GCLK]
set_case_analysis 0 [get_pins *u_func_gate.u_icg/GCLK]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM Liberty is typical only.
set sram_cells [get_lib_cells {*/fakeram7_256x256 */fakeram7_256x32 */fakeram7_64x256 */fakeram7_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells

# ------------------------------------------------------------------------------
# Port drive and load
# ------------------------------------------------------------------------------

# Neighbouring blocks drive each input through a BUFx4 and each output sees
# about 4 fF of wire and pin.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# ------------------------------------------------------------------------------
# Functional ports in test modes
# ------------------------------------------------------------------------------

# The neighbouring blocks launch and sample these from their own scan flops on
# test_clk. Each side gets 40% of the test period, which leaves the rest for
# the block's wiring. rst_fabric_n, the bus's HRESETn, is one of the AHB inputs.
set test_outside [at_mean_arrival test_clk]
set functional_inputs  [get_ports -filter "direction == input"  {vin_* ahb_* axi_* rst_fabric_n}]
set functional_outputs [get_ports -filter "direction == output" {vout_* ahb_* axi_*}]
set_input_delay  {*}$test_outside -max 4000 $functional_inputs
set_input_delay  {*}$test_outside -min 0    $functional_inputs
set_output_delay {*}$test_outside -max 4000 $functional_outputs
set_output_delay {*}$test_outside -min 0    $functional_outputs

# ------------------------------------------------------------------------------
# Test ports
# ------------------------------------------------------------------------------

# scan_in, scan_out and scan_enable belong to the test controller on
# test_clk, with the same 40% of the period on each side.
set_input_delay  {*}$test_outside -max 4000 [get_ports {scan_in* scan_enable}]
set_input_delay  {*}$test_outside -min 0    [get_ports {scan_in* scan_enable}]
set_output_delay {*}$test_outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$test_outside -min 0    [get_ports scan_out*]

# test_mode is set before a test and held through shift and capture, and the
# Interface Specification (10 Integration Requirements) lets it change only
# while the domains are idle. It is bounded like a reset, by one core period
# from a nominal test_clk edge. Its hold checks are released: a change that
# reaches a clock gate late can merge or drop one pulse of an idle domain,
# which that requirement already allows.
set_input_delay 0 -clock test_clk [get_ports test_mode]
set_max_delay 941 -ignore_clock_latency -from [get_ports test_mode]
set_false_path -hold -from [get_ports test_mode]

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

# Each reset is asserted at any time and reaches only its two-flop
# synchronizer, so it is bounded by one core period instead of a clock.
set async_resets [get_ports {rst_core_n rst_mem_n rst_vin_n rst_vout_n}]

# The timer counts an unclocked port as unconstrained even under the bound,
# so the resets also get a nominal test_clk arrival.
set_input_delay 0 -clock test_clk $async_resets
set_max_delay 941 -ignore_clock_latency -from $async_resets
set_false_path -hold -from $async_resets

# ------------------------------------------------------------------------------
# Clock controllers
# ------------------------------------------------------------------------------

# scan_enable, sampled on the falling test clock edge, enters a three-flop
# synchronizer on each PLL clock. Bounded by the PLL period, with hold
# released, since test_clk and the PLL clocks have no fixed phase.
set_max_delay 941 -ignore_clock_latency -from [get_clocks test_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks test_clk] -to [get_clocks core_clk]

# The same sampled scan_enable into the memory controller, bounded by the
# memory period.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks test_clk] -to [get_clocks mem_clk]
set_false_path -hold -from [get_clocks test_clk] -to [get_clocks mem_clk]
