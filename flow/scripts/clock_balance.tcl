# ------------------------------------------------------------------------------
# clock_balance.tcl : one insertion target for the five domains
# ------------------------------------------------------------------------------

# Every register sits below a branch head (a clock gate, or a buffer standing
# in for one), and every branch has the same stages, but the branches differ
# in wire and load. Each branch whose sinks arrive early on average is
# therefore delayed by buffers right after its head until it meets the
# domain's target: the latest branch mean below which 97% of the domain's
# sinks lie. Branches later than that are left as they are and listed, so
# that one far branch does not set the insertion of the whole domain.
#
# In shift every domain runs on test_clk, so each functional crossing becomes
# a same-clock hold path. The domains whose mean insertion falls short of the
# slowest one's are then delayed on their test clock branch, ahead of the
# controller's test gate, so that the delay acts only in the test modes and
# each domain keeps its own short tree in func (Specification, section 5).
set domain_roots {
  core_clk   u_occ_core.u_merge.u_or
  mem_clk    u_occ_mem.u_merge.u_or
  vin_clk    u_mux_vin.u_merge.u_or
  vout_clk   u_mux_vout.u_merge.u_or
  fabric_clk u_mux_fabric.u_merge.u_or
}
set balance_cell      BUFx2_ASAP7_75t_SL
# The first buffer of a branch drives the branch's leaf buffers, which may be
# spread over the branch's area: with a BUFx4 driving spread registers, the
# vin reset synchronizer's clock slew was 74.4 ps at TT in run r12 (limit
# 60 ps). That buffer is therefore a strong one, and the branch's further
# delay buffers are chained ahead of it.
set drive_cell        BUFx12f_ASAP7_75t_SL
set test_balance_cell BUFx4_ASAP7_75t_SL
set strong_gate       ICGx8DC_ASAP7_75t_SL
set insertion_cap     320.0
# A domain's branch target is capped. The latest sink of a balanced branch
# lies up to about 30 ps above the branch mean, and routing adds a few ps:
# run r22's core target of 316.0 ps gave its latest routed sink 349.3 ps in
# shift at SS against the 350 ps limit, and run r23's placement raised the
# core's target to 333.1 ps. Branches above the cap keep their own delay.
set target_cap        310.0
set balance_tolerance 12.0
set balance_limit     24

proc domain_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if { ![regexp {^u_(occ|mux)_} [get_full_name $pin]] } {
      lappend sinks $pin
    }
  }
  return $sinks
}

# Mean rising arrival at a domain's sinks at the slow corner. Both the
# functional and the test clock reach each sink here, and the later of the
# two is counted.
proc domain_insertion {clock} {
  set sum 0.0
  set count 0
  foreach pin [domain_sinks $clock] {
    set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
    incr count
  }
  if { $count == 0 } {
    error "clock_balance: no sinks on $clock"
  }
  return [expr { $sum / $count }]
}

