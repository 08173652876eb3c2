# ------------------------------------------------------------------------------
# clock_trunk.tcl : trunks, taps and branch heads of each domain
# ------------------------------------------------------------------------------

# Each domain's root (the merge gate of its controller) drives a trunk of
# strong SLVT buffers on M6 and M7 with the trunk rule (double spacing): root buffers
# beside the controller, hubs and taps, each placed at the centroid of what
# it drives. Every register then sees the same stages below its tap: a
# branch head and a leaf buffer. A branch head is a clock gate, placed beside
# its registers, or a buffer standing in for one in front of a group of free
# registers (Specification, section 5, Clock trees).
set trunk_buffer BUFx24_ASAP7_75t_SL
set head_buffer  BUFx16f_ASAP7_75t_SL
set head_size    96
set tap_fanout   8
set hub_fanout   8
set root_fanout  2
# A root drives up to as many taps as a hub does. With six, run r22's
# video-in tree of seven taps got a single hub, a stage of 27 ps at SS that
# drove nothing a root could not.
set direct_taps  8
set leaf_size    24
set leaf_limit   8
# The clock-pin slew limit is 60 ps at TT. Leaf nets run on M2 to M4, whose
# resistance makes the far pins' slew grow with the net's extent: on run
# r14's global routes every leaf net over 60 ps at TT spanned 45.9 to
# 76.2 um (half-perimeter, 19 to 29 registers), and none that spanned 40 um
# or less exceeded 47.7 ps. A leaf cluster is split until it spans 40 um at
# most. Tap nets, on M6 and M7, reach clock gates' pins directly: video-out's
# single tap spanned 175 um and gave 63.6 ps at a gate, while taps and hubs
# of up to 157 um stayed under 52 ps. A tap cluster spans 120 um at most.
set leaf_spread  40.0
set tap_spread   120.0
set domain_roots {
  core   u_occ_core.u_merge.u_or
  mem    u_occ_mem.u_merge.u_or
  vin    u_mux_vin.u_merge.u_or
  vout   u_mux_vout.u_merge.u_or
  fabric u_mux_fabric.u_merge.u_or
}

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set core    [$block getCoreArea]
set db      [ord::get_db]
set trunk_master [$db findMaster $trunk_buffer]
set head_master  [$db findMaster $head_buffer]

# Trunk nets keep their neighbours at double spacing, at the minimum width.
# The kit's width table allows 0.032 or 0.16 um on M6 and M7, and the double
# width of 0.064 um that the rule had before broke M6.W.3 and M7.W.3 (no
# wrong-way width that is an even multiple of the minimum) in 82 jogs of
# the trunk nets in run r16's sign-off drc. The extraction rules give these
# layers one resistance whatever the width, so the tree's model is unchanged.
create_ndr -name clock_trunk -width {M6 0.032 M7 0.032} -spacing {M6 0.064 M7 0.064}
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunk_nets {}

# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

