# ------------------------------------------------------------------------------
# udc_func.sdc : functional mode constraints
# ------------------------------------------------------------------------------

set_units -time ps -capacitance fF
source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name core_clk   -period 941.176 [get_ports clk_core]
create_clock -name mem_clk    -period 1250    [get_ports clk_mem]
create_clock -name vin_clk    -period 6734    [get_ports clk_vin]
create_clock -name vout_clk   -period 6734    [get_ports clk_vout]
create_clock -name fabric_clk -period 5000    [get_ports clk_fabric]
create_clock -name test_clk   -period 10000   [get_ports clk_test]

set_clock_uncertainty -setup 28.24 [get_clocks core_clk]
set_clock_uncertainty -setup 37.5  [get_clocks mem_clk]
set_clock_uncertainty -setup 202.1 [get_clocks {vin_clk vout_clk}]
set_clock_uncertainty -setup 150   [get_clocks fabric_clk]
set_clock_uncertainty -setup 300   [get_clocks test_clk]
set_clock_uncertainty -hold  10    [all_clocks]

if { [info exists ::clock_tree_built] && $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# In functional mode the test muxes pass the functional clocks and both clock
# controllers pass their PLL clocks. test_clk still runs the controllers'
# scan_enable samplers, so it is defined here too. scan_enable is held low
# throughout functional operation, so it is set to 0.
set_case_analysis 0 [get_ports scan_enable]

# OpenSTA passes no rising edge through an ICG whose enable is held at 1, and
# test_mode low would hold the muxes' functional gates open that way. test_mode
# is therefore left free, and the gates that it closes are stated below.

# OpenSTA does not evaluate the latch inside an ICG, so a gate that its enable
# holds closed still passes its clock. The closed test gates of the muxes and
# controllers are therefore stated at their outputs.
set_case_analysis 0 [get_pins *u_test_gate.u_icg/GCLK]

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
# Video in
# ------------------------------------------------------------------------------

# The receiver sends its recovered clock with the data, so the budget counts
# from the clock pin.
set vin_inputs [get_ports {vin_data* vin_valid vin_sol vin_sof vin_field}]
set_input_delay -clock vin_clk -max 2700 $vin_inputs
set_input_delay -clock vin_clk -min 300  $vin_inputs

# ------------------------------------------------------------------------------
# Video out
# ------------------------------------------------------------------------------

set vout_outputs [get_ports {vout_data* vout_valid vout_sol vout_sof vout_field}]
set vout_outside [at_mean_arrival vout_clk]
set_output_delay {*}$vout_outside -max 3000 $vout_outputs
set_output_delay {*}$vout_outside -min 0    $vout_outputs

# ------------------------------------------------------------------------------
# AXI4 master
# ------------------------------------------------------------------------------

set axi_inputs  [get_ports -filter "direction == input"  axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set axi_outside [at_mean_arrival mem_clk]
set_input_delay  {*}$axi_outside -max 680 $axi_inputs
set_input_delay  {*}$axi_outside -min 0   $axi_inputs
set_output_delay {*}$axi_outside -max 625 $axi_outputs
set_output_delay {*}$axi_outside -min 0   $axi_outputs

# ------------------------------------------------------------------------------
# AHB-Lite slave
# ------------------------------------------------------------------------------

# rst_fabric_n is the bus's HRESETn. The bus releases it on a rising edge of
# HCLK and the fabric logic takes it as a synchronous reset, so it has the
# budget of the other AHB inputs and keeps its hold check.
set ahb_inputs  [get_ports -filter "direction == input" {ahb_* rst_fabric_n}]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set ahb_outside [at_mean_arrival fabric_clk]
set_input_delay  {*}$ahb_outside -max 2000 $ahb_inputs
set_input_delay  {*}$ahb_outside -min 0    $ahb_inputs
set_output_delay {*}$ahb_outside -max 2000 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0    $ahb_outputs

# ------------------------------------------------------------------------------
# Test ports
# ------------------------------------------------------------------------------

# scan_in and scan_out belong to the test controller on test_clk. Each side
# gets 40% of the period, which leaves the rest for the block's wiring.
set test_outside [at_mean_arrival test_clk]
set_input_delay  {*}$test_outside -max 4000 [get_ports scan_in*]
set_input_delay  {*}$test_outside -min 0    [get_ports scan_in*]
set_output_delay {*}$test_outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$test_outside -min 0    [get_ports scan_out*]

# scan_enable is held low here, so every scan flop takes D and no scan port
# carries data. The scan flop's SI arcs are timed whatever scan_enable is, so
# the paths from scan_in, which cross from test_clk to a functional clock,
# are bounded like any crossing: the tester's 4.0 ns plus about one core
# period. Their hold is released with the crossing, since no SI is selected
# while scan_enable is low. The paths to scan_out are released for setup and
# keep their hold checks.
set_max_delay 5000 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*] -to [get_clocks {core_clk mem_clk vin_clk vout_clk fabric_clk}]
set_false_path -setup -to [get_ports scan_out*]

# The lockup latches sit only where a chain passes from one domain to the
# next, and each feeds nothing but the next flop's SI. Their paths cross
# between two functional clocks and carry no data while scan_enable is low,
# so they are bounded by one core period like the other crossings.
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
# Video in and core
# ------------------------------------------------------------------------------

# The functional clocks are mutually asynchronous, and every crossing below
# ends in a two-flop synchronizer, a Gray-pointer FIFO or a quasi-static word
# loaded on a synchronized toggle. Each is bounded by set_max_delay, and its
# hold check is released because the two clocks have no fixed phase.

# Input FIFO: Gray write pointer, FIFO words held until the pointer shows them,
# and the vin reset status. Bounded by one core period so the pointer moves
# by at most one code per capture.
set_max_delay 941 -ignore_clock_latency -from [get_clocks vin_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks vin_clk] -to [get_clocks core_clk]

# Input FIFO read pointer and the core reset status, into two-flop
# synchronizers in vin. Bounded by one core period, the faster clock of the
# pair.
set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks vin_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks vin_clk]

