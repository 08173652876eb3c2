# ------------------------------------------------------------------------------
# floorplan.tcl : L outline, macros, pins and taps
# ------------------------------------------------------------------------------

source flow/scripts/settings.tcl
read_physical_views
read_verilog $build_dir/1_synth.v
link_design $top_module
read_sdc $flow_sdc

source flow/scripts/clock_gate_cleanup.tcl
source flow/scripts/scan_swap.tcl

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The bounding box is 1.4 times as wide as tall, and the SDI receiver's notch
# takes 35% of its width and 40% of its height at the northeast corner. The L
# is sized for 53% utilization of its core, counting cells, taps and macros.
set aspect        1.4
set notch_x_share 0.35
set notch_y_share 0.40
set utilization   0.53
set core_margin   2.16

set cell_area  0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / 1.0e6 }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

# Taps: one per 25 um of row plus an endcap at each end, 0.108 x 0.27 um each.
set l_share [expr { 1.0 - $notch_x_share * $notch_y_share }]
set l_area  [expr { ($cell_area + $macro_area) / $utilization }]
for {set pass 0} {$pass < 3} {incr pass} {
  set width     [expr { sqrt($l_area / $l_share * $aspect) }]
  set rows      [expr { $width / $aspect / 0.27 }]
  set tap_area  [expr { $rows * (2 + $width / 25.0) * 0.108 * 0.27 }]
  set l_area    [expr { ($cell_area + $macro_area + $tap_area) / $utilization }]
}

set core_width    [expr { round(sqrt($l_area / $l_share * $aspect) / 0.054) * 0.054 }]
set core_height   [expr { round($core_width / $aspect / 0.27) * 0.27 }]
set notch_width   [expr { round($core_width * $notch_x_share / 0.054) * 0.054 }]
set notch_height  [expr { round($core_height * $notch_y_share / 0.27) * 0.27 }]

# The macro arrangement needs a minimum height and width; a design below that
# is reported and placed in the larger outline.
set min_height [expr { 84.0 + 30.0 + 84.0 + 14.0 }]
if { $core_height < $min_height } {
  utl::warn FLW 1 "L sized at [format %.1f $core_height] um high, below the [format %.1f $min_height] um that the macros need"
  set core_height  [expr { ceil($min_height / 0.27) * 0.27 }]
  set core_width   [expr { round($core_height * $aspect / 0.054) * 0.054 }]
  set notch_width  [expr { round($core_width * $notch_x_share / 0.054) * 0.054 }]
  set notch_height [expr { round($core_height * $notch_y_share / 0.27) * 0.27 }]
}

set die_width  [expr { $core_width + 2 * $core_margin }]
set die_height [expr { $core_height + 2 * $core_margin }]
set core_x0    $core_margin
set core_y0    $core_margin

proc l_outline {x0 y0 width height notch_width notch_height} {
  set x1 [expr { $x0 + $width }]
  set y1 [expr { $y0 + $height }]
  set xn [expr { $x1 - $notch_width }]
  set yn [expr { $y1 - $notch_height }]
  return [list $x0 $y0 $x1 $y0 $x1 $yn $xn $yn $xn $y1 $x0 $y1]
}

initialize_floorplan \
  -die_area  [l_outline 0 0 $die_width $die_height $notch_width $notch_height] \
  -core_area [l_outline $core_x0 $core_y0 $core_width $core_height $notch_width $notch_height] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# The checks read the notch from the database.
set block [ord::get_db_block]
odb::dbDoubleProperty_create $block udc_notch_width $notch_width
odb::dbDoubleProperty_create $block udc_notch_height $notch_height

utl::report [format "Outline: core %.3f x %.3f um, notch %.3f x %.3f um, L core %.0f um2" \
  $core_width $core_height $notch_width $notch_height \
  [expr { $core_width * $core_height - $notch_width * $notch_height }]]
utl::report [format "Area: cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

# ------------------------------------------------------------------------------
# Tie cells
# ------------------------------------------------------------------------------

# Synthesis leaves one TIEHI and one TIELO for the whole design, and their
# nets would span the die. Each constant pin gets a tie cell of its own.
set tie_masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match TIE* $master] && $master ni $tie_masters } {
    lappend tie_masters $master
  }
}

set tie_separation 1.0
foreach master $tie_masters {
  set output [expr { [string match TIEHI* $master] ? "H" : "L" }]
  repair_tie_fanout -separation $tie_separation [get_lib_pins */$master/$output]
}

# ------------------------------------------------------------------------------
# Macros, pins and taps
# ------------------------------------------------------------------------------

source flow/scripts/macros.tcl
source flow/scripts/pins.tcl

# No cells in the 2 um beside a macro, so rows do not end against its edge.
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 \
  -halo_width_y 2

save_stage 2_floorplan