set macro_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# A point inside the L and off the macros, so that legalization moves the
# cell a few sites and not across a macro.
proc free_point {x y} {
  global macro_boxes core dbu block
  set notch_width  [expr { round([[odb::dbDoubleProperty_find $block udc_notch_width] getValue] * $dbu) }]
  set notch_height [expr { round([[odb::dbDoubleProperty_find $block udc_notch_height] getValue] * $dbu) }]
  set margin [expr { round(2.0 * $dbu) }]
  set x [expr { min(max($x, [$core xMin] + $margin), [$core xMax] - $margin) }]
  set y [expr { min(max($y, [$core yMin] + $margin), [$core yMax] - $margin) }]
  set notch_x [expr { [$core xMax] - $notch_width }]
  set notch_y [expr { [$core yMax] - $notch_height }]
  if { $x > $notch_x - $margin && $y > $notch_y - $margin } {
    if { $x - $notch_x < $y - $notch_y } {
      set x [expr { $notch_x - $margin }]
    } else {
      set y [expr { $notch_y - $margin }]
    }
  }
  foreach box $macro_boxes {
    lassign $box x1 y1 x2 y2
    set x1 [expr { $x1 - $margin }]
    set y1 [expr { $y1 - $margin }]
    set x2 [expr { $x2 + $margin }]
    set y2 [expr { $y2 + $margin }]
    if { $x > $x1 && $x < $x2 && $y > $y1 && $y < $y2 } {
      set moves [list [list [expr { $x - $x1 }] $x1 $y] [list [expr { $x2 - $x }] $x2 $y] \
                      [list [expr { $y - $y1 }] $x $y1] [list [expr { $y2 - $y }] $x $y2]]
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
  }
  return [list [expr { round($x) }] [expr { round($y) }]]
}

# The trunk's vertical spans run on M7 at the x of a trunk buffer's pins. On
# run r14 the router ran 136 um of the core root net clock_root_core_2_out
# on single-width M5 (80.8 ps of wire against 27.1 at global route). The
# M5 supply strap pair at x = 110.4 to 110.712 um stands right over the root
# buffers' output pins there, and no M7 strap does (Run r14: The Flow's Own
# Trees Through Detailed Routing, section 4); the detour came back in run
# r14b with the buffers moved off the M7 straps, so its cause is open. Trunk buffers (roots, hubs, taps) are kept
# clear of the M7 straps by strap_clearance on either side all the same,
# since an M7 guide on a strap cannot take the trunk rule's spacing.
set strap_clearance [expr { round(1.5 * $dbu) }]
set m7_straps {}
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] ne "M7" || [$box getDX] >= [$box getDY] } {
        continue
      }
      lappend m7_straps [list [$box xMin] [$box xMax]]
    }
  }
}
set m7_straps [lsort -unique -integer -index 0 $m7_straps]
utl::report "M7 supply straps kept clear of the trunk buffers: [llength $m7_straps]"

# The nearest x, for a cell of the given width at x, whose middle lies at
# least strap_clearance from every M7 strap.
proc clear_of_straps {x width} {
  global m7_straps strap_clearance
  set middle [expr { $x + $width / 2 }]
  for { set pass 0 } { $pass < 4 } { incr pass } {
    set moved 0
    foreach strap $m7_straps {
      lassign $strap x1 x2
      set low  [expr { $x1 - $strap_clearance }]
      set high [expr { $x2 + $strap_clearance }]
      if { $middle > $low && $middle < $high } {
        set middle [expr { $middle - $low < $high - $middle ? $low : $high }]
        set moved 1
      }
    }
    if { !$moved } {
      break
    }
  }
  return [expr { $middle - $width / 2 }]
}

proc place_at {inst x y} {
  global trunk_buffer
  lassign [free_point $x $y] x y
  if { [[$inst getMaster] getName] eq $trunk_buffer } {
    set x [clear_of_straps $x [[$inst getMaster] getWidth]]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Weighted k-means on {x y weight item} points, Manhattan distance, seeded
# by farthest points from the weighted centre so that an outlying group of
# sinks gets a centre of its own.
proc cluster_points {points count} {
  set total 0.0
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    lassign $point x y weight
    set total [expr { $total + $weight }]
    set sum_x [expr { $sum_x + $x * $weight }]
    set sum_y [expr { $sum_y + $y * $weight }]
  }
  set count [expr { min($count, [llength $points]) }]
  set centres [list [list [expr { $sum_x / $total }] [expr { $sum_y / $total }]]]
  while { [llength $centres] < $count } {
    set best -1
    set best_point {}
    foreach point $points {
      lassign $point x y
      set nearest 1e30
      foreach centre $centres {
        lassign $centre cx cy
        set nearest [expr { min($nearest, abs($x - $cx) + abs($y - $cy)) }]
      }
      if { $nearest > $best } {
        set best $nearest
        set best_point [list $x $y]
      }
    }
    lappend centres $best_point
  }
  if { $count > 1 } {
    set centres [lrange $centres 1 end]
    lappend centres [list [expr { $sum_x / $total }] [expr { $sum_y / $total }]]
  }
  for { set pass 0 } { $pass < 20 } { incr pass } {
    set members [lrepeat $count {}]
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance 1e30
      set index 0
      foreach centre $centres {
        lassign $centre cx cy
        set distance [expr { abs($x - $cx) + abs($y - $cy) }]
        if { $distance < $best_distance } {
          set best_distance $distance
          set best $index
        }
        incr index
      }
      lset members $best [concat [lindex $members $best] [list $point]]
    }
    set centres {}
    set groups {}
    foreach group $members {
      if { [llength $group] == 0 } {
        continue
      }
      set weight_sum 0.0
      set sum_x 0.0
      set sum_y 0.0
      foreach point $group {
        lassign $point x y weight
        set weight_sum [expr { $weight_sum + $weight }]
        set sum_x [expr { $sum_x + $x * $weight }]
        set sum_y [expr { $sum_y + $y * $weight }]
      }
      lappend centres [list [expr { $sum_x / $weight_sum }] [expr { $sum_y / $weight_sum }]]
      lappend groups $group
    }
    set count [llength $centres]
  }
  set result {}
  foreach centre $centres group $groups {
    lappend result [list $centre $group]
  }
  return $result
}

