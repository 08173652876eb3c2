# ------------------------------------------------------------------------------
# eco_changes.tcl : guard that an ECO only swaps cell flavours
# ------------------------------------------------------------------------------

proc record_cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Anything but a flavour swap in place would need routing, so it is an
# error. Returns the number of swapped cells.
proc check_flavour_swaps {block cells} {
  set swaps 0
  set seen 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $cells $name] } {
      error "eco: new instance $name"
    }
    incr seen
    lassign [dict get $cells $name] master location orient
    if { [$inst getLocation] ne $location || [$inst getOrient] ne $orient } {
      error "eco: $name moved"
    }
    set new_master [[$inst getMaster] getName]
    if { $new_master eq $master } {
      continue
    }
    regsub {_(SL|L|R)$} $master {} old_base
    regsub {_(SL|L|R)$} $new_master {} new_base
    if { $old_base ne $new_base || $old_base eq $master } {
      error "eco: $name changed from $master to $new_master"
    }
    incr swaps
  }
  if { $seen != [dict size $cells] } {
    error "eco: [expr { [dict size $cells] - $seen }] instances removed"
  }
  return $swaps
}

# Signal nets with more than one pin and no wire
proc unrouted_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
      continue
    }
    if { [$net getWire] eq "NULL" } {
      incr count
    }
  }
  return $count
}
