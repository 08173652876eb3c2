# ------------------------------------------------------------------------------
# global_route.tcl : global routing and timing on its parasitics
# ------------------------------------------------------------------------------

set udc_corners {SS FF}
source flow/scripts/settings.tcl
read_db $build_dir/6_cts.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
set_parasitics
apply_dont_use

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

source flow/scripts/sram_pin_tracks.tcl

# Part of each layer is held back so that the detailed router has room at
# pins and around the SRAMs. With a quarter held back, as the platform does,
# run r8's tree database (21,090 hold and 3,778 balance buffers) still had
# overflow after 26 of the 50 extra iterations, about 30 minutes in; with
# 0.15 it routed with no overflow after 6, at 18.5% of the resources.
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer 0.15
# M2 and M3 carry the cells' pin access, and most of the violations left after
# the detailed router's first iteration in run r8 (43,110) were on M2. Holding
# back more of them moves about 15% of M2's demand to M4 and M5: on run r9's
# tree database M2 fell from 468,176 to 399,604 units, still with no overflow,
# for 9 ps of setup slack at global route (WNS -48.6 ps against -39.3).
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.25

global_route \
  -congestion_iterations 50 \
  -congestion_report_file $report_dir/congestion_7_global_route.rpt \
  -verbose

# ------------------------------------------------------------------------------
# Repair on the global routes
# ------------------------------------------------------------------------------

# The tree stage repairs on placement parasitics. On run r11 setup fell from
# +0.05 ps there to -120.9 ps at global route, and hold endpoints that met
# at the tree (AXI read-data inputs, SRAM write-data pins) failed on the
# routed parasitics; the routed ECO can only swap cell flavours. The design
# is therefore repaired once more on the global routes, as the platform
# flow does. The router follows each round's changed nets incrementally.
set block [ord::get_db_block]
set_placement_padding -global -left 1 -right 1
foreach pattern $slvt_patterns {
  unset_dont_use [get_lib_cells */$pattern]
}

# The port buffers and the scan_enable tree are held against removal by
# setup repair. Electrical and hold repair must size them or insert next to
# them (ODB-1211 and RSZ-3006 on run r11's tree database, RSZ-3009 in the
# tree stage), so they are released for those two, the tree's nets with its
# cells.
set held_cells {}
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] } {
    lappend held_cells $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if { [$net isDoNotTouch] } {
    lappend held_nets $net
  }
}
proc set_held {value} {
  global held_cells held_nets
  foreach inst $held_cells {
    $inst setDoNotTouch $value
  }
  foreach net $held_nets {
    $net setDoNotTouch $value
  }
}

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Slew is repaired here to 30% under the limit, against 20% in the earlier
# stages. The 8 pins of run r12 that ended over the 320 ps limit after
# detailed routing (worst 331.5 ps) stood at 240 to 261 ps on its global
# routes, and no pin at or under 224 ps there ended above 301.4 ps.
global_route -start_incremental
set_held 0
repair_design -slew_margin 30 -cap_margin 20
set_held 1
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement
global_route -end_incremental \
  -congestion_report_file $report_dir/congestion_7_repair_setup.rpt

estimate_parasitics -global_routing
global_route -start_incremental
set_held 0
repair_timing -hold -hold_margin 5 -max_buffer_percent 5
set_held 1
detailed_placement
global_route -end_incremental \
  -congestion_report_file $report_dir/congestion_7_repair_hold.rpt

# The reroute after the hold round can detour a net that met setup before.
# On run r13c's tree database one such net (a vertical-scaler mux output,
# 45 um from its load, 46.5 fF after the reroute) left setup at -110.4 ps
# after -7.4 ps in run r13b's. A last round repairs slew and setup again and
# keeps the hold buffers: in run r14, whose last round mended setup alone,
# that net still had 705 ps of slew at TT on the saved global routes, and a
# scan flop's output 497 ps, against the 320 ps limit.
estimate_parasitics -global_routing
global_route -start_incremental
set_held 0
repair_design -slew_margin 30 -cap_margin 20
set_held 1
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffer_removal
# The resizes of this round speed up some short paths too: on run r14's
# placed database hold went from -4.65 to -16.42 ps (an SRAM address input)
# with the round's slew repair, so hold is repaired once more in the same
# session, before its reroute.
set_held 0
repair_timing -hold -hold_margin 5 -max_buffer_percent 5
set_held 1
detailed_placement
global_route -end_incremental \
  -congestion_report_file $report_dir/congestion_7_repair_final.rpt
apply_dont_use
check_placement -verbose

# Antenna repair runs on the global routes, before the detailed router. The
# kit's technology LEF carries no antenna rules, so it is expected to find
# nothing to mend; the check after detailed routing says what it found.
repair_antennas -iterations 5 -ratio_margin 30

# The global routes' parasitics also go to a SPEF per corner
# (7_global_route_SS.spef and _FF.spef), for the clock report at
# this stage
estimate_parasitics -global_routing -spef_file $build_dir/7_global_route.spef
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

save_stage 7_global_route
