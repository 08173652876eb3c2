# ------------------------------------------------------------------------------
# cts_repair.tcl : domain balancing and timing repair on the tree
# ------------------------------------------------------------------------------

set udc_corners {SS FF}
source flow/scripts/settings.tcl
read_db $build_dir/6_1_cts.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
set_parasitics
# Clock wires at M7's extracted resistance, as in cts.tcl
set_wire_rc -clock -resistance 12.5e-3 -capacitance 0.176
apply_dont_use

set block [ord::get_db_block]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_placement_padding -global -left 1 -right 1
estimate_parasitics -placement

source flow/scripts/scan_reorder.tcl
estimate_parasitics -placement

source flow/scripts/clock_balance.tcl

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# SLVT is allowed in repair, as before the tree.
foreach pattern $slvt_patterns {
  unset_dont_use [get_lib_cells */$pattern]
}
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0 -repair_tns 100
# Hold is repaired to 5 ps above the SDC's 10 ps hold uncertainty, as in the
# routed ECO. On run r8's tree database a 15 ps margin flagged 17,497
# endpoints, most of them scan links a few ps short, and stopped at the
# buffer limit after 21,090 buffers with -87.6 ps left; 5 ps flagged 5,549
# and repaired them all with 11,403 buffers (-5.1 ps after legalization).
#
# The port buffers and the scan_enable tree are held against removal by
# setup repair, but hold repair must insert its delay between a port and its
# buffer (RSZ-3009 on a held buffer) and may pad a scan-enable pin, so cells
# and nets are released for it and held again after.
set held_buffers {}
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] } {
    lappend held_buffers $inst
    $inst setDoNotTouch 0
  }
}
set held_nets {}
foreach net [$block getNets] {
  if { [$net isDoNotTouch] } {
    lappend held_nets $net
    $net setDoNotTouch 0
  }
}
repair_timing -hold -hold_margin 5 -max_buffer_percent 20
foreach inst $held_buffers {
  $inst setDoNotTouch 1
}
foreach net $held_nets {
  $net setDoNotTouch 1
}
apply_dont_use

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
trim_balance
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

save_stage 6_cts
