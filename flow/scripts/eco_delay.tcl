# ------------------------------------------------------------------------------
# eco_delay.tcl : delay cells on the hold endpoints that the first trim leaves
# ------------------------------------------------------------------------------

# The first trim (eco_trim.sh from 8_route to 9_1_eco_swap) swaps flavours
# until no swap helps, judged in every mode at SS, TT and FF. A flavour swap
# cannot add delay where a failing hold path holds no faster cell, or where
# the cells on it keep too little setup slack, so the endpoints still below
# the trim's hold target in its last lists, and SRAM inputs below a larger
# one, get delay cells in front of them here. This session takes every
# decision from those lists, since it cannot time the three modes one corner
# at a time as sign-off does; it only places the cells and routes them
# globally.

set udc_corners {SS FF}
source flow/scripts/settings.tcl

# ------------------------------------------------------------------------------
# The first trim's last lists
# ------------------------------------------------------------------------------

# The lists are read before the database, so that a bad set stops the stage
# at once (make eco-trim-bad shows it).
set lists [glob -nocomplain $build_dir/9_1_eco_swap.trim/last.*.tsv]
if { [llength $lists] != 9 } {
  error "eco delay: [llength $lists] lists of the first trim, one for each of 3 modes at 3 corners expected"
}

# Worst hold slack of each endpoint below the target, and the worst setup
# and hold slack of every register data pin, over all modes and corners
# (seconds).
set hold_worst  [dict create]
set setup_worst [dict create]
set pin_hold    [dict create]
foreach file $lists {
  set in [open $file]
  set pins 0
  while { [gets $in line] >= 0 } {
    set fields [split $line "\t"]
    switch -- [lindex $fields 0] {
      hold {
        lassign $fields - endpoint slack
        if { ![dict exists $hold_worst $endpoint] || $slack < [dict get $hold_worst $endpoint] } {
          dict set hold_worst $endpoint $slack
        }
      }
      pin {
        lassign $fields - name setup hold
        incr pins
        if { $hold eq "" } {
          error "eco delay: $file has a pin line without hold slack: $line"
        }
        if { $hold ne "INF" && (![dict exists $pin_hold $name] || $hold < [dict get $pin_hold $name]) } {
          dict set pin_hold $name $hold
        }
        # INF (unconstrained) stands until a list gives a figure.
        if { ![dict exists $setup_worst $name] } {
          dict set setup_worst $name $setup
        } elseif { $setup ne "INF" && ([dict get $setup_worst $name] eq "INF" || $setup < [dict get $setup_worst $name]) } {
          dict set setup_worst $name $setup
        }
      }
      worst - setup - cell {
      }
      default {
        error "eco delay: $file has an unknown line: $line"
      }
    }
  }
  close $in
  if { $pins == 0 } {
    error "eco delay: $file lists no register data pin"
  }
}

read_db $build_dir/9_1_eco_swap.odb
set ::clock_tree_built 1
set ::udc_routed 1
read_sdc $flow_sdc
set_parasitics
apply_dont_use

set block [ord::get_db_block]
source flow/scripts/eco_changes.tcl


# ------------------------------------------------------------------------------
# Delay cells
# ------------------------------------------------------------------------------

# The smallest RVT buffer is the slowest cell the flow allows (the kit's HB
# hold buffers are barred with the other fractional drives). The kit's views
# give it 12.8 to 15.6 ps at FF and 24.4 to 32.3 ps at SS for input slews of
# 5 to 10 ps and loads of 1.44 to 2.88 fF (a flop pin and a short wire), so
# each cell is counted as at least delay_cell_ff at FF and at most
# delay_cell_ss at SS. An endpoint gets as many cells as bring its worst hold
# slack to the trim's target at FF, where its setup slack keeps
# delay_setup_margin after the same cells at SS; otherwise as many as fit,
# and it is reported. What the estimate misses, the trim after the route
# takes up.
set delay_master       [lindex $delay_masters 0]
set delay_cell_ff      10e-12
set delay_cell_ss      35e-12
set delay_hold_target  2e-12
set delay_setup_margin 30e-12
set delay_chain_max    4

# The route after this stage drops every wire and routes the block again,
# so the hold slack of each endpoint moves. At an SRAM input the trim after
# the route can seldom take a loss up, since the hold buffers in front of it
# are RVT already, the slowest flavour, and only the launching flop is left.
# In run r21 such pins lost up to 8.0 ps (wd_in[87] of u_vbank0 went from
# +5.0 to -3.0 ps at FF, as its flop's output net fell from 8.2 to 5.4 fF),
# and two of them missed sign-off's hold. SRAM inputs therefore get delay
# cells up to a target that is larger by that loss.
set delay_macro_target [expr { $delay_hold_target + 8e-12 }]

