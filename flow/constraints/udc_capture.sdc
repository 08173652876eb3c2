# ------------------------------------------------------------------------------
# udc_capture.sdc : at-speed capture mode constraints
# ------------------------------------------------------------------------------

set_units -time ps -capacitance fF
source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Each clock controller issues a pulse pair of its PLL clock, and the slow
# domains capture on test_clk.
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

# scan_enable is held low through capture. It closes the controllers' test
# gates while the test muxes pass test_clk, so the PLL clocks reach only the
# core and memory domains.
set_case_analysis 0 [get_ports scan_enable]

# OpenSTA passes no rising edge through an ICG whose enable is held at 1, and
# test_mode high would hold the muxes' test gates open that way. test_mode is
# therefore left free, and the gates that it closes are stated below.

# OpenSTA does not evaluate the latch inside an ICG, so the closed gates are
# stated at their outputs: the muxes' functional gates, and the test gates of
# the two controllers, found beside their PLL gates.
set_case_analysis 0 [get_pins *u_func_gate.u_icg/GCLK]
foreach pll_gate [get_pins *u_pll_gate.u_icg/GCLK] {
  # The controller's test gate, closed while scan_enable is low.
  set_case_analysis 0 [get_pins [string map {u_pll_gate u_test_gate} [get_full_name $pll_gate]]]
}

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
# AXI4 master
# ------------------------------------------------------------------------------

# The memory domain captures at speed, and the NoC port keeps its functional
# budget against the same clock.
set axi_inputs  [get_ports -filter "direction == input"  axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set axi_outside [at_mean_arrival mem_clk]
set_input_delay  {*}$axi_outside -max 680 $axi_inputs
set_input_delay  {*}$axi_outside -min 0   $axi_inputs
set_output_delay {*}$axi_outside -max 625 $axi_outputs
set_output_delay {*}$axi_outside -min 0   $axi_outputs

# ------------------------------------------------------------------------------
# Functional ports in test modes
# ------------------------------------------------------------------------------

# The neighbouring blocks launch and sample these from their own scan flops on
# test_clk. Each side gets 40% of the test period, which leaves the rest for
# the block's wiring. rst_fabric_n, the bus's HRESETn, is one of the AHB inputs.
set test_outside [at_mean_arrival test_clk]
set functional_inputs  [get_ports -filter "direction == input"  {vin_* ahb_* rst_fabric_n}]
set functional_outputs [get_ports -filter "direction == output" {vout_* ahb_*}]
set_input_delay  {*}$test_outside -max 4000 $functional_inputs
set_input_delay  {*}$test_outside -min 0    $functional_inputs
set_output_delay {*}$test_outside -max 4000 $functional_outputs
set_output_delay {*}$test_outside -min 0    $functional_outputs

# ------------------------------------------------------------------------------
# Test ports
# ------------------------------------------------------------------------------

# scan_in and scan_out belong to the test controller on test_clk, with the
# same 40% of the period on each side.
set_input_delay  {*}$test_outside -max 4000 [get_ports scan_in*]
set_input_delay  {*}$test_outside -min 0    [get_ports scan_in*]
set_output_delay {*}$test_outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$test_outside -min 0    [get_ports scan_out*]

# scan_enable is held low during capture, so every scan flop takes D and the
# scan ports carry no data. The scan flop's SI arcs are timed whatever
# scan_enable is, so the paths from scan_in into the at-speed domains, which
# cross from test_clk to a PLL clock, are bounded like any crossing: the
# tester's 4.0 ns plus about one core period. The paths from the at-speed
# domains to scan_out are released for setup. All hold checks stay, and the
# slow domains' scan paths, on test_clk at both ends, keep every check.
set_max_delay 5000 -ignore_clock_latency -from [get_ports scan_in*] -to [get_clocks {core_clk mem_clk}]
set_false_path -setup -from [get_clocks {core_clk mem_clk}] -to [get_ports scan_out*]

# A lockup latch feeds nothing but the next flop's SI, where a chain passes
# from one domain to the next. Each is bounded by one core period: a
# crossing bound where it leaves an at-speed domain, and a bound tighter
# than test_clk's period between the slow domains.
set_max_delay 941 -ignore_clock_latency -through [get_pins scan_lockup_*/Q]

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

# test_mode is left free above. It is set before a test and held through
# it, and the Interface Specification (10 Integration Requirements) lets it
# change only while the domains are idle. It is bounded like a reset, by one
# core period from a nominal test_clk edge. Its hold checks are released: a
# change that reaches a clock gate late can merge or drop one pulse of an
# idle domain, which that requirement already allows.
set_input_delay 0 -clock test_clk [get_ports test_mode]
set_max_delay 941 -ignore_clock_latency -from [get_ports test_mode]
set_false_path -hold -from [get_ports test_mode]

# ------------------------------------------------------------------------------
# At-speed and test clock domains
# ------------------------------------------------------------------------------

# The functional crossings between core or memory and the slow domains now
# join a PLL pulse pair and test_clk, which are unrelated. The synchronizers
# stay, so each keeps the bound of the faster clock.
set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks test_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks test_clk]

# Memory status and toggles into the fabric domain on test_clk, bounded by
# the memory period, the faster clock of the pair.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks mem_clk] -to [get_clocks test_clk]
set_false_path -hold -from [get_clocks mem_clk] -to [get_clocks test_clk]

# Ring buffer FIFOs in both directions, as in functional mode. The two PLL
# clocks have no fixed phase, so hold is released and the bound is one core
# period, the faster clock of the pair.
set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mem_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mem_clk]

# Ring buffer pointers, words and reset status back into the core, bounded
# by one core period like the other direction.
set_max_delay 941 -ignore_clock_latency -from [get_clocks mem_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks mem_clk] -to [get_clocks core_clk]

# ------------------------------------------------------------------------------
# Clock controllers
# ------------------------------------------------------------------------------

# scan_enable, sampled on the falling test clock edge, enters a three-flop
# synchronizer on each PLL clock. The same bounds cover the slow domains'
# crossings into core and memory, which are on test_clk in this mode.
set_max_delay 941 -ignore_clock_latency -from [get_clocks test_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks test_clk] -to [get_clocks core_clk]

# The sampled scan_enable and the fabric settings into memory, bounded by
# the memory period.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks test_clk] -to [get_clocks mem_clk]
set_false_path -hold -from [get_clocks test_clk] -to [get_clocks mem_clk]
