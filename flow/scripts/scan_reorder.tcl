# ------------------------------------------------------------------------------
# scan_reorder.tcl : chain order by clock leaf after the tree
# ------------------------------------------------------------------------------

# The chains are stitched by location before the tree exists. With the tree
# about 900 ps deep and a 5% derate, two neighbours on different branches
# see some 50 ps of hold pessimism on their direct QN to SI link, and nearly
# every link failed hold. Inside each run of one domain, the flops are
# therefore regrouped by the leaf net that clocks them, keeping the chains'
# members, lengths, domain order and lockup latches. A synchronizer stage and
# the stage it feeds stay together, and no chain ends on a first stage.

set block [ord::get_db_block]
set chain_repeaters [dict create]

proc clean_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc is_stage {inst} {
  return [regexp {\.stage\[\d+\](\$\w+)?$} [clean_name $inst]]
}

proc is_first_stage {inst} {
  return [regexp {\.stage\[0\](\$\w+)?$} [clean_name $inst]]
}

# The chain element that a net feeds: a scan flop's SI, a lockup latch's D or
# a port buffer's A, reached directly or through repeaters.
proc chain_load {net} {
  global chain_repeaters
  set found {}
  set frontier [list $net]
  set depth 0
  while { [llength $frontier] && $depth < 8 } {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if { [$iterm isOutputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if { ([string match SDF* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D") || [string match scan_out_buffer_* [$inst getName]] } {
          lappend found $iterm
        } elseif { [string match BUFx* $master] && ![string match clock_* [$inst getName]] } {
          set output [$inst getFirstOutput]
          if { $output ne "NULL" && [$output getNet] ne "NULL" } {
            lappend next [$output getNet]
            dict set chain_repeaters [$inst getName] 1
          }
        }
      }
    }
    set frontier $next
    incr depth
  }
  if { [llength $found] != 1 } {
    error "scan_reorder: [$net getName] feeds [llength $found] chain elements"
  }
  return [lindex $found 0]
}

# True when the D input of flop b is fed from QN of flop a within two gates.
proc feeds_data {a b} {
  set target [$b findITerm D]
  set frontier [list [[$a findITerm QN] getNet]]
  for { set depth 0 } { $depth < 3 } { incr depth } {
    set next {}
    foreach net $frontier {
      if { [llength [$net getITerms]] > 24 } {
        continue
      }
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          continue
        }
        if { $iterm eq $target } {
          return 1
        }
        set inst [$iterm getInst]
        if { [regexp {^(SDF|DFF|DLL|ICG)} [[$inst getMaster] getName]] } {
          continue
        }
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return 0
}

# ------------------------------------------------------------------------------
# Regroup each run of one domain
# ------------------------------------------------------------------------------

set moved_links 0
set removed_repeaters 0
for { set chain 0 } { $chain < 16 } { incr chain } {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if { $port eq "NULL" } {
    error "scan_reorder: no port scan_in\[$chain\]"
  }

  # Runs of flops between the port, the lockups and the output buffer
  set runs {}
  set run {}
  set run_input [$port getNet]

  # The port's own buffer stays, so the walk starts behind it.
  set port_loads [$run_input getITerms]
  if { [llength $port_loads] == 1 } {
    set port_buffer [[lindex $port_loads 0] getInst]
    if { [string match BUF* [[$port_buffer getMaster] getName]] } {
      set run_input [[$port_buffer getFirstOutput] getNet]
    }
  }
  set inputs [list $run_input]
  set net $run_input
  set length 0
  while { 1 } {
    set load [chain_load $net]
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if { [string match SDF* $master] } {
      lappend run $inst
      incr length
      set net [[$inst findITerm QN] getNet]
      continue
    }
    lappend runs [list $run $load]
    set run {}
    if { [string match DLL* $master] } {
      set net [[$inst findITerm Q] getNet]
      lappend inputs $net
      continue
    }
    break
  }

  set run_index 0
  foreach entry $runs {
    lassign $entry flops closing_load
    set input_net [lindex $inputs $run_index]
    incr run_index
    if { [llength $flops] < 2 } {
      continue
    }

    # Units: a synchronizer stage stays with the stage it feeds.
    set units {}
    set unit [list [lindex $flops 0]]
    for { set index 1 } { $index < [llength $flops] } { incr index } {
      set previous [lindex $flops [expr { $index - 1 }]]
      set current [lindex $flops $index]
      if { ([is_stage $previous] || [is_stage $current]) && [feeds_data $previous $current] } {
        lappend unit $current
      } else {
        lappend units $unit
        set unit [list $current]
      }
    }
    lappend units $unit

    # Stable grouping by the leaf net of each unit's first flop
    set leaf_rank [dict create]
    set keyed {}
    set position 0
    foreach unit $units {
      set leaf [[[lindex $unit 0] findITerm CLK] getNet]
      set leaf_name [$leaf getName]
      if { ![dict exists $leaf_rank $leaf_name] } {
        dict set leaf_rank $leaf_name $position
      }
      lappend keyed [list $leaf_name $position $unit]
      incr position
    }

    # A lockup latch is placed beside the run's last flop at stitching and
    # is clocked from the new last flop's leaf below. The leaf of the last
    # unit therefore goes last, with that unit at its end, so that the latch
    # keeps its neighbour and its leaf and is not hung on a distant leaf
    # buffer.
    if { [string match DLL* [[[$closing_load getInst] getMaster] getName]] } {
      set last_leaf [lindex $keyed end 0]
      dict set leaf_rank $last_leaf [llength $units]
    }
    set ranked {}
    foreach item $keyed {
      lassign $item leaf_name position unit
      lappend ranked [list [dict get $leaf_rank $leaf_name] $position $unit]
    }
    set keyed $ranked
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    set order {}
    foreach item $keyed {
      lappend order {*}[lindex $item 2]
    }

    # The chain's last flop must not be a synchronizer's first stage.
    if { [string match scan_out_buffer_* [[$closing_load getInst] getName]] && [is_first_stage [lindex $order end]] } {
      set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
      if { [is_first_stage [lindex $order end]] } {
        error "scan_reorder: chain $chain would end on a synchronizer's first stage"
      }
    }

    # Rewire the run
    set feed $input_net
    foreach inst $order {
      set scan_input [$inst findITerm SI]
      if { [$scan_input getNet] ne $feed } {
        $scan_input disconnect
        $scan_input connect $feed
        incr moved_links
      }
      set feed [[$inst findITerm QN] getNet]
    }
    if { [$closing_load getNet] ne $feed } {
      $closing_load disconnect
      $closing_load connect $feed
    }

    # A lockup latch is clocked by the run's new last flop, from the input
    # of that flop's leaf buffer. The latch opens on the falling edge, which
    # reached run r22's video-in latch 38 ps after the rising edge at SS and
    # made it the domain's latest sink.
    set closing_inst [$closing_load getInst]
    if { [string match DLL* [[$closing_inst getMaster] getName]] } {
      set latch_clock [$closing_inst findITerm CLK]
      set latch_net [[[lindex $order end] findITerm CLK] getNet]
      set leaf_driver [$latch_net getFirstOutput]
      if { $leaf_driver ne "NULL" && [string match clock_leaf_* [[$leaf_driver getInst] getName]] } {
        set latch_net [[[$leaf_driver getInst] findITerm A] getNet]
      }
      $latch_clock disconnect
      $latch_clock connect $latch_net
    }
  }

  if { $length == 0 } {
    error "scan_reorder: chain $chain is empty"
  }
}

# Repeaters of the old links that are left without a load are removed, from
# the port end of each old link back.
set removed 1
while { $removed } {
  set removed 0
  foreach name [dict keys $chain_repeaters] {
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      continue
    }
    set net [[$inst getFirstOutput] getNet]
    if { $net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0) } {
      odb::dbInst_destroy $inst
      if { $net ne "NULL" } {
        odb::dbNet_destroy $net
      }
      incr removed
      incr removed_repeaters
    }
  }
}
utl::report "Scan links moved to regroup by clock leaf: $moved_links, repeaters removed: $removed_repeaters"
