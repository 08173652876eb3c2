# ------------------------------------------------------------------------------
# eco_route.tcl : detailed route of the ECO's delay cells
# ------------------------------------------------------------------------------

# A detailed route of this block takes about 20 GB at 10 threads, so it runs
# apart from the timing session that placed the cells.
set udc_corners {SS FF}
source flow/scripts/settings.tcl
read_db $build_dir/9_2_eco_placed.odb
set ::clock_tree_built 1
set ::udc_routed 1
read_sdc $flow_sdc
set_parasitics
source flow/scripts/eco_changes.tcl

set block [ord::get_db_block]
set cells       [record_cells $block]
set connections [record_connections $block]
set unrouted_before [unrouted_nets $block]
utl::report "ECO route: $unrouted_before signal nets without wires"

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

# The detailed router reads the guides of every net and works over the
# whole die even when only a few nets lack wires. On a copy of run r12's
# routed database with 1,831 such nets, 40% of its first iteration took 27
# minutes at 5 threads and 39 GB, against 28 to 34 minutes and about 20 GB at
# 10 threads for the whole route from the global routes (runs r14 and r14b).
# The ECO therefore routes the block again from its guides: the wire of every
# signal and clock net is dropped, and the router runs as in the route stage,
# at the route stage's thread count. The guides are those of global route,
# with the delay cells' nets added by the incremental global route of the
# placing session. A net without a guide stops the stage, since the router
# would leave it open. When the ECO added no delay cell, every net keeps its
# wire and the router is not started.
set route_threads [expr { [info exists ::env(UDC_ROUTE_THREADS)] ? $::env(UDC_ROUTE_THREADS) : 10 }]
if { $unrouted_before == 0 } {
  utl::report "ECO route: every signal net has its wire, the detailed router is not run"
} else {
  set no_guide {}
  set dropped 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
      continue
    }
    if { [llength [$net getGuides]] == 0 } {
      lappend no_guide [$net getName]
      continue
    }
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr dropped
    }
  }
  if { [llength $no_guide] } {
    error "eco: [llength $no_guide] nets have no global-route guide, among them [lrange $no_guide 0 4]"
  }
  utl::report "ECO route: wires of $dropped nets dropped, the block is routed again from its guides at $route_threads threads"
  set_thread_count $route_threads
  detailed_route \
    -output_drc $report_dir/eco_route_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
  check_antennas -report_file $report_dir/eco_antenna.rpt
}

# The router may change wires only.
set unrouted_after [unrouted_nets $block]
if { $unrouted_after != 0 } {
  error "eco: $unrouted_after signal nets without wires after the route, $unrouted_before before"
}
check_delay_cells $block $cells $connections {}
check_flavour_swaps $block $cells

save_stage 9_eco

# ------------------------------------------------------------------------------
# Slack on the routed delay cells
# ------------------------------------------------------------------------------

# Extraction drops the router's patches from the database in memory, so it
# runs only after the database is written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/9_eco.spef
foreach corner $udc_corners {
  read_spef -corner $corner $build_dir/9_eco.spef
}
set delay_cells [llength [get_cells -quiet $delay_cell_prefix*]]
utl::report [format "ECO: %d delay cells; slack after the route: setup %.1f ps on %d endpoints, hold %.1f ps on %d endpoints" $delay_cells \
  [expr { [sta::worst_slack_cmd max] * 1e12 }] [sta::endpoint_violation_count max] \
  [expr { [sta::worst_slack_cmd min] * 1e12 }] [sta::endpoint_violation_count min]]
report_checks -path_delay max -group_path_count 5 -format end > $report_dir/eco_setup.txt
report_checks -path_delay min -group_path_count 5 -format end > $report_dir/eco_hold.txt
