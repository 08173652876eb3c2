# ------------------------------------------------------------------------------
# final.tcl : final database, netlist, DEF, parasitics and reports
# ------------------------------------------------------------------------------

set udc_corners {SS FF}
source flow/scripts/settings.tcl
read_db $build_dir/9_3_eco_trim.odb
set ::clock_tree_built 1
set ::udc_routed 1
read_sdc $flow_sdc
set_parasitics

set final_dir $build_dir/final
file mkdir $final_dir

# Fillers close the rows once the wires are in. They carry only the supply
# rails, so they need no routing.
# The rows hold RVT, LVT and SLVT cells, whose implant layers differ, so the
# placer needs fillers of each flavour (DPL-0050 otherwise).
set fillers {}
foreach flavour {R L SL} {
  foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${master}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers

# global_connect skips a dont_touch cell (ODB-0383), and the port buffers are
# held from the resize stage on: run r11's final database left the supply
# pins of all 650 of them on no net. The held cells are released for it.
set held_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst isDoNotTouch] } {
    lappend held_cells $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $held_cells {
  $inst setDoNotTouch 1
}
check_placement

# The database and DEF are written before extraction, which drops the
# router's patches. The database takes its own name only once the SPEF and
# reports are out, so a stage cut short leaves no udc.odb and runs again.
file delete -force $final_dir/udc.odb
write_db $final_dir/udc.odb.part
write_def $final_dir/udc.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $final_dir/udc.v
write_verilog -include_pwr_gnd -remove_cells {FILLER*} $final_dir/udc_pg.v

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The kit has one set of extraction rules, so one SPEF serves every corner.
# It is read for each corner, since a single read leaves the fast corner
# unannotated.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/udc.spef
foreach corner $udc_corners {
  read_spef -corner $corner $final_dir/udc.spef
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

file rename -force $final_dir/udc.odb.part $final_dir/udc.odb
