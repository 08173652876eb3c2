# ------------------------------------------------------------------------------
# clock_report.tcl : insertion delay and skew per clock domain
# ------------------------------------------------------------------------------

# Usage: UDC_MEASURE_DB=build/udc/final/udc.odb UDC_MODE=func UDC_CORNER=SS \
#        UDC_SDC=flow/constraints/udc_func.sdc UDC_SPEF=build/udc/final/udc_SS.spef \
#        UDC_CLOCK_ROWS=build/measure/clock/func_SS.txt openroad -exit scripts/clock_report.tcl

proc cannot_measure {reason} {
  puts "FAIL  clock_report                 $reason"
  error "clock_report: $reason"
}

set failures 0
set lines {}
proc verdict {passed target detail} {
  global failures lines
  set line [format "%s  %-28s %s" [expr { $passed ? "PASS" : "FAIL" }] $target $detail]
  puts $line
  lappend lines $line
  if { !$passed } {
    incr failures
  }
}

set database $::env(UDC_MEASURE_DB)
set mode     $::env(UDC_MODE)
set corner   $::env(UDC_CORNER)
set sdc      $::env(UDC_SDC)
set spef     $::env(UDC_SPEF)
set rows     $::env(UDC_CLOCK_ROWS)
foreach path [list $database $sdc] {
  if { ![file exists $path] } {
    cannot_measure "no file $path"
  }
}
if { $corner ni {SS FF} } {
  cannot_measure "corner $corner is neither SS nor FF"
}

set insertion_limit 350.0
set skew_limit      80.0

# ------------------------------------------------------------------------------
# Timing views
# ------------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
source $platform_dir/liberty_suppressions.tcl
foreach flavour {LVT RVT SLVT} {
  foreach {group stamp suffix} {AO 211120 .gz INVBUF 220122 .gz OA 211120 .gz SIMPLE 211120 .gz SEQ 220123 {}} {
    set library $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${stamp}.lib$suffix
    if { ![file exists $library] } {
      cannot_measure "no Liberty $library"
    }
    read_liberty $library
  }
}

# The SRAMs have a typical view only, so it serves both corners.
foreach master {fakeram7_256x256 fakeram7_256x32 fakeram7_64x256 fakeram7_128x64} {
  read_liberty $lib_dir/$master.lib
}

read_db $database
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

if { [file exists $spef] } {
  read_spef $spef
  set parasitics "SPEF $spef"
} else {
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  # The nets between clock buffers are routed on M6 and M7, so they take
  # M7's extracted resistance and M6's capacitance per um, as the clock tree
  # stage does (flow/scripts/cts.tcl), instead of the platform's 51 ohm/um.
  # The kit's extraction rules give these layers one resistance whatever the
  # width, so the trunk rule changes nothing here.
  set_wire_rc -clock -resistance 12.5e-3 -capacitance 0.176
  estimate_parasitics -placement
  set parasitics "estimated from placement, no SPEF at $spef"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# An SDC that stops part way is a failure of this run. The clocks, case analysis
# and derates come first in each SDC, so the latencies are still measured on
# what was read, to show them.
set ::clock_tree_built 1
if { [catch { read_sdc $sdc } message] } {
  verdict 0 $mode/$corner/sdc "read_sdc stopped ($message); the figures rest on the lines ahead of that point"
}

# OpenSTA passes no clock edge through an ICG whose enable or test pin is held
# at 1, which test_mode and scan_enable do in some modes. Their case analysis is
# therefore removed after the SDC is read. Every closed gate is stated at its
# output in the SDC, so the clock paths of each mode stay as they are.
unset_case_analysis [get_ports {test_mode scan_enable}]
report_worst_slack -max > /dev/null

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------

# Every register and SRAM clock pin, keyed by its database terminal so that the
# netlist walk below can find it.
set sink_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set sink_pins [sta::sta_to_db_pin $pin] $pin
}
set register_insts [dict create]
set sram_pins [dict create]
foreach inst [all_registers -cells] {
  dict set register_insts [sta::sta_to_db_inst $inst] 1
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set iterm [$inst findITerm clk]
    if { $iterm eq "NULL" } {
      cannot_measure "SRAM [$inst getName] has no clk pin"
    }
    if { ![dict exists $sink_pins $iterm] } {
      dict set sink_pins $iterm [get_pins [$inst getName]/clk]
    }
    dict set sram_pins $iterm 1
    dict set register_insts $inst 1
  }
}

# ------------------------------------------------------------------------------
# Domains
# ------------------------------------------------------------------------------

