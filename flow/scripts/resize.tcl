# ------------------------------------------------------------------------------
# resize.tcl : legal placement and electrical repair
# ------------------------------------------------------------------------------

source flow/scripts/settings.tcl
load_stage 4_global_place
apply_dont_use

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
estimate_parasitics -placement

set_placement_padding -global -left 1 -right 1
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_tns
report_wns

save_stage 5_1_resize
