# ------------------------------------------------------------------------------
# macros.tcl : SRAM placement along the data flow
# ------------------------------------------------------------------------------

# Positions are in um from the lower-left corner of the core. R0 puts the pin
# edge west and MY puts it east.

set block [ord::get_db_block]

proc find_macros {pattern master} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]] } {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

set line_bank    [find_macros *line_bank* fakeram7_256x256]
set line_banks   [find_macros *vbank*     fakeram7_256x256]
set motion_lines [find_macros *motion*    fakeram7_256x32]
set coef_banks   [find_macros *coef*      fakeram7_64x256]
set ring_buffers [find_macros *ring*      fakeram7_128x64]

foreach {group count} {line_bank 1 line_banks 5 motion_lines 2 coef_banks 2 ring_buffers 3} {
  if { [llength [set $group]] != $count } {
    error "macros: $group has [llength [set $group]] instances, expected $count"
  }
}

# ------------------------------------------------------------------------------
# Sizes and spacing
# ------------------------------------------------------------------------------

set bank_width    33.25
set bank_height   84.0
set motion_width  8.36
set motion_height 42.0
set coef_height   46.8
set ring_width    16.72
set ring_height   21.6

set west_strip    30.0
set pair_channel  20.0
set pair_gap      30.0
set tap_channel   30.594
set edge_keepout  14.0

set site_width 0.054
set row_height 0.27

proc snap {value step} {
  return [expr { floor($value / $step + 1e-6) * $step }]
}

# Returns the snapped lower edge in core coordinates, so stacked macros can
# follow it without overlap.
set placements {}
proc put {name x y orient} {
  global placements core_x0 core_y0 site_width row_height
  set x_snapped [snap [expr { $core_x0 + $x }] $site_width]
  set y_snapped [snap [expr { $core_y0 + $y }] $row_height]
  lappend placements [list $name $x_snapped $y_snapped $orient]
  return [expr { $y_snapped - $core_y0 }]
}

# ------------------------------------------------------------------------------
# Vertical scaler banks
# ------------------------------------------------------------------------------

# Two mirrored pairs stand in the west column with their pin edges facing a
# channel that holds each bank's word register and serializer. The fifth bank
# stands east of the upper pair across the tap rotation.
set pair_top     [expr { $core_height - $bank_height }]
set pair_bottom  [expr { $pair_top - $pair_gap - $bank_height }]
set pair_east_x  [expr { $west_strip + $bank_width + $pair_channel }]
put [lindex $line_banks 0] $west_strip  $pair_top    MY
put [lindex $line_banks 1] $pair_east_x $pair_top    R0
put [lindex $line_banks 2] $west_strip  $pair_bottom MY
put [lindex $line_banks 3] $pair_east_x $pair_bottom R0

# The detailed router works in boxes of seven 0.57 um routing cells (3.99 um)
# from the die's origin. With the fifth bank's pin edge 0.98 um inside such a
# box (x = 148.608 um), runs r6 and r7 and a repeat on r7's global route
# stopped with DRT-0255 on 11 nets along that edge, each entering its box on
# M4 one routing cell before the pin; vbank1, with the same SRAM and its pin
# edge 1.58 um inside a box, routed. The channel is therefore 0.594 um (11
# sites) wider than the 30 um planned, which puts this column's pin edges
# 1.57 um inside a box. Run r8 then stopped at the line bank's edge instead,
# so the offset is not the whole cause: sram_pin_tracks.tcl also moves each
# SRAM onto the M4 tracks before global routing.
set centre_x [expr { $pair_east_x + $bank_width + $tap_channel }]
put [lindex $line_banks 4] $centre_x $pair_top R0

# ------------------------------------------------------------------------------
# Coefficient banks
# ------------------------------------------------------------------------------

# Below the fifth bank, beside the horizontal scaler, stacked with their pin
# edges both facing the scaler.
set coef_gap   20.0
set coef_upper [expr { $pair_top - $coef_gap - $coef_height }]
set coef_upper [put [lindex $coef_banks 0] $centre_x $coef_upper R0]
put [lindex $coef_banks 1] $centre_x [expr { $coef_upper - $coef_height }] R0

# ------------------------------------------------------------------------------
# Deinterlacer and field streams
# ------------------------------------------------------------------------------

# The line bank and the motion lines hang from the notch's lower edge, the
# line bank flush with the east edge. The ring buffers sit in the southeast
# corner under the AXI master, each with its own channel for pins and taps.
set notch_bottom [expr { $core_height - $notch_height }]
set notch_west   [expr { $core_width - $notch_width }]
set line_x       [expr { $core_width - $bank_width }]
set motion_x     [expr { $line_x - $pair_channel - $motion_width }]
put [lindex $line_bank 0]               $line_x   [expr { $notch_bottom - $bank_height }]   R0
set motion_upper [put [lindex $motion_lines 0] $motion_x [expr { $notch_bottom - $motion_height }] R0]
put [lindex $motion_lines 1] $motion_x [expr { $motion_upper - $motion_height }] R0

set ring_pitch [expr { $ring_width + $edge_keepout + 2.0 }]
for {set index 0} {$index < 3} {incr index} {
  put [lindex $ring_buffers $index] [expr { $core_width - $ring_width - $index * $ring_pitch }] 0.0 R0
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

foreach placement $placements {
  lassign $placement name x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# Soft blockages along each pin edge keep global placement away, so room is
# left for the hold buffers that every SRAM input needs. Repair and
# legalization may still use it. A partial blockage would leave the taps
# there outside the legal rows.
set halo_width 4.0
foreach placement $placements {
  lassign $placement name x y orient
  set box [[$block findInst $name] getBBox]
  set units [$block getDbUnitsPerMicron]
  set x_min [expr { [$box xMin] / double($units) }]
  set x_max [expr { [$box xMax] / double($units) }]
  set y_min [expr { [$box yMin] / double($units) }]
  set y_max [expr { [$box yMax] / double($units) }]
  if { $orient eq "R0" } {
    set region [list [expr { $x_min - $halo_width }] $y_min $x_min $y_max]
  } else {
    set region [list $x_max $y_min [expr { $x_max + $halo_width }] $y_max]
  }
  create_blockage -region $region -soft
}
