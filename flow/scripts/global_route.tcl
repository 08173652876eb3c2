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

global_route \
  -congestion_iterations 50 \
  -congestion_report_file $report_dir/congestion_7_global_route.rpt \
  -verbose

estimate_parasitics -global_routing
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

save_stage 7_global_route