# Clusters of about size points: a k-means cluster that comes out more than
# half as large again is split again, and so is one whose points span more
# than spread (a half-perimeter in database units, 0 for no bound).
proc half_perimeter {points} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  return [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
               + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
}

proc bounded_clusters {points size {spread 0}} {
  set result {}
  foreach group [cluster_points $points [expr { int(ceil([llength $points] / double($size))) }]] {
    lassign $group centre members
    if { [llength $members] > 1.5 * $size && [llength $members] < [llength $points] } {
      lappend result {*}[bounded_clusters $members $size $spread]
    } elseif { $spread > 0 && [llength $members] > 1 && [half_perimeter $members] > $spread } {
      set halves [cluster_points $members 2]
      if { [llength $halves] < 2 } {
        lappend result $group
        continue
      }
      foreach half $halves {
        lassign $half half_centre half_members
        lappend result {*}[bounded_clusters $half_members $size $spread]
      }
    } else {
      lappend result $group
    }
  }
  return $result
}

# ------------------------------------------------------------------------------
# Clock gates beside their registers
# ------------------------------------------------------------------------------

set gates_moved 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] || [regexp {^u_(occ|mux)_} [$inst getName]] } {
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if { $count > 0 } {
    place_at $inst [expr { $sum_x / $count }] [expr { $sum_y / $count }]
    incr gates_moved
  }
}
utl::report "Clock gates moved beside their registers: $gates_moved"

# ------------------------------------------------------------------------------
# Buffers
# ------------------------------------------------------------------------------

proc new_clock_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

proc new_buffer {master name x y} {
  global block
  set inst [odb::dbInst_create $block $master $name]
  set net [new_clock_net ${name}_out]
  [$inst findITerm Y] connect $net
  place_at $inst $x $y
  return $inst
}

# A buffer for each cluster of about size loads, at its centroid, driving
# the loads.
# Loads are {x y weight iterm}; returns {x y weight input-iterm} per buffer.
proc buffer_level {loads size master name {trunk 0} {spread 0}} {
  global trunk_nets trunk_rule
  set drivers {}
  set index 0
  foreach group [bounded_clusters $loads $size $spread] {
    lassign $group centre members
    lassign $centre x y
    set inst [new_buffer $master ${name}_$index $x $y]
    set net [[$inst findITerm Y] getNet]
    set weight 0
    foreach point $members {
      set iterm [lindex $point 3]
      $iterm disconnect
      $iterm connect $net
      incr weight [lindex $point 2]
    }
    if { $trunk } {
      $net setNonDefaultRule $trunk_rule
      lappend trunk_nets $net
    }
    lassign [$inst getLocation] x y
    lappend drivers [list $x $y $weight [$inst findITerm A]]
    incr index
  }
  return $drivers
}