# The last buffer put in front of a test gate, taken out again.
proc undo_gate_delay {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if { ![$iterm isOutputSignal] } {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

proc domain_latest {clock} {
  set latest 0.0
  foreach pin [domain_sinks $clock] {
    set latest [expr { max($latest, [get_property $pin arrival_max_rise]) }]
  }
  return $latest
}

proc report_insertion {title} {
  global domain_roots
  set insertion {}
  foreach {clock root} $domain_roots {
    dict set insertion $clock [domain_insertion $clock]
  }
  foreach {clock root} $domain_roots {
    utl::report [format "%-10s %-11s mean insertion %6.1f ps" $title $clock [dict get $insertion $clock]]
  }
  return $insertion
}

# ------------------------------------------------------------------------------
# Branches inside each domain
# ------------------------------------------------------------------------------

# The head of a sink's branch, found on the way back from the sink through
# the leaf buffers: the net driven by a clock gate or by a head buffer.
proc branch_head {iterm} {
  set net [$iterm getNet]
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match clock_head_* [$inst getName]] || \
         ([string match ICG* $master] && ![regexp {^u_(occ|mux)_} [$inst getName]]) } {
      return $net
    }
    if { ![string match BUFx* $master] } {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc branch_sinks {clock} {
  set branches [dict create]
  foreach pin [domain_sinks $clock] {
    set head [branch_head [sta::sta_to_db_pin $pin]]
    if { $head eq "" } {
      utl::warn UDC 2 "clock_balance: [get_full_name $pin] is below no branch head"
      continue
    }
    dict lappend branches [$head getName] $pin
  }
  return $branches
}

# The latest branch mean that 97% of the domain's sinks reach.
proc domain_target {means branches} {
  set rows {}
  set total 0
  dict for {net mean} $means {
    set count [llength [dict get $branches $net]]
    lappend rows [list $mean $count]
    incr total $count
  }
  set covered 0
  foreach row [lsort -real -index 0 $rows] {
    lassign $row mean count
    incr covered $count
    if { $covered >= 0.97 * $total } {
      return $mean
    }
  }
  return [lindex [lsort -real -index 0 $rows] end 0]
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
  }
  return [expr { $sum / [llength $pins] }]
}

# Buffers go in right after the head. The first drives the branch's leaf
# buffers, and each further one is chained ahead of it with a small load.
# insert_buffer leaves the loads on the named net, so a chained buffer goes
# on the first buffer's input net.
proc delay_branch {net_name tag cell chained} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set driver [[$net getFirstOutput] getInst]
  if { $chained } {
    set net [[$driver findITerm A] getNet]
    set driver [[$net getFirstOutput] getInst]
  }
  lassign [$driver getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer \
    -buffer_cell $cell \
    -net [$net getName] \
    -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
    -buffer_name "clock_balance_${tag}" \
    -net_name "clock_balance_${tag}_net"
  return [[$net getFirstOutput] getInst]
}

# The last buffer added to a branch, taken out again when it overshoots the
# target by more than the branch fell short of it.
proc undo_delay {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  set driver [$input getFirstOutput]
  $driver disconnect
  $driver connect $output
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $input
}

# Each early branch gets one buffer at a time until its mean arrival is
# within the tolerance of the latest branch. The first buffer behind a weak
# gate can add almost nothing, since it also unloads the gate, so the delay
# is measured after each one.
set branch_buffers 0
set branch_index 0
foreach {clock root} $domain_roots {
  set branches [branch_sinks $clock]
  set means [dict create]
  dict for {net pins} $branches {
    dict set means $net [mean_arrival $pins]
  }
  set latest [expr { min([domain_target $means $branches], $target_cap) }]

  # A branch later than the target by more than the tolerance sets the
  # domain's latest register. On run r20's tree stage the core's latest was
  # such a branch, 26 ps above the target behind an ICGx2 head of 49 ps
  # (runs/r20_release.rst, section 3): its clock gate gets the strongest
  # master, kept where its branch gets earlier.
  dict for {net mean} $means {
    if { $mean <= $latest + $balance_tolerance } {
      continue
    }
    set head [[[ord::get_db_block] findNet $net] getFirstOutput]
    set inst [$head getInst]
    set master [[$inst getMaster] getName]
    if { ![string match ICG* $master] || $master eq $strong_gate } {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $strong_gate]
    estimate_parasitics -placement
    set upsized [mean_arrival [dict get $branches $net]]
    if { $upsized < $mean } {
      utl::report [format "  %-10s late branch %-28s head %s to %s, %6.1f to %6.1f ps" \
        $clock $net [$inst getName] $strong_gate $mean $upsized]
      dict set means $net $upsized
    } else {
      $inst swapMaster [[ord::get_db] findMaster $master]
      estimate_parasitics -placement
    }
  }

  dict for {net mean} $means {
    if { $mean > $latest + $balance_tolerance } {
      utl::report [format "  %-10s late branch %-28s %5d sinks, %6.1f ps, left as built" \
        $clock $net [llength [dict get $branches $net]] $mean]
    }
  }

  set delayed 0
  dict for {net mean} $means {
    set pins [dict get $branches $net]
    set added 0
    set arrival $mean
    while { $latest - $arrival > $balance_tolerance && $added < $balance_limit } {
      set buffer [delay_branch $net "b${branch_index}_$added" \
        [expr { $added == 0 ? $drive_cell : $balance_cell }] [expr { $added > 0 }]]
      set delayed_arrival [mean_arrival $pins]
      if { $delayed_arrival - $latest > $latest - $arrival } {
        undo_delay $buffer
        break
      }
      set arrival $delayed_arrival
      incr added
    }
    if { $added > 0 } {
      incr delayed
      incr branch_buffers $added
      utl::report [format "  %-10s branch %-28s %5d sinks, %6.1f to %6.1f ps, %2d buffers" \
        $clock $net [llength $pins] $mean [mean_arrival $pins] $added]
    }
    incr branch_index
  }
  utl::report [format "%-10s %4d branches, %4d delayed, latest mean %.1f ps" $clock [dict size $branches] $delayed $latest]
}
utl::report "Balance buffers on branches: $branch_buffers"

# ------------------------------------------------------------------------------
# Delay on the test branches
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set insertion [report_insertion before]
set target 0.0
dict for {clock value} $insertion {
  set target [expr { max($target, $value) }]
}
utl::report [format "Common insertion target %.1f ps" $target]

foreach {clock root} $domain_roots {
  regexp {^(u_(?:occ|mux)_[a-z]+)\.} $root -> controller
  set gate [$block findInst $controller.u_test_gate.u_icg]
  if { $gate eq "NULL" } {
    error "clock_balance: no test gate in $controller"
  }
  set gate_clock [$gate findITerm CLK]
  lassign [$gate getLocation] gate_x gate_y
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr { double($gate_x) / $dbu }] [expr { double($gate_y) / $dbu }]]

  # The target raises a domain only as far as the insertion limit allows,
  # with a margin for routed wire; hold repair covers the rest.
  set added 0
  while { [domain_insertion $clock] < $target - $balance_tolerance } {
    if { $added >= $balance_limit } {
      utl::warn UDC 1 "clock_balance: $clock still short of the target after $added buffers"
      break
    }
    insert_buffer \
      -buffer_cell $test_balance_cell \
      -net [[$gate_clock getNet] getName] \
      -load_pins [list [get_pins [$gate getName]/CLK]] \
      -location $location \
      -buffer_name "clock_balance_${clock}_$added" \
      -net_name "clock_balance_${clock}_net_$added"
    if { [domain_latest $clock] > $insertion_cap } {
      undo_gate_delay [[[$gate_clock getNet] getFirstOutput] getInst]
      break
    }
    incr added
  }
  utl::report [format "Balance buffers on the test branch of %s: %d, latest sink %.1f ps" \
    $clock $added [domain_latest $clock]]
}

