# ------------------------------------------------------------------------------
# images.tcl : placement and congestion pictures
# ------------------------------------------------------------------------------

source flow/scripts/settings.tcl
read_db $build_dir/5_place.odb
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::fit
save_image -width 1600 [file normalize $report_dir/placement.png]

gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
save_image -width 1600 [file normalize $report_dir/congestion.png]