# A domain starts at the OR that merges its functional and test clocks inside
# its clock controller or test mux. Registers reached from a clock port before
# any merge are the controllers' own: their samplers on the test clock and
# their pulse registers on the PLL clocks.
set domains {core mem vin vout fabric}
set roots [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^u_(?:occ|mux)_([a-z]+)\.u_merge\.u_or$} [$inst getName] -> domain] } {
    dict set roots $inst $domain
  }
}
foreach domain $domains {
  if { $domain ni [dict values $roots] } {
    cannot_measure "no clock merge for the $domain domain"
  }
}

set group_of   [dict create]
set clock_nets [dict create]
proc walk {group net} {
  global group_of sink_pins register_insts roots clock_nets
  set pending [list $net]
  while { [llength $pending] } {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if { $net eq "NULL" || [dict exists $clock_nets $net] } {
      continue
    }
    dict set clock_nets $net 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      if { [dict exists $sink_pins $iterm] } {
        dict set group_of $iterm $group
        continue
      }
      set inst [$iterm getInst]
      if { [dict exists $roots $inst] || [dict exists $register_insts $inst] } {
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] } {
          lappend pending [$output getNet]
        }
      }
    }
  }
}

dict for {inst domain} $roots {
  walk $domain [[$inst findITerm Y] getNet]
}
foreach {port group} {clk_test test clk_core core_pll clk_mem mem_pll clk_vin vin_port clk_vout vout_port clk_fabric fabric_port} {
  set bterm [$block findBTerm $port]
  if { $bterm eq "NULL" } {
    cannot_measure "no port $port"
  }
  walk $group [$bterm getNet]
}

# The test clock port reaches the scan_enable sampler of each clock
# controller ahead of its merge. The samplers of different controllers
# exchange no data, so each controller's registers on the test clock are a
# group of their own, as its pulse registers on its PLL clock are (core_pll,
# mem_pll). A test clock sink outside a controller stays in the group test.
dict for {iterm group} $group_of {
  if { $group eq "test" && [regexp {^u_(?:occ|mux)_([a-z]+)\.} [[$iterm getInst] getName] -> owner] } {
    dict set group_of $iterm ${owner}_test
  }
}

# ------------------------------------------------------------------------------
# SPEF coverage of the clock nets
# ------------------------------------------------------------------------------

# A SPEF from another run leaves nets without parasitics, and the timer then
# takes them as ideal wires. Every driver that it reports unannotated, in full
# or in part, must lie off the clock nets walked above. The loads that the
# report lists under a partly annotated driver are skipped.
if { [file exists $spef] } {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set listed 0
  set reported 0
  set bare_clock_nets {}
  foreach line [split $annotation "\n"] {
    if { [regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count] } {
      incr reported $count
    } elseif { [regexp {^  +\S+$} $line] } {
      continue
    } elseif { [regexp {^ (\S+)$} $line -> name] } {
      incr listed
      set pin [sta::find_pin $name]
      set iterm [expr { $pin in {"" NULL} ? "NULL" : [sta::sta_to_db_pin $pin] }]
      set bterm [$block findBTerm $name]
      if { $iterm ne "NULL" } {
        set net [$iterm getNet]
      } elseif { $bterm ne "NULL" } {
        set net [$bterm getNet]
      } else {
        cannot_measure "the annotation report names $name, which is neither a pin nor a port"
      }
      if { [dict exists $clock_nets $net] } {
        lappend bare_clock_nets [$net getName]
      }
    } elseif { [string trim $line] ne "" } {
      cannot_measure "unparsed line in the annotation report: $line"
    }
  }
  if { $listed != $reported } {
    cannot_measure "the annotation report counts $reported drivers and lists $listed"
  }
  if { [llength $bare_clock_nets] } {
    cannot_measure "[llength $bare_clock_nets] clock nets have no parasitics in $spef, such as [lrange $bare_clock_nets 0 2]"
  }
  append parasitics ", $reported drivers unannotated, none on a clock net"
}

# ------------------------------------------------------------------------------
# Latency per sink
# ------------------------------------------------------------------------------

# The latency of a sink is its clock arrival less the arrival of the same edge
# at the clock's port, late for the maximum and early for the minimum. Both
# carry the SDC's 5% derate.
set edge_of [dict create]
foreach clock [all_clocks] {
  foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
      dict set edge_of [sta::sta_to_db_pin $pin],[get_name $clock] $edge
    }
  }
}

