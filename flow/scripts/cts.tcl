# ------------------------------------------------------------------------------
# cts.tcl : clock trees, balancing and repair after the tree
# ------------------------------------------------------------------------------

set udc_corners {SS FF}
source flow/scripts/settings.tcl
load_stage 5_place
apply_dont_use

set block [ord::get_db_block]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4
# to M7, so M5's figures are nearer.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# SRAM clock pins off the tree
# ------------------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well apart from the registers that drive them. Their clock pins are taken
# off before the tree and hung on the register tree afterwards.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if { [lsearch -exact $sram_masters [[$inst getMaster] getName]] < 0 } {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    error "cts: [$inst getName] has no clock net"
  }
  lappend sram_clock_pins [list $iterm [$net getName]]
  $iterm disconnect
}
utl::report "SRAM clock pins taken off the tree: [llength $sram_clock_pins]"

# ------------------------------------------------------------------------------
# Test clock pins off the tree
# ------------------------------------------------------------------------------

# clk_test clocks only the controllers' test gates and the scan_enable
# sampler, six pins spread along the edges of the L. The tree builder roots
# an H-tree for them at the middle of the die, so every controller is reached
# over some 100 um of wire up and back (run r9: root buffer at (121, 113) um,
# 79.4 ps of slew at the sampler's clock pin at TT). Their pins are taken
# off before the tree and driven from a buffer beside each controller
# afterwards.
set test_clock_net [[$block findBTerm clk_test] getNet]
set test_clock_pins [dict create]
foreach iterm [$test_clock_net getITerms] {
  set name [[$iterm getInst] getName]
  if { ![regexp {^(u_(?:occ|mux)_[a-z]+)\.} $name -> controller] } {
    error "cts: clk_test reaches $name outside the clock controllers"
  }
  dict lappend test_clock_pins $controller $iterm
  $iterm disconnect
}
utl::report "Test clock pins taken off the tree: [llength [concat {*}[dict values $test_clock_pins]]]"

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# Clock cells are SLVT, as the plan asks. Synthesis maps every clock gate to
# ICGx1 RVT, whose slow edge (some 60 ps and 110 ps of slew behind the
# controllers) starts each gated branch; each gate becomes ICGx2 SLVT, and
# the controllers' gates and merge gates, which drive a whole domain,
# ICGx4 and OR2x6 SLVT. The masters keep their pins, and the widths are
# legalized with the rest in the repair stage.
set clock_gate_swaps 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set controller [regexp {^u_(occ|mux)_} [$inst getName]]
  if { $master eq "ICGx1_ASAP7_75t_R" } {
    set new_master [expr { $controller ? "ICGx4_ASAP7_75t_SL" : "ICGx2_ASAP7_75t_SL" }]
  } elseif { $controller && $master eq "OR2x2_ASAP7_75t_R" } {
    set new_master OR2x6_ASAP7_75t_SL
  } else {
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster $new_master]
  incr clock_gate_swaps
}
utl::report "Clock gates and merge gates moved to SLVT: $clock_gate_swaps"

# The wider cells are made legal now, with the repair stage's padding, since
# the controllers' cells are fixed below and the later legalization cannot
# move them off their neighbours.
set_placement_padding -global -left 1 -right 1
detailed_placement

# The tree builder moves the cell that drives a tree to the middle of its
# sinks, and repair then buffers the wire back to the controller in LVT
# (runs r6 and r7: the core merge gate moved about 160 um and the wire took
# some 130 ps). The controllers' cells stay at their pins instead, and the
# tree's own SLVT buffers carry the trunk.
foreach inst [$block getInsts] {
  if { [regexp {^u_(occ|mux)_} [$inst getName]] } {
    $inst setPlacementStatus FIRM
  }
}

set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set root_buffer   BUFx16f_ASAP7_75t_SL
foreach cell [concat $clock_buffers $root_buffer] {
  unset_dont_use [get_lib_cells */$cell]
}

clock_tree_synthesis \
  -root_buf $root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 50 \
  -no_insertion_delay \
  -repair_clock_nets

# ------------------------------------------------------------------------------
# Controller flops off the delay chains
# ------------------------------------------------------------------------------