set cells       [record_cells $block]
set connections [record_connections $block]

# SRAM inputs below their own target join the endpoints.
set macro_pins [dict create]
dict for {name hold} $pin_hold {
  set pin [sta::find_pin $name]
  if { $pin eq "NULL" || $pin eq "" || [catch { sta::sta_to_db_pin $pin } iterm] || $iterm eq "NULL" } {
    continue
  }
  if { ![[[$iterm getInst] getMaster] isBlock] } {
    continue
  }
  dict set macro_pins $name 1
  if { $hold < $delay_macro_target && (![dict exists $hold_worst $name] || $hold < [dict get $hold_worst $name]) } {
    dict set hold_worst $name $hold
  }
}

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
global_route -start_incremental

set endpoints {}
set inserted 0
set short {}
set skipped {}
dict for {endpoint slack} $hold_worst {
  # Names hold brackets, so the pin is found by its exact name.
  set pin [sta::find_pin $endpoint]
  if { $pin eq "NULL" || $pin eq "" } {
    error "eco delay: hold endpoint $endpoint is not in the design"
  }
  if { [catch { sta::sta_to_db_pin $pin } iterm] || $iterm eq "NULL" } {
    # An output port: a delay cell may not drive a port.
    lappend skipped [list $endpoint $slack "an output port"]
    continue
  }
  if { ![dict exists $setup_worst $endpoint] } {
    lappend skipped [list $endpoint $slack "no setup slack listed at this pin"]
    continue
  }
  set target [expr { [dict exists $macro_pins $endpoint] ? $delay_macro_target : $delay_hold_target }]
  set wanted [expr { min($delay_chain_max, int(ceil(($target - $slack) / $delay_cell_ff))) }]
  set setup [dict get $setup_worst $endpoint]
  set fits [expr { $setup eq "INF" ? $wanted : max(0, min($wanted, int(floor(($setup - $delay_setup_margin) / $delay_cell_ss)))) }]
  if { $fits < $wanted } {
    lappend short [list $endpoint $slack $setup $wanted $fits]
  }
  if { $fits == 0 } {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  for { set i 0 } { $i < $fits } { incr i } {
    insert_buffer \
      -buffer_cell $delay_master \
      -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $delay_cell_prefix \
      -net_name ${delay_cell_prefix}net
    incr inserted
  }
  lappend endpoints [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  utl::report [format "Delay cells: %d on %s (hold %.1f ps, setup %s)" $fits $endpoint [expr { $slack * 1e12 }] \
    [expr { $setup eq "INF" ? "unconstrained" : [format "%.1f ps" [expr { $setup * 1e12 }]] }]]
}
foreach entry $short {
  lassign $entry endpoint slack setup wanted fits
  utl::report [format "Delay cells short: %s (hold %.1f ps, setup %.1f ps) takes %d of the %d cells it needs" \
    $endpoint [expr { $slack * 1e12 }] [expr { $setup * 1e12 }] $fits $wanted]
}
foreach entry $skipped {
  lassign $entry endpoint slack reason
  utl::report [format "Delay cells skipped: %s (hold %.1f ps): %s" $endpoint [expr { $slack * 1e12 }] $reason]
}

# ------------------------------------------------------------------------------
# Placement of the new cells
# ------------------------------------------------------------------------------

# Every other cell is locked, so that the legalizer moves only the new cells
# and every routed wire stays valid.
set locked {}
foreach inst [$block getInsts] {
  if { [dict exists $cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

set added [check_delay_cells $block $cells $connections $endpoints]
check_flavour_swaps $block $cells $added
if { [llength $added] != $inserted } {
  error "eco delay: [llength $added] new cells, $inserted inserted"
}

# ------------------------------------------------------------------------------
# Incremental global routing
# ------------------------------------------------------------------------------

# The nets on each new cell are routed again from scratch.
foreach name $added {
  foreach iterm [signal_iterms [$block findInst $name]] {
    set net [$iterm getNet]
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental

# The detailed router runs in a session of its own (eco_route.tcl), which
# takes its guides from the database, so every net left without a wire
# must have them.
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
    continue
  }
  if { [llength [$net getGuides]] == 0 } {
    error "eco: net [$net getName] has neither a wire nor a route guide"
  }
}
utl::report "ECO placement: [llength $added] delay cells on [llength $endpoints] hold endpoints ([dict size $hold_worst] below the target, [llength $short] short of cells, [llength $skipped] skipped), [unrouted_nets $block] signal nets to route"

save_stage 9_2_eco_placed
