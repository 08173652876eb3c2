# ------------------------------------------------------------------------------
# sram_pin_tracks.tcl : SRAM pins onto the M4 routing tracks
# ------------------------------------------------------------------------------

# The fakeram pins are 24 nm squares on M4 at a 144 nm pitch, and the SRAMs'
# own M4 supply stripes start 24 nm behind the pin edge. Placed on the row
# grid, a bank's pins sit off the M4 tracks (by 6 nm for the vertical banks
# and 36 nm for the line bank), so each pin needs an off-track jog right at
# the edge. In runs r6 and r7 the detailed router could not make it on 11 nets
# of the fifth vertical bank (DRT-0255), and in run r8, with that bank moved,
# on 11 nets of the line bank. Each SRAM is therefore moved by less than half
# a track pitch (at most 24 nm) in y so that its M4 pins lie on tracks. The
# tap halo keeps every row 2 um away from a macro, so no cell is disturbed,
# and a supply via on a 96 nm stripe still lands on it.

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set m4    [$tech findLayer M4]
set grid  [$block findTrackGrid $m4]
if { $grid eq "NULL" } {
  error "sram_pin_tracks: no M4 track grid"
}
lassign [$grid getGridPatternY 0] track_origin track_count track_step
if { $track_step <= 0 } {
  error "sram_pin_tracks: M4 track pattern has no step"
}

set moved 0
foreach inst [$block getInsts] {
  if { [lsearch -exact $sram_masters [[$inst getMaster] getName]] < 0 } {
    continue
  }
  # The first M4 signal pin sets the offset; every other one must share it.
  set offsets {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    set on_m4 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if { [$box getTechLayer] eq $m4 } {
          set on_m4 1
        }
      }
    }
    if { !$on_m4 } {
      continue
    }
    set bbox [$iterm getBBox]
    set centre [expr { ([$bbox yMin] + [$bbox yMax]) / 2 }]
    set offset [expr { ($centre - $track_origin) % $track_step }]
    lappend offsets $offset
  }
  set offsets [lsort -unique -integer $offsets]
  if { [llength $offsets] != 1 } {
    error "sram_pin_tracks: [$inst getName] has pins at several track offsets: $offsets"
  }
  set offset [lindex $offsets 0]
  if { $offset == 0 } {
    continue
  }
  if { $offset <= $track_step / 2 } {
    set shift [expr { -$offset }]
  } else {
    set shift [expr { $track_step - $offset }]
  }
  lassign [$inst getLocation] x y
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr { $y + $shift }]
  $inst setPlacementStatus $status
  incr moved
  utl::report "[$inst getName] moved by $shift nm in y, its M4 pins onto tracks"
}
utl::report "SRAMs moved onto the M4 tracks: $moved"
