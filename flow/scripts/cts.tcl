# ------------------------------------------------------------------------------
# cts.tcl : clock trees, balancing and repair after the tree
# ------------------------------------------------------------------------------

set udc_corners {SS FF}
source flow/scripts/settings.tcl
load_stage 5_place
apply_dont_use

set block [ord::get_db_block]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

# The platform estimates clock wires at 51 ohm/um. The nets between clock
# buffers are routed on M6 and M7, and the kit's extraction rules give
# those layers one resistance per length whatever the width (M7 12.5 ohm per
# um), so a trunk net extracts alike at any width: on run
# r16 the root net clock_root_core_0_out extracted at 3.27 kOhm for about
# 247 um. The tree is built and balanced with M7's extracted resistance and
# M6's capacitance per um; at half that resistance (run r16) the routed
# core tree came out 31 ps later than at global route.
set_wire_rc -clock -resistance 12.5e-3 -capacitance 0.176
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

source flow/scripts/clock_trunk.tcl

# The wider cells, the moved gates and the trunk are made legal now, with the
# repair stage's padding, since the controllers' cells are fixed below and
# the later legalization cannot move them off their neighbours.
set_placement_padding -global -left 1 -right 1
detailed_placement

# The controllers' cells stay at their pins, where the trunks start.
foreach inst [$block getInsts] {
  if { [regexp {^u_(occ|mux)_} [$inst getName]] } {
    $inst setPlacementStatus FIRM
  }
}

# ------------------------------------------------------------------------------
# Test clock to the controllers
# ------------------------------------------------------------------------------

# The test clock has a trunk of its own: a root buffer at the clk_test pin
# for each controller but the core's, a branch to it with the trunk rule, repeated
# at the trunk's repeater reach (clock_trunk.tcl), and a buffer beside the controller's test gate that drives
# its test clock pins. A root of its own keeps each branch off the others'
# load, which on run r12's placement took the test clock at the video-in
# controller from 161 to about 100 ps. A branch long enough for repeaters
# starts on the fanout buffer's net and ends on its last repeater, which
# drives the test clock pins: in run r22 video-in's branch of 268 um reached
# its test gate at 168 ps at SS through a root, two repeaters and that
# buffer, and the domain's test insertion was 410.8 ps against 350.
# The branches are not balanced against
# each other here. clock_balance.tcl puts each domain's balancing delay on its branch,
# ahead of the test gate, so that it acts only in the test modes.
set test_port [[$block findBTerm clk_test] getBBox]
set root_x [expr { ([$test_port xMin] + [$test_port xMax]) / 2 }]
set root_y [$core yMin]

# The branch roots hang on one buffer at the pin, so that the port's net
# carries about the load of clk_core's and the core's test path matches its
# functional one.
set test_fanout [new_buffer $trunk_master test_clock_fanout $root_x $root_y]
[$test_fanout findITerm A] connect $test_clock_net
set test_fanout_net [[$test_fanout findITerm Y] getNet]
set repeat_distance [expr { $repeater_reach * $dbu }]
set test_clock_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
foreach controller [lsort [dict keys $test_clock_pins]] {
  set gate [$block findInst $controller.u_test_gate.u_icg]
  if { $gate eq "NULL" } {
    error "cts: no test gate in $controller"
  }
  set domain [lindex [split $controller _] end]
  lassign [$gate getLocation] gate_x gate_y

  # The core controller sits at the pin and takes the port's net itself, so
  # that its test path has no more stages than its functional one.
  if { $controller eq "u_occ_core" } {
    foreach iterm [dict get $test_clock_pins $controller] {
      $iterm connect $test_clock_net
    }
    utl::report "Test clock branch to $controller: the port's net"
    continue
  }
  # Repeaters along the L, horizontal first
  set run_x [expr { abs($gate_x - $root_x) }]
  set length [expr { $run_x + abs($gate_y - $root_y) }]
  set repeaters [expr { int(ceil($length / $repeat_distance)) - 1 }]
  if { $repeaters > 0 } {
    set net $test_fanout_net
  } else {
    set root [new_buffer $trunk_master test_clock_root_$domain $root_x $root_y]
    [$root findITerm A] connect $test_fanout_net
    set net [[$root findITerm Y] getNet]
  }
  $net setNonDefaultRule $trunk_rule
  for { set index 1 } { $index <= $repeaters } { incr index } {
    set along [expr { $length * $index / ($repeaters + 1) }]
    if { $along <= $run_x } {
      set x [expr { $root_x + ($gate_x > $root_x ? $along : -$along) }]
      set y $root_y
    } else {
      set x $gate_x
      set rest [expr { $along - $run_x }]
      set y [expr { $root_y + ($gate_y > $root_y ? $rest : -$rest) }]
    }
    set repeater [new_buffer $trunk_master test_clock_${domain}_repeater_$index $x $y]
    [$repeater findITerm A] connect $net
    set net [[$repeater findITerm Y] getNet]
    $net setNonDefaultRule $trunk_rule
  }

  if { $repeaters > 0 } {
    set branch_net $net
  } else {
    set buffer [new_buffer $test_clock_master test_clock_buffer_$domain $gate_x $gate_y]
    [$buffer findITerm A] connect $net
    set branch_net [[$buffer findITerm Y] getNet]
  }
  $branch_net rename test_clock_$domain
  foreach iterm [dict get $test_clock_pins $controller] {
    $iterm connect $branch_net
  }
  utl::report "Test clock branch to $controller: $repeaters repeaters, [llength [dict get $test_clock_pins $controller]] pins"
}

# ------------------------------------------------------------------------------
# A buffer at each clock port
# ------------------------------------------------------------------------------

# Every port that switches meets a buffer or a clock gate first. The
# controllers' own registers on clk_core and clk_mem (their synchronizers and
# pulse registers) and the core controller's scan_enable sampler on clk_test
# hung on the port's net itself in run r14, which the electrical check
# failed for clk_core and clk_mem. They get a small SLVT buffer beside them;
# the clock gates and the test clock's fan-out buffer stay on the port.
set port_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
foreach port {clk_core clk_mem clk_test clk_vin clk_vout clk_fabric} {
  set port_net [[$block findBTerm $port] getNet]
  set loads {}
  foreach iterm [$port_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$iterm isOutputSignal] || [string match ICG* [$master getName]] || [string match BUF* [$master getName]] } {
      continue
    }
    lappend loads $iterm
  }
  if { [llength $loads] == 0 } {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set buffer [new_buffer $port_buffer_master clock_port_buffer_$port \
    [expr { $sum_x / [llength $loads] }] [expr { $sum_y / [llength $loads] }]]
  [$buffer findITerm A] connect $port_net
  set buffer_net [[$buffer findITerm Y] getNet]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffer_net
  }
  utl::report "Clock port $port: [llength $loads] register pins behind [$buffer getName]"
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
set_wire_rc -clock -resistance 12.5e-3 -capacitance 0.176
estimate_parasitics -placement

report_clock_skew -setup
report_clock_latency

save_stage 6_1_cts
