# ------------------------------------------------------------------------------
# eco_trim.tcl : flavour swaps on a routed database, judged in every mode
# ------------------------------------------------------------------------------

# Sign-off times the three modes at SS, TT and FF, one corner a session. The
# flow SDC, which the stages up to the route repair on, is far stricter on
# hold and yet misses some test-mode paths: on run r16's routed database it
# showed hold -32.9 ps on 1,507 endpoints, and the ECO that repaired them
# (1,516 swaps, 1,351 delay cells, a new route) still left -14.4 ps in shift
# at FF and -8.5 ps in shift at TT on paths that it does not show, and gave
# back the setup that its swaps had won (+0.6 ps before the new route,
# -15.8 ps after). The ECO is therefore judged in the modes themselves: this
# trim runs on the routed database (8_route to 9_1_eco_swap), delay cells go
# in front of the hold endpoints that it leaves (eco_delay.tcl, from this
# trim's last lists), and it runs again once they are routed (9_eco to
# 9_3_eco_trim).
#
# The trim works by flavour swaps alone, which change no wire (RVT, LVT and
# SLVT views of a cell have the same size and pins), so the routed
# parasitics stay valid. One timing session per mode and corner, as sign-off
# times them, lists its failing paths, the setup and hold slack at every
# candidate cell and at every register data pin (UDC_TRIM_STEP = query). A
# session without a timer then decides and makes the swaps on the database
# (UDC_TRIM_STEP = apply):
#   - a cell on a failing hold path of any mode goes one flavour slower if
#     each of its pins keeps at least trim_setup_margin of setup slack in
#     every mode and corner;
#   - a cell on a failing setup path of any mode goes one flavour faster if
#     each of its pins keeps at least trim_hold_margin of hold slack in every
#     mode and corner.
# eco_trim.sh runs query and apply in rounds until a round finds nothing to
# swap, and the last query round gives the stage's figures.

set step $::env(UDC_TRIM_STEP)
if { $step eq "query" } {
  # settings.tcl reads no timing view with an empty corner list; the views
  # are read below.
  set udc_corners {}
  source flow/scripts/settings.tcl
}
source flow/scripts/eco_changes.tcl

set trim_setup_margin 25e-12
set trim_hold_margin  10e-12

# A hold path counts as failing below this slack (ps, the SDC's unit), so that
# the trim and the delay cells leave a little margin to the final stage and
# sign-off rather than stopping at 0.0 ps (run r18's trial trim ended func and
# capture at FF on 0.0 ps).
set trim_hold_target 2

proc faster_flavour {master} {
  if { [regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} faster] || [regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} faster] } {
    return $faster
  }
  return ""
}

proc slower_flavour {master} {
  if { [regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} slower] || [regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} slower] } {
    return $slower
  }
  return ""
}

# A cell that the trim may swap: a standard cell, not held, whose outputs
# drive no clock net.
proc trim_candidate {inst} {
  if { [$inst isDoNotTouch] || [[$inst getMaster] isBlock] } {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      continue
    }
    if { [$net getSigType] eq "CLOCK" } {
      return 0
    }
    incr outputs
  }
  return [expr { $outputs > 0 }]
}