set samples [dict create]
set unclocked [dict create]
set unassigned {}
set inverted {}
dict for {iterm pin} $sink_pins {
  if { ![dict exists $group_of $iterm] } {
    lappend unassigned [get_full_name $pin]
    continue
  }
  set group [dict get $group_of $iterm]

  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if { [llength $clocks] != 1 } {
    dict lappend unclocked $group "[get_full_name $pin] ([llength $clocks] clocks)"
    continue
  }

  set clock  [lindex $clocks 0]
  if { ![dict exists $edge_of $iterm,$clock] } {
    dict lappend unclocked $group "[get_full_name $pin] (no register edge of $clock)"
    continue
  }
  set edge [dict get $edge_of $iterm,$clock]
  set source [get_property [get_clocks $clock] sources]
  set arrivals [list [get_property $pin arrival_max_$edge] [get_property $source arrival_max_$edge] \
                     [get_property $pin arrival_min_$edge] [get_property $source arrival_min_$edge]]
  if { [lsearch -not -regexp $arrivals {^-?[0-9.]+(e[-+]?[0-9]+)?$}] >= 0 } {
    dict lappend unclocked $group "[get_full_name $pin] (arrivals $arrivals)"
    continue
  }
  lassign $arrivals sink_late source_late sink_early source_early
  set late  [expr { $sink_late - $source_late }]
  set early [expr { $sink_early - $source_early }]
  if { $early < 0 } {
    lappend inverted [get_full_name $pin]
    continue
  }
  dict lappend samples $group,$clock [list $late $early [get_full_name $pin] [dict exists $sram_pins $iterm]]
}

# ------------------------------------------------------------------------------
# Verdict per domain
# ------------------------------------------------------------------------------

puts "clock_report: mode $mode, corner $corner, parasitics $parasitics"
set table {}
set measured {}
foreach key [lsort [dict keys $samples]] {
  lassign [split $key ,] group clock
  lappend measured $group
  set list [dict get $samples $key]
  set late_values  [lmap sample $list { lindex $sample 0 }]
  set early_values [lmap sample $list { lindex $sample 1 }]
  set maximum [tcl::mathfunc::max {*}$late_values]
  set minimum [tcl::mathfunc::min {*}$early_values]
  set skew [expr { max([tcl::mathfunc::max {*}$late_values] - [tcl::mathfunc::min {*}$late_values],
                       [tcl::mathfunc::max {*}$early_values] - [tcl::mathfunc::min {*}$early_values]) }]
  set slowest [lindex [lsort -real -index 0 $list] end 2]
  set fastest [lindex [lsort -real -index 1 $list] 0 2]
  set srams [llength [lsearch -all -index 3 $list 1]]
  set passed [expr { $maximum <= $insertion_limit && $skew <= $skew_limit }]
  verdict $passed $mode/$corner/$group/$clock [format \
    "%d sinks (%d SRAM), insertion %.1f to %.1f ps (limit %.0f), skew %.1f ps (limit %.0f), latest %s, earliest %s" \
    [llength $list] $srams $minimum $maximum $insertion_limit $skew $skew_limit $slowest $fastest]
  lappend table [format "%-8s %-6s %-12s %-11s %7d %9.1f %9.1f %8.1f  %s" \
    $mode $corner $group $clock [llength $list] $maximum $minimum $skew [expr { $passed ? "PASS" : "FAIL" }]]
}

foreach domain $domains {
  if { $domain ni $measured } {
    verdict 0 $mode/$corner/$domain "no clocked sink, so the domain is not measured"
    lappend table [format "%-8s %-6s %-12s %-11s %7d %9s %9s %8s  %s" $mode $corner $domain - 0 - - - FAIL]
  }
}
dict for {group names} $unclocked {
  verdict 0 $mode/$corner/$group/unclocked "[llength $names] sinks without exactly one clock, such as [lrange $names 0 2]"
}
if { [llength $unassigned] } {
  verdict 0 $mode/$corner/unassigned "[llength $unassigned] sinks reached from no clock port, such as [lrange $unassigned 0 2]"
}
if { [llength $inverted] } {
  verdict 0 $mode/$corner/inverted "[llength $inverted] sinks whose active edge arrives before the clock edge at the port (an inverted path), such as [lrange $inverted 0 2]"
}

# ------------------------------------------------------------------------------
# Rows for the report
# ------------------------------------------------------------------------------

file mkdir [file dirname $rows]
set file [open $rows w]
puts $file "# $mode $corner: parasitics $parasitics"
foreach row $table {
  puts $file $row
}
foreach line $lines {
  if { [string match FAIL* $line] && ![string match "*sinks (*SRAM), insertion*" $line] } {
    puts $file "# $line"
  }
}
close $file

if { $failures } {
  error "clock_report: $failures items failed in $mode at $corner"
}