# Hubs and taps are clustered from below, at the centroid of what they drive,
# which can lie beyond them as seen from the root. Each is moved, from the
# root down, to the median of its driver's and its loads' positions, the
# Steiner point of that star.
proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr { [llength $sorted] / 2 }]]
}

proc relocate_below {inst} {
  lassign [$inst getLocation] parent_x parent_y
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set child [$iterm getInst]
    if { ![string match clock_hub_* [$child getName]] && ![string match clock_tap_* [$child getName]] } {
      continue
    }
    set xs [list $parent_x]
    set ys [list $parent_y]
    foreach load [[[$child findITerm Y] getNet] getITerms] {
      if { ![$load isOutputSignal] } {
        lassign [[$load getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    place_at $child [median $xs] [median $ys]
    relocate_below $child
  }
}

# ------------------------------------------------------------------------------
# Leaf buffers
# ------------------------------------------------------------------------------

# One level of leaf buffers below every head, also below a head with few
# registers, so that every branch has the same number of stages.
proc leaf_level {net name} {
  global leaf_size leaf_limit leaf_spread dbu
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list $x $y 1 $iterm]
  }
  set leaves 0
  set size [expr { max($leaf_size, int(ceil([llength $loads] / double($leaf_limit)))) }]
  foreach group [bounded_clusters $loads $size [expr { $leaf_spread * $dbu }]] {
    lassign $group centre members
    lassign $centre x y
    set size [llength $members]
    set master [expr { $size <= 12 ? "BUFx12f_ASAP7_75t_SL" : $size <= 32 ? "BUFx16f_ASAP7_75t_SL" : "BUFx24_ASAP7_75t_SL" }]
    set inst [new_buffer [[ord::get_db] findMaster $master] ${name}_$leaves $x $y]
    [$inst findITerm A] connect $net
    set leaf_net [[$inst findITerm Y] getNet]
    foreach point $members {
      set iterm [lindex $point 3]
      $iterm disconnect
      $iterm connect $leaf_net
    }
    incr leaves
  }
  return $leaves
}

# Every gate outside the controllers gets its leaf level, and a gate that
# drives many leaves a stronger master.
set leaf_total 0
set gate_total 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] || [regexp {^u_(occ|mux)_} [$inst getName]] } {
    continue
  }
  set leaves [leaf_level [[$inst findITerm GCLK] getNet] clock_leaf_[$inst getName]]
  if { $leaves > 4 } {
    $inst swapMaster [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_SL]
  } elseif { $leaves > 2 } {
    $inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
  }
  incr leaf_total $leaves
  incr gate_total
}
utl::report "Clock gates with a leaf level: $gate_total, leaf buffers: $leaf_total"

# ------------------------------------------------------------------------------
# Trunk repeaters
# ------------------------------------------------------------------------------

# The root buffers stand beside the controller, and on run r16's tree stage
# the core's root nets reached hubs up to 271 um away on one buffer each. A
# wire's own delay grows with the square of its length, and the kit's
# extraction rules give M6 and M7 one resistance per length whatever the
# width (about 12.5 ohm per um), while the estimate before routing halved it
# for the double width that the rule had then: on run r14b the root nets routed up to 30 ps
# slower than global route had them. A trunk load farther than
# repeater_reach from its driver is therefore reached through repeaters
# spaced evenly on the way, each a trunk buffer driving the next on a
# net with the trunk rule. At about 0.17 fF per um a 130 um span has some 15 ps of
# wire delay at the extracted resistance, about one buffer's delay, where
# repeating pays.
set repeater_reach 130.0

