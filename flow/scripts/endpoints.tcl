# ------------------------------------------------------------------------------
# endpoints.tcl : failing setup endpoints by unit, and each unit's worst path
# ------------------------------------------------------------------------------

source flow/scripts/settings.tcl
set sdc  $::env(UDC_SDC)
set mode [file rootname [file tail $sdc]]
read_db $build_dir/$::env(UDC_STAGE).odb
set_parasitics
read_sdc $sdc
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
estimate_parasitics -placement

set report [open $report_dir/endpoints_$::env(UDC_STAGE)_$mode.txt w]
puts $report "wns [format %.1f [sta::worst_slack_cmd max]]"
puts $report "tns [format %.1f [sta::total_negative_slack_cmd max]]"

# Failing endpoints by top-level instance
set count [dict create]
set worst [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
  set pin   [get_full_name [get_property $path endpoint]]
  set unit  [lindex [split $pin .] 0]
  if { ![string match u_* $unit] } {
    set unit top
  }
  dict incr count $unit
  set slack [get_property $path slack]
  if { ![dict exists $worst $unit] || $slack < [dict get $worst $unit] } {
    dict set worst $unit $slack
  }
}
puts $report [format "%-20s %8s %10s" unit failing worst_ps]
foreach unit [lsort [dict keys $count]] {
  puts $report [format "%-20s %8d %10.1f" $unit [dict get $count $unit] [dict get $worst $unit]]
}
close $report

foreach unit [lsort [dict keys $count]] {
  if { $unit eq "top" } {
    continue
  }
  report_checks -path_delay max -to [get_pins -hierarchical $unit.*/D] -fields {fanout cap} -digits 0 \
    >> $report_dir/endpoints_$::env(UDC_STAGE)_$mode.txt
}
utl::report "Endpoint report: $report_dir/endpoints_$::env(UDC_STAGE)_$mode.txt"
