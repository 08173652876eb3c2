# ------------------------------------------------------------------------------
# report_timing.tcl : worst paths per clock in one mode at SS
# ------------------------------------------------------------------------------

source flow/scripts/settings.tcl
set sdc  $::env(UDC_SDC)
set mode [file rootname [file tail $sdc]]
read_db $build_dir/$::env(UDC_STAGE).odb
set_parasitics
read_sdc $sdc
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
estimate_parasitics -placement

set report $report_dir/timing_$::env(UDC_STAGE)_$mode.txt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 1 -format end >> $report
report_checks -path_delay min -group_path_count 1 -format end >> $report
foreach clock [all_clocks] {
  report_checks -path_delay max -to $clock -fields {slew cap fanout} -digits 1 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
utl::report "Timing report: $report"
