# ------------------------------------------------------------------------------
# clock_branches.tcl : where a domain's clock insertion goes, branch by branch
# ------------------------------------------------------------------------------

# A diagnostic, not a check: it judges nothing. It runs the clock report
# (scripts/clock_report.tcl, same environment) and then, for one domain, lists
# every branch below a branch head (a clock gate or a head buffer) by its mean
# late latency, latest first, with its sink count, the share of the domain's
# sinks at or above it, the sinks' centroid and the trunk above the head; then
# it traces the clock path of one sink in each of the latest branches back to
# the port, with each pin's late arrival and each cell's place.
#
# Usage: the clock report's variables, and UDC_BRANCH_DOMAIN (core, mem, vin,
# vout or fabric), UDC_BRANCH_ROWS (rows of the branch table), UDC_BRANCH_TRACE
# (how many of the latest branches to trace):
#   make clock-branches DB=build/udc/6_1_cts.odb BRANCH_MODE=func BRANCH_CORNER=SS

set branch_domain $::env(UDC_BRANCH_DOMAIN)
set show_rows  $::env(UDC_BRANCH_ROWS)
set show_trace $::env(UDC_BRANCH_TRACE)

# The clock report ends with an error when any of its items fails, which is
# expected here; it must still have measured the sinks.
if { [catch { source scripts/clock_report.tcl } message] } {
  puts "clock_branches: the clock report ended with: $message"
}
if { ![info exists samples] } {
  error "clock_branches: the clock report measured no sinks"
}
set keys [lsearch -all -inline [dict keys $samples] "$branch_domain,*"]
if { [llength $keys] != 1 } {
  error "clock_branches: the clock report has [llength $keys] clocks for the $branch_domain domain ($keys)"
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [expr { $value / double($dbu) }]
}

proc place_of {inst} {
  lassign [$inst getLocation] x y
  return [format "(%6.1f,%6.1f)" [um $x] [um $y]]
}

# The head of a sink's branch, as clock_balance.tcl finds it: the net driven
# by a clock gate outside the controllers or by a head buffer, on the way
# back through buffers.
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

# The trunk cells above a head, up to the controller.
proc trunk_above {net} {
  set chain {}
  set inst [[$net getFirstOutput] getInst]
  set input [$inst findITerm CLK]
  if { $input eq "NULL" } {
    set input [$inst findITerm A]
  }
  set net [$input getNet]
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    if { [regexp {^u_(occ|mux)_} [$inst getName]] } {
      break
    }
    lappend chain "[$inst getName][place_of $inst]"
    set input [$inst findITerm A]
    if { $input eq "NULL" } {
      break
    }
    set net [$input getNet]
  }
  return [join $chain " <- "]
}

# ------------------------------------------------------------------------------
# Branch table
# ------------------------------------------------------------------------------

set branches [dict create]
set no_head 0
foreach sample [dict get $samples [lindex $keys 0]] {
  lassign $sample late early name
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  set head [branch_head $iterm]
  if { $head eq "" } {
    incr no_head
    continue
  }
  lassign [[$iterm getInst] getLocation] x y
  dict lappend branches [$head getName] [list $late [um $x] [um $y] $name]
}

set rows {}
set total 0
dict for {head list} $branches {
  set count [llength $list]
  set sum 0.0
  set sum_x 0.0
  set sum_y 0.0
  set latest {}
  foreach entry $list {
    lassign $entry late x y name
    set sum [expr { $sum + $late }]
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
    if { $latest eq "" || $late > [lindex $latest 0] } {
      set latest [list $late $name]
    }
  }
  incr total $count
  lappend rows [list [expr { $sum / $count }] [lindex $latest 0] $count \
    [expr { $sum_x / $count }] [expr { $sum_y / $count }] $head [lindex $latest 1]]
}
set rows [lsort -real -decreasing -index 0 $rows]

puts "\nclock_branches: $branch_domain, mode $mode, corner $corner: [llength $rows] branches, $total sinks below a head, $no_head below none"
puts "mean (ps)  latest (ps)  sinks  share at or above  centroid (um)     head net and trunk above it"
set covered 0
foreach row [lrange $rows 0 [expr { $show_rows - 1 }]] {
  lassign $row mean latest count x y head sink
  incr covered $count
  puts [format "%9.1f  %11.1f  %5d  %16.1f%%  (%6.1f,%6.1f)  %s <- %s" $mean $latest $count \
    [expr { 100.0 * $covered / $total }] $x $y $head [trunk_above [$block findNet $head]]]
}

# ------------------------------------------------------------------------------
# Clock path of one sink per branch
# ------------------------------------------------------------------------------

proc arrival {name} {
  set value [get_property [get_pins $name] arrival_max_rise]
  if { $value eq "" } {
    return "     -"
  }
  return [format "%6.1f" $value]
}

# Back from the sink through each driver, taking a clock gate's CLK or a
# buffer's A, to the port.
proc trace_back {sink} {
  set iterm [sta::sta_to_db_pin [get_pins $sink]]
  set lines {}
  while { 1 } {
    set inst [$iterm getInst]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    lappend lines [format "  %-64s %-24s %s  %s" $name [[$inst getMaster] getName] [arrival $name] [place_of $inst]]
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      set ports [lmap bterm [$net getBTerms] { $bterm getName }]
      lappend lines "  port $ports"
      break
    }
    set inst [$driver getInst]
    set name "[$inst getName]/[[$driver getMTerm] getName]"
    lappend lines [format "  %-64s %-24s %s  %s" $name [[$inst getMaster] getName] [arrival $name] [place_of $inst]]
    set next "NULL"
    foreach pin {CLK A} {
      set candidate [$inst findITerm $pin]
      if { $candidate ne "NULL" } {
        set next $candidate
        break
      }
    }
    if { $next eq "NULL" } {
      lappend lines "  (stops at [$inst getName], which has no CLK or A pin)"
      break
    }
    set iterm $next
  }
  foreach line [lreverse $lines] {
    puts $line
  }
}

foreach row [lrange $rows 0 [expr { $show_trace - 1 }]] {
  lassign $row mean latest count x y head sink
  puts [format "\nbranch %s, mean %.1f ps: latest sink %s" $head $mean $sink]
  trace_back $sink
}