# With its latency balancing on, the tree builder counts everything behind a
# clock gate as the gate's own insertion delay and pads the free registers of
# the same net to match: in runs r6 and r7 that put some 740 ps of delay
# buffers in front of the controllers' own flops and about 170 ps in front of
# the gates of the core tree. The tree is now built with -no_insertion_delay
# and the branches are balanced by clock_balance.tcl in the repair stage;
# any delay chain in front of a controller's flop is still taken out here.
set bypassed 0
foreach inst [$block getInsts] {
  if { ![regexp {^u_(occ|mux)_} [$inst getName]] } {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if { $clock_pin eq "NULL" || [string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set net [$clock_pin getNet]
  while { $net ne "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set buffer [$driver getInst]
    if { ![string match BUFx* [[$buffer getMaster] getName]] } {
      break
    }
    set input_net [[$buffer findITerm A] getNet]
    if { [string match delaybuf_* [$buffer getName]] } {
      foreach iterm [$net getITerms] {
        if { ![$iterm isOutputSignal] } {
          $iterm connect $input_net
        }
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      incr bypassed
    }
    set net $input_net
  }
}
utl::report "Delay buffers taken off the controllers' flops: $bypassed"

# ------------------------------------------------------------------------------
# Test clock to the controllers
# ------------------------------------------------------------------------------

# Each controller's test clock pins hang on a buffer of their own, placed on
# the test gate and legalized beside the controller in the repair stage. The
# long wires from the clk_test port to these buffers are then repeated.
#
# The controllers are not balanced against each other on the test clock,
# although the one beside the port sees it well before the one in the notch.
# clock_balance.tcl delays each domain at its root until all five meet in
# shift, so an early test clock lowers their common target instead.
set test_clock_buffer BUFx4_ASAP7_75t_SL
set test_clock_master [[ord::get_db] findMaster $test_clock_buffer]
foreach controller [lsort [dict keys $test_clock_pins]] {
  set pins [dict get $test_clock_pins $controller]
  set gate [$block findInst $controller.u_test_gate.u_icg]
  if { $gate eq "NULL" } {
    error "cts: no test gate in $controller"
  }
  set domain [lindex [split $controller _] end]
  set buffer [odb::dbInst_create $block $test_clock_master test_clock_buffer_$domain]
  set net [odb::dbNet_create $block test_clock_$domain]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $test_clock_net
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  lassign [$gate getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::report "Test clock buffer beside $controller: [llength $pins] pins"
}

# At its default length repair_clock_nets finds no other long clock wire
# after the tree. A shorter length also splits the domains' trunks.
repair_clock_nets

# Repeater nets as clock nets, like the tree's own
set pending [list $test_clock_net]
while { [llength $pending] } {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  $net setSigType CLOCK
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [string match BUFx* [[$inst getMaster] getName]] } {
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
}

# ------------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ------------------------------------------------------------------------------

# Each SRAM goes back on the subtree of the net it was on, at the leaf net
# that clocks most of the registers driving its inputs, so that both are
# clocked by one leaf buffer. Only leaves of its own net qualify, so that no
# SRAM moves behind a clock gate. Without such a register near the SRAM, the
# leaf whose sinks lie nearest its clock pin is taken.
proc leaf_nets {net} {
  set leaves {}
  set buffered 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { ![string match BUFx* [[$inst getMaster] getName]] } {
      continue
    }
    set output [$inst getFirstOutput]
    if { $output eq "NULL" || [$output getNet] eq "NULL" } {
      continue
    }
    set buffered 1
    lappend leaves {*}[leaf_nets [$output getNet]]
  }
  if { !$buffered } {
    return [list $net]
  }
  return $leaves
}

proc sink_centre {net} {
  set count 0
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if { !$found } {
      continue
    }
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if { $count == 0 } {
    return {}
  }
  return [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
}

# Clock nets of the registers that drive an instance's inputs, through at
# most four buffers, inverters or gates.
proc driver_clock_nets {inst} {
  set clock_nets {}
  set frontier {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      lappend frontier [$iterm getNet]
    }
  }
  set seen [dict create]
  for { set depth 0 } { $depth < 4 && [llength $frontier] } { incr depth } {
    set next {}
    foreach net $frontier {
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" } {
        continue
      }
      set driver_inst [$driver getInst]
      if { [dict exists $seen [$driver_inst getName]] } {
        continue
      }
      dict set seen [$driver_inst getName] 1
      set clock_pin [$driver_inst findITerm CLK]
      if { $clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL" } {
        lappend clock_nets [[$clock_pin getNet] getName]
        continue
      }
      foreach iterm [$driver_inst getITerms] {
        if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
          lappend next [$iterm getNet]
        }
      }
    }
    set frontier $next
  }
  return $clock_nets
}

# Leaves that clock only gates belong to the gates' tree, which arrives well
# before the registers, so only leaves with a register on them qualify.
proc clocks_registers {net} {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if { [$master isSequential] && ![string match ICG* [$master getName]] } {
      return 1
    }
  }
  return 0
}

set leaf_sets [dict create]
foreach entry $sram_clock_pins {
  lassign $entry iterm net_name
  if { ![dict exists $leaf_sets $net_name] } {
    set leaves {}
    foreach leaf [leaf_nets [$block findNet $net_name]] {
      if { [clocks_registers $leaf] } {
        lappend leaves [list $leaf [sink_centre $leaf]]
      }
    }
    dict set leaf_sets $net_name $leaves
  }
}

set sram_buffers 0
foreach entry $sram_clock_pins {
  lassign $entry iterm net_name
  set sram [$iterm getInst]
  set leaves [dict get $leaf_sets $net_name]

  # A register that drives several SRAMs votes for a leaf that may lie far
  # from some of them, so only leaves within 40 um of the pin count.
  lassign [$iterm getAvgXY] found pin_x pin_y
  set reach [expr { 40 * [$block getDbUnitsPerMicron] }]
  set votes [dict create]
  foreach clock_net [driver_clock_nets $sram] {
    foreach leaf $leaves {
      lassign $leaf net centre
      if { [$net getName] ne $clock_net || $centre eq "" } {
        continue
      }
      lassign $centre x y
      if { abs($x - $pin_x) + abs($y - $pin_y) <= $reach } {
        dict incr votes $clock_net
      }
    }
  }

  set best_net ""
  set best_votes 0
  dict for {clock_net count} $votes {
    if { $count > $best_votes } {
      set best_votes $count
      set best_net [$block findNet $clock_net]
    }
  }

  if { $best_net eq "" } {
    set best_distance -1
    foreach leaf $leaves {
      lassign $leaf net centre
      if { $centre eq "" } {
        continue
      }
      lassign $centre x y
      set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
      if { $best_distance < 0 || $distance < $best_distance } {
        set best_distance $distance
        set best_net $net
      }
    }
  }
  if { $best_net eq "" } {
    set best_net [$block findNet $net_name]
  }

  # A leaf buffer can lie 100 um from the SRAM, and its wire then adds some
  # 160 ps at the pin. The SRAM gets a copy of the leaf buffer beside its
  # clock pin instead, driven from the leaf buffer's input.
  set leaf_driver [$best_net getFirstOutput]
  if { $leaf_driver ne "NULL" && [string match BUFx* [[[$leaf_driver getInst] getMaster] getName]] } {
    set leaf_buffer [$leaf_driver getInst]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "sram_clock_buffer_$sram_buffers"]
    set sram_net [odb::dbNet_create $block "sram_clock_$sram_buffers"]
    $sram_net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    [$buffer findITerm Y] connect $sram_net
    set outline [$sram getBBox]
    set gap [expr { round(4.0 * [$block getDbUnitsPerMicron]) }]
    if { $pin_x - [$outline xMin] < [$outline xMax] - $pin_x } {
      set buffer_x [expr { [$outline xMin] - $gap }]
    } else {
      set buffer_x [expr { [$outline xMax] + $gap / 4 }]
    }
    $buffer setLocation $buffer_x $pin_y
    $buffer setPlacementStatus PLACED
    $iterm connect $sram_net
    incr sram_buffers
    utl::report "[$sram getName]/clk beside a copy of [$leaf_buffer getName] on [$best_net getName] ($best_votes driving registers)"
  } else {
    $iterm connect $best_net
    utl::report "[$sram getName]/clk on [$best_net getName] ($best_votes driving registers)"
  }
}
global_connect

# ------------------------------------------------------------------------------
# Constraints with the tree
# ------------------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers once the tree
# exists, so the SDC is read again.
set ::clock_tree_built 1
read_sdc $flow_sdc
set_parasitics
set_wire_rc -clock -layer M5
estimate_parasitics -placement

report_clock_skew -setup
report_clock_latency

save_stage 6_1_cts
