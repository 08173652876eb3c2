# ------------------------------------------------------------------------------
# udc_flow.sdc : implementation constraints covering all three modes
# ------------------------------------------------------------------------------

# test_mode and scan_enable are left free, so every clock reaches its
# registers through both gates of its clock controller and shift paths get
# hold repair together with the functional ones.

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

# The clock controllers and test muxes pass either the test clock or the
# functional clock to a domain, never both at once.
set_clock_groups -logically_exclusive \
  -group [get_clocks test_clk] \
  -group [get_clocks {core_clk mem_clk vin_clk vout_clk fabric_clk}]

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

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# ------------------------------------------------------------------------------
# Video in
# ------------------------------------------------------------------------------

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

# rst_fabric_n is the bus's HRESETn and is released on the bus clock.
set ahb_inputs  [get_ports [concat [get_ports -filter "direction == input" ahb_*] rst_fabric_n]]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set ahb_outside [at_mean_arrival fabric_clk]
set_input_delay  {*}$ahb_outside -max 2000 $ahb_inputs
set_input_delay  {*}$ahb_outside -min 0    $ahb_inputs
set_output_delay {*}$ahb_outside -max 2000 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0    $ahb_outputs

# ------------------------------------------------------------------------------
# Test ports
# ------------------------------------------------------------------------------

# The chip test controller launches and samples these on test_clk. Each side
# gets 40% of the period, which leaves the other 20% for the block's routing.
set test_inputs  [get_ports {test_mode scan_enable scan_in*}]
set test_outputs [get_ports scan_out*]
set test_outside [at_mean_arrival test_clk]
set_input_delay  {*}$test_outside -max 4000 $test_inputs
set_input_delay  {*}$test_outside -min 0    $test_inputs
set_output_delay {*}$test_outside -max 4000 $test_outputs
set_output_delay {*}$test_outside -min 0    $test_outputs

# In scan shift every functional port, and in capture the video and bus
# ports, are launched and sampled by the neighbouring blocks' scan flops on
# test_clk, with the same 40% of the period on each side as the mode SDCs
# give them. The budgets are added beside the functional ones, so that the
# tree stage and the routed repair see these hold paths too: on run r11's
# final database they held 88 of the 100 shift-mode hold misses at SS
# (axi_rdata into the AXI read-data registers, whose test clock arrives up to
# 95 ps after the mean).
set test_functional_inputs  [get_ports -filter "direction == input"  {vin_* ahb_* axi_* rst_fabric_n}]
set test_functional_outputs [get_ports -filter "direction == output" {vout_* ahb_* axi_*}]
set_input_delay  {*}$test_outside -max 4000 -add_delay $test_functional_inputs
set_input_delay  {*}$test_outside -min 0    -add_delay $test_functional_inputs
set_output_delay {*}$test_outside -max 4000 -add_delay $test_functional_outputs
set_output_delay {*}$test_outside -min 0    -add_delay $test_functional_outputs

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

# Each reset is asserted at any time and reaches only its two-flop
# synchronizer, so it gets a bound of one core period. With both clocks on
# every synchronizer here, the timer counts an unclocked port as unconstrained
# even under the bound, so the resets also get a nominal test_clk arrival.
set async_resets [get_ports {rst_core_n rst_mem_n rst_vin_n rst_vout_n}]
set_input_delay 0 -clock test_clk $async_resets
set_max_delay 941 -ignore_clock_latency -from $async_resets
set_false_path -hold -from $async_resets

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------

# Every crossing is a synchronizer, a Gray pointer or a quasi-static word with
# a synchronized strobe. Each is bounded by the period of the faster clock of
# the pair, so a Gray pointer moves one code per capture and a held word has
# settled before its strobe arrives.
set crossing_clocks {core_clk mem_clk vin_clk vout_clk fabric_clk}
foreach from $crossing_clocks {
  foreach to $crossing_clocks {
    if { $from eq $to } {
      continue
    }
    set bound [expr { min([get_property [get_clocks $from] period], [get_property [get_clocks $to] period]) }]
    set_max_delay $bound -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
  }
}

# In shift and capture every crossing runs on test_clk and is timed for hold
# as a same-clock path. Detailed routing took up to 20 ps of hold slack from
# such paths in run r12 after the repair on the global routes, so the stages
# before routing repair them to a 30 ps minimum. This is a repair target of
# the flow alone: the functional crossings keep their false hold paths above,
# the mode SDCs time the test paths with the library's hold check, and the
# stages on the routed database (which set udc_routed) repair to that check.
if { ![info exists ::udc_routed] || !$::udc_routed } {
  foreach from $crossing_clocks {
    foreach to $crossing_clocks {
      if { $from ne $to } {
        set_min_delay 30 -from [all_registers -clock $from] -to [all_registers -clock $to]
      }
    }
  }
}