if { $step eq "query" } {

  # ----------------------------------------------------------------------------
  # One mode at SS, TT and FF
  # ----------------------------------------------------------------------------

  # The corner's views as settings.tcl reads them, but for the flops and
  # clock gates: sign-off times an ICG whose ENA or SE is held at 1 (every
  # gate in shift mode), while the kit's view passes a rising edge only under
  # the arc's condition, so that the registers behind the gates would go
  # untimed. eco_trim.sh writes run-time copies of the sequential views
  # without that condition to UDC_TRIM_SEQ_DIR.
  set mode $::env(UDC_TRIM_MODE)
  set corner $::env(UDC_TRIM_CORNER)
  foreach flavour {LVT RVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$release.lib.gz
    }
    read_liberty $::env(UDC_TRIM_SEQ_DIR)/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
  }
  foreach master $sram_masters {
    read_liberty $lib_dir/$master.lib
  }
  # The parasitics come before the SDC, as in sign-off: the SDCs' at_mean_arrival
  # measures the clock arrivals while the SDC is read, and without them it
  # picked another reference register (run r16's database in shift at FF:
  # arrival 206 to 238 ps, against 191 to 220 ps for sign-off's).
  read_db $::env(UDC_TRIM_DB)
  set_parasitics
  read_spef $::env(UDC_TRIM_SPEF)
  set ::clock_tree_built 1
  set ::udc_routed 1
  read_sdc flow/constraints/udc_$mode.sdc

  set out [open $::env(UDC_TRIM_OUT).tmp w]
  set setup_worst [sta::worst_slack_cmd max]
  set hold_worst  [sta::worst_slack_cmd min]
  puts $out [join [list worst $mode $corner $setup_worst [sta::endpoint_violation_count max] $hold_worst [sta::endpoint_violation_count min]] "\t"]

  # Failing paths, one per endpoint at its worst corner. Path objects die once
  # the timer runs again, so each path's cells are gathered before any slack
  # is asked for.
  set paths {}
  foreach {kind delay target} [list setup max 0 hold min $trim_hold_target] {
    foreach path_end [find_timing_paths -path_delay $delay -slack_max $target -group_path_count 100000 -endpoint_path_count 1] {
      set insts {}
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if { [get_property $pin direction] ne "output" } {
          continue
        }
        if { [catch { sta::sta_to_db_pin $pin } iterm] || $iterm eq "NULL" } {
          continue
        }
        lappend insts [[$iterm getInst] getName]
      }
      lappend paths [list $kind [get_full_name [get_property $path_end endpoint]] [sta::time_ui_sta [get_property $path_end slack]] $insts]
    }
  }
  foreach path $paths {
    lassign $path kind endpoint slack insts
    puts $out [join [list $kind $endpoint $slack {*}$insts] "\t"]
  }

  # Setup and hold slack at every candidate cell, the worst over its signal
  # pins, inputs too: a flop's setup and hold checks stand at its data pins,
  # and a flavour swap changes them (on run r16's database, seven hold swaps
  # judged at the outputs alone took setup from +2.4 to -1.4 ps). An
  # unconstrained pin reads INF.
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![trim_candidate $inst] } {
      continue
    }
    set setup INF
    set hold INF
    foreach iterm [signal_iterms $inst] {
      if { [$iterm getNet] eq "NULL" } {
        continue
      }
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if { $pin eq "NULL" || $pin eq "" } {
        error "eco trim: no timing pin for [$inst getName]/[[$iterm getMTerm] getName]"
      }
      foreach {var property} {setup slack_max hold slack_min} {
        # get_property gives the SDC's units (ps); the lists hold seconds.
        set value [get_property $pin $property]
        if { $value ne "INF" } {
          set value [sta::time_ui_sta $value]
        }
        if { $value ne "INF" && ([set $var] eq "INF" || $value < [set $var]) } {
          set $var $value
        }
      }
    }
    puts $out [join [list cell [$inst getName] [[$inst getMaster] getName] $setup $hold] "\t"]
    incr cells
  }

  # Setup and hold slack at every register data pin (macros' too), for the
  # delay cells of eco_delay.tcl: a cell in front of a hold endpoint must keep
  # setup at that pin in every mode and corner, also where its hold passes.
  set data_pins 0
  foreach pin [all_registers -data_pins] {
    set values {}
    foreach property {slack_max slack_min} {
      set value [get_property $pin $property]
      if { $value ne "INF" } {
        set value [sta::time_ui_sta $value]
      }
      lappend values $value
    }
    puts $out [join [list pin [get_full_name $pin] {*}$values] "\t"]
    incr data_pins
  }
  if { $data_pins == 0 } {
    error "eco trim: no register data pin found"
  }
  close $out
  file rename -force $::env(UDC_TRIM_OUT).tmp $::env(UDC_TRIM_OUT)
  utl::report [format "Trim query %s %s: setup %.1f ps on %d endpoints, hold %.1f ps on %d endpoints, %d paths below target, %d cells, %d data pins" \
    $mode $corner [expr { $setup_worst * 1e12 }] [sta::endpoint_violation_count max] \
    [expr { $hold_worst * 1e12 }] [sta::endpoint_violation_count min] [llength $paths] $cells $data_pins]

} elseif { $step eq "apply" } {

  # ----------------------------------------------------------------------------
  # Decide from every mode's lists, swap, check
  # ----------------------------------------------------------------------------

  set setup_slack [dict create]
  set hold_slack  [dict create]
  set masters     [dict create]
  set on_hold     [dict create]
  set on_setup    [dict create]
  set modes 0
  foreach file $::env(UDC_TRIM_TSV) {
    set in [open $file]
    set seen_worst 0
    set seen_cells 0
    while { [gets $in line] >= 0 } {
      set fields [split $line "\t"]
      switch -- [lindex $fields 0] {
        worst {
          set seen_worst 1
        }
        setup - hold {
          set kind [lindex $fields 0]
          foreach name [lrange $fields 3 end] {
            dict set [expr { $kind eq "hold" ? "on_hold" : "on_setup" }] $name 1
          }
        }
        pin {
        }
        cell {
          lassign $fields - name master setup hold
          incr seen_cells
          dict set masters $name $master
          foreach {var value} [list setup_slack $setup hold_slack $hold] {
            if { $value eq "INF" } {
              continue
            }
            if { ![dict exists [set $var] $name] || $value < [dict get [set $var] $name] } {
              dict set $var $name $value
            }
          }
        }
        default {
          error "eco trim: $file has an unknown line: $line"
        }
      }
    }
    close $in
    if { !$seen_worst || $seen_cells == 0 } {
      error "eco trim: $file is incomplete"
    }
    incr modes
  }
  if { $modes != 9 } {
    error "eco trim: $modes lists, one for each of 3 modes at 3 corners expected"
  }

  set swaps [dict create]
  set refused_hold 0
  set refused_setup 0
  dict for {name -} $on_hold {
    if { ![dict exists $masters $name] } {
      continue
    }
    set slower [slower_flavour [dict get $masters $name]]
    set setup [expr { [dict exists $setup_slack $name] ? [dict get $setup_slack $name] : 1.0 }]
    if { $slower eq "" || [dict exists $on_setup $name] || $setup < $trim_setup_margin } {
      incr refused_hold
      continue
    }
    dict set swaps $name $slower
  }
  set hold_swaps [dict size $swaps]
  dict for {name -} $on_setup {
    if { ![dict exists $masters $name] || [dict exists $on_hold $name] } {
      continue
    }
    set faster [faster_flavour [dict get $masters $name]]
    set hold [expr { [dict exists $hold_slack $name] ? [dict get $hold_slack $name] : 1.0 }]
    if { $faster eq "" || $hold < $trim_hold_margin } {
      incr refused_setup
      continue
    }
    dict set swaps $name $faster
  }
  set setup_swaps [expr { [dict size $swaps] - $hold_swaps }]

  # The swaps are made on a database that no tool is attached to, and only
  # flavour swaps in place may come out of it.
  set db [odb::dbDatabase_create]
  odb::read_db $db $::env(UDC_TRIM_DB)
  set block [[$db getChip] getBlock]
  set cells [record_cells $block]
  set unrouted_before [unrouted_nets $block]
  dict for {name master} $swaps {
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      error "eco trim: $name is in the lists but not in the database"
    }
    if { [[$inst getMaster] getName] ne [dict get $masters $name] } {
      error "eco trim: $name is [[$inst getMaster] getName] in the database and [dict get $masters $name] in the lists"
    }
    $inst swapMaster [$db findMaster $master]
  }
  set swapped [check_flavour_swaps $block $cells]
  set unrouted_after [unrouted_nets $block]
  if { $unrouted_after != $unrouted_before } {
    error "eco trim: $unrouted_after signal nets without wires after the swaps, $unrouted_before before"
  }
  odb::write_db $db $::env(UDC_TRIM_OUT_DB).tmp
  file rename -force $::env(UDC_TRIM_OUT_DB).tmp $::env(UDC_TRIM_OUT_DB)
  utl::report "Trim apply: $swapped flavour swaps ($hold_swaps slower for hold, $setup_swaps faster for setup); $refused_hold hold-path cells and $refused_setup setup-path cells left for their margins or flavour"
  set log [open $::env(UDC_TRIM_OUT_DB).swaps w]
  dict for {name master} $swaps {
    puts $log "$name\t[dict get $masters $name]\t$master"
  }
  close $log

} else {
  error "eco trim: unknown step $step"
}
