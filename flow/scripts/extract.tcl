# ------------------------------------------------------------------------------
# extract.tcl : routed parasitics of the routed database
# ------------------------------------------------------------------------------

# extract_parasitics drops the detailed router's patches from the database in
# memory, so extraction runs in a session of its own that saves nothing.
source flow/scripts/settings.tcl
read_db $build_dir/8_route.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/8_route.spef
