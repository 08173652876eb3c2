# ------------------------------------------------------------------------------
# eco.tcl : timing repair on the routed database
# ------------------------------------------------------------------------------

set udc_corners {SS FF}
source flow/scripts/settings.tcl
read_db $build_dir/8_route.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
set_parasitics
apply_dont_use

set block [ord::get_db_block]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_placement_padding -global -left 1 -right 1

# ------------------------------------------------------------------------------
# Extracted parasitics
# ------------------------------------------------------------------------------

# The kit has one set of extraction rules. The SPEF is read for each corner,
# since a single read leaves the fast corner unannotated. extract_parasitics
# drops the router's patches from the database in memory (run r9 lost its
# 202,191 patches that way, and the router's checker then found 37,491 M2
# min-area markers), so the routed database comes with the SPEF of its own
# session (extract.tcl), and extraction here follows the save.
proc read_corners {spef} {
  global udc_corners
  foreach corner $udc_corners {
    read_spef -corner $corner $spef
  }
}

proc extract_routed {name} {
  global platform_dir build_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$name.spef
  read_corners $build_dir/$name.spef
}

# The timer returns slack in seconds; the reports give it in ps.
proc worst_slacks {} {
  return [list [expr { [sta::worst_slack_cmd max] * 1e12 }] [expr { [sta::worst_slack_cmd min] * 1e12 }]]
}

read_corners $build_dir/8_route.spef
lassign [worst_slacks] worst_setup worst_hold
set setup_count [sta::endpoint_violation_count max]
set hold_count  [sta::endpoint_violation_count min]
utl::report [format "Routed worst setup slack %.1f ps on %d endpoints, worst hold slack %.1f ps on %d endpoints" \
  $worst_setup $setup_count $worst_hold $hold_count]

# The ECO is meant for the last few violations. Thousands of endpoints mean
# the tree or the placement must change, and a routed repair of that size
# would take hours, so the round is then left out and the database passes on
# unchanged.
set eco_limit 2000
if { $setup_count + $hold_count > $eco_limit } {
  utl::warn UDC 2 "ECO left out: [expr { $setup_count + $hold_count }] violating endpoints, over the limit of $eco_limit"
  set worst_setup 0
  set worst_hold 0
}

# The repair round is switched off, so this stage reports the routed slack
# and passes the database on unchanged. In run r9 (189 setup and 366 hold
# endpoints failing, -52.4 and -45.3 ps) neither half worked: repair_timing
# -setup stopped with RSZ-0074 (below), and after hold repair (135 buffers,
# 1,089 cells marked changed, 2,162 nets rerouted) the detailed router's
# first iteration counted 315,545 violations at 40% of its boxes, 13 minutes
# in, and was stopped. The routed ECO is open until the cause of both is
# found.
set eco_repair 0
if { !$eco_repair && ($worst_setup < 0 || $worst_hold < 0) } {
  utl::warn UDC 4 [format "Routed repair round switched off: setup %.1f ps on %d endpoints and hold %.1f ps on %d endpoints stay" \
    $worst_setup $setup_count $worst_hold $hold_count]
  set worst_setup 0
  set worst_hold 0
}

# ------------------------------------------------------------------------------
# Repair round
# ------------------------------------------------------------------------------

if { $worst_hold < 0 } {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  global_route -start_incremental
  foreach pattern $slvt_patterns {
    unset_dont_use [get_lib_cells */$pattern]
  }
  # Setup is not repaired on the routed database. In run r9 repair_timing
  # -setup stopped the stage with RSZ-0074 (a net's global route reaching one
  # of its two pins), with and without -skip_buffering: the resizer rebuilds
  # each net's tree from the global routes, and the router's tree for that
  # net was incomplete. Routed setup misses are therefore left to the stages
  # before routing and are listed in the reports below.
  if { $worst_setup < 0 } {
    utl::warn UDC 3 [format "Setup not repaired on the routed database: worst slack %.1f ps on %d endpoints" $worst_setup $setup_count]
  }
  if { $worst_hold < 0 } {
    repair_timing -hold -hold_margin 5
  }
  apply_dont_use

  # Only new and resized cells may move, and only their nets are rerouted.
  set changed {}
  set unchanged {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName] } {
      lappend changed $inst
    } elseif { [$inst getPlacementStatus] eq "PLACED" } {
      lappend unchanged $inst
    }
  }
  foreach inst $unchanged {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $unchanged {
    $inst setPlacementStatus PLACED
  }

  set rerouted [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net isSpecial] || [dict exists $rerouted [$net getName]] } {
        continue
      }
      dict set rerouted [$net getName] 1
      set wire [$net getWire]
      if { $wire ne "NULL" } {
        odb::dbWire_destroy $wire
      }
    }
  }
  utl::report "ECO: [llength $changed] new or resized cells, [dict size $rerouted] nets rerouted"

  global_route -end_incremental
  detailed_route \
    -output_drc $report_dir/eco_route_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1

  save_stage 9_eco
  extract_routed 9_eco_after
  lassign [worst_slacks] worst_setup worst_hold
  utl::report [format "After the ECO worst setup slack %.1f ps, worst hold slack %.1f ps" $worst_setup $worst_hold]
} else {
  save_stage 9_eco
}