proc repeat_far_loads {net name} {
  global block dbu trunk_master trunk_rule trunk_nets repeater_reach
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if { $driver eq "" } {
    return 0
  }
  lassign [[$driver getInst] getLocation] drive_x drive_y
  set added 0
  foreach load $loads {
    lassign [[$load getInst] getLocation] x y
    set distance [expr { (abs($x - $drive_x) + abs($y - $drive_y)) / double($dbu) }]
    set count [expr { int(ceil($distance / $repeater_reach)) - 1 }]
    if { $count < 1 } {
      continue
    }
    set from $net
    for { set k 1 } { $k <= $count } { incr k } {
      set share [expr { double($k) / ($count + 1) }]
      set inst [new_buffer $trunk_master ${name}_$added \
        [expr { $drive_x + $share * ($x - $drive_x) }] [expr { $drive_y + $share * ($y - $drive_y) }]]
      [$inst findITerm A] connect $from
      set from [[$inst findITerm Y] getNet]
      $from setNonDefaultRule $trunk_rule
      lappend trunk_nets $from
      incr added
    }
    $load disconnect
    $load connect $from
  }
  return $added
}

# ------------------------------------------------------------------------------
# Heads, taps, hubs and roots per domain
# ------------------------------------------------------------------------------

foreach {domain root} $domain_roots {
  set root_inst [$block findInst $root]
  if { $root_inst eq "NULL" } {
    error "clock_trunk: no root cell $root"
  }
  set root_net [[$root_inst findITerm Y] getNet]

  set heads {}
  set free {}
  foreach iterm [$root_net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    if { [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
      lappend heads [list $x $y 1 $iterm]
    } else {
      lappend free [list $x $y 1 $iterm]
    }
  }
  set gate_count [llength $heads]

  # Free registers in groups of about head_size, each behind a head
  set free_heads {}
  if { [llength $free] } {
    set free_heads [buffer_level $free $head_size $head_master clock_head_$domain]
    set index 0
    foreach head $free_heads {
      set net [[[lindex $head 3] getInst] findITerm Y]
      incr leaf_total [leaf_level [$net getNet] clock_leaf_head_${domain}_$index]
      incr index
    }
  }
  set heads [concat $heads $free_heads]

  # Taps over the heads, hubs over the taps where a domain has more than
  # direct_taps of them, and root buffers beside the controller, each driving
  # root_fanout hubs or up to direct_taps taps. The
  # trunk rule goes on the trunk down to the taps only: on the tap
  # nets, which reach up to eight heads among dense cells, the global
  # router could not remove its overflow on run r13's tree database and
  # dropped the rule net by net.
  set nodes [buffer_level $heads $tap_fanout $trunk_master clock_tap_$domain 0 [expr { $tap_spread * $dbu }]]
  set taps [llength $nodes]
  set hubs 0
  if { [llength $nodes] > $direct_taps } {
    set nodes [buffer_level $nodes $hub_fanout $trunk_master clock_hub_$domain 1]
    set hubs [llength $nodes]
  }
  set roots [buffer_level $nodes [expr { $hubs ? $root_fanout : $direct_taps }] $trunk_master clock_root_$domain 1]
  lassign [$root_inst getLocation] root_x root_y
  foreach root $roots {
    set inst [[lindex $root 3] getInst]
    place_at $inst $root_x $root_y
    [lindex $root 3] connect $root_net
  }
  foreach root $roots {
    relocate_below [[lindex $root 3] getInst]
  }
  set repeaters 0
  foreach node [concat $roots [expr { $hubs ? $nodes : {} }]] {
    set inst [[lindex $node 3] getInst]
    incr repeaters [repeat_far_loads [[$inst findITerm Y] getNet] clock_repeater_[$inst getName]]
  }
  lappend trunk_nets $root_net
  $root_net setNonDefaultRule $trunk_rule
  utl::report [format "Clock tree %-7s %4d gates, %5d free registers, %3d heads, %3d taps, %2d hubs, %d roots, %d repeaters" \
    $domain $gate_count [llength $free] [llength $heads] $taps $hubs [llength $roots] $repeaters]
}
utl::report "Trunk nets with the trunk rule: [llength $trunk_nets], leaf buffers: $leaf_total"
