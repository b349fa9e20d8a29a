source flow/scripts/merger_setup.tcl
read_db $build/5_3_route.odb

# PARASITICS
# One set of extraction rules serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_3_route.spef.new
file rename -force $build/5_3_route.spef.new $build/5_3_route.spef
