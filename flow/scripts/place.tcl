# ------------------------------------------------------------------------------
# place.tcl : setup repair before the clock tree
# ------------------------------------------------------------------------------

source flow/scripts/settings.tcl
load_stage 5_1_resize
apply_dont_use

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_placement_padding -global -left 1 -right 1

# SLVT is allowed here and only here before the clock tree.
foreach pattern $slvt_patterns {
  unset_dont_use [get_lib_cells */$pattern]
}
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
apply_dont_use

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_tns
report_wns

save_stage 5_place