report_insertion after

# ------------------------------------------------------------------------------
# Balance delay trimmed after legalization
# ------------------------------------------------------------------------------

# The branch delay is measured with each new buffer at its driver's place.
# Legalization and repair then spread the chains, and on run r20's tree stage
# branches near the port ended up to 22 ps above the target, later than any
# branch left as built (runs/r20_release.rst, section 3). After the final
# legalization each branch more than half the tolerance above its domain's
# target gives back chained delay buffers, the one next to its head first, as
# long as the branch stays within the tolerance below the target.
proc trim_balance {} {
  global domain_roots balance_tolerance target_cap
  set block [ord::get_db_block]
  set removed_total 0
  foreach {clock root} $domain_roots {
    set branches [branch_sinks $clock]
    set means [dict create]
    dict for {net pins} $branches {
      dict set means $net [mean_arrival $pins]
    }
    set target [expr { min([domain_target $means $branches], $target_cap) }]
    set removed 0
    dict for {net mean} $means {
      set pins [dict get $branches $net]
      set head_net [branch_head [sta::sta_to_db_pin [lindex $pins 0]]]
      if { $head_net eq "" } {
        continue
      }
      while { $mean > $target + $balance_tolerance / 2.0 } {
        # The buffer that the head drives, if it is a chained delay buffer.
        set loads [lsearch -all -inline -not [lmap iterm [$head_net getITerms] {
          expr { [$iterm isOutputSignal] ? "" : $iterm } }] ""]
        if { [llength $loads] != 1 } {
          break
        }
        set buffer [[lindex $loads 0] getInst]
        if { ![regexp {^clock_balance_b\d+_[1-9]\d*} [$buffer getName]] } {
          break
        }
        set step [expr { [get_property [get_pins [$buffer getName]/Y] arrival_max_rise] - \
                         [get_property [get_pins [$buffer getName]/A] arrival_max_rise] }]
        if { $mean - $step < $target - $balance_tolerance } {
          break
        }
        undo_gate_delay $buffer
        estimate_parasitics -placement
        set mean [mean_arrival $pins]
        incr removed
      }
    }
    utl::report [format "%-10s target %.1f ps, balance buffers given back after legalization: %d" \
      $clock $target $removed]
    incr removed_total $removed
  }
  return $removed_total
}