# ------------------------------------------------------------------------------
# Core and video out
# ------------------------------------------------------------------------------

# Output FIFO: Gray write pointer, held words and the core reset status.
# Bounded by one core period, so the pointer moves by at most one code per
# capture.
set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks vout_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks vout_clk]

# Output FIFO read pointer and the vout reset status, bounded by one core
# period, the faster clock of the pair.
set_max_delay 941 -ignore_clock_latency -from [get_clocks vout_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks vout_clk] -to [get_clocks core_clk]

# Input frame start toggle and its field bit, held with the toggle, for the
# raster alignment. Both clocks are 148.5 MHz, so the bound is one period.
set_max_delay 6734 -ignore_clock_latency -from [get_clocks vin_clk] -to [get_clocks vout_clk]
set_false_path -hold -from [get_clocks vin_clk] -to [get_clocks vout_clk]

# ------------------------------------------------------------------------------
# Core and memory
# ------------------------------------------------------------------------------

# Ring buffer FIFOs in both directions, with the reset status of each side.
# Bounded by one core period, the faster clock of the pair.
set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mem_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mem_clk]

# Ring buffer pointers, words and reset status back into the core, bounded
# by one core period like the other direction.
set_max_delay 941 -ignore_clock_latency -from [get_clocks mem_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks mem_clk] -to [get_clocks core_clk]

# ------------------------------------------------------------------------------
# Fabric and the other domains
# ------------------------------------------------------------------------------

# Committed settings are quasi-static words that each destination loads on a
# synchronized request toggle. Bounded by the destination period, so a word
# has settled before the toggle arrives.
set_max_delay 941 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# Settings words and request toggles into the memory domain, bounded by the
# memory period for the same reason.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks mem_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks mem_clk]

# Settings words and request toggles into video out. Bounded by the fabric
# period, which is shorter than the destination's.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks vout_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks vout_clk]

# Acknowledge and event toggles, reset status and the Gray count of dropped
# words, into two-flop synchronizers in fabric. Bounded by one core period,
# the faster clock of the pair.
set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# Memory reset status and acknowledge toggles into fabric, bounded by the
# memory period, the faster clock of the pair.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks mem_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks mem_clk] -to [get_clocks fabric_clk]

# Gray count of dropped words and the overflow toggle into fabric. Bounded by
# the fabric period, the faster clock of the pair, so the count moves by at
# most one code per capture.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks vin_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks vin_clk] -to [get_clocks fabric_clk]

# Underflow and drift toggles and vout reset status into fabric, bounded by
# the fabric period, the faster clock of the pair.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks vout_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks vout_clk] -to [get_clocks fabric_clk]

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
