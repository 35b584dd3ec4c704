source [file join [file dirname [info script]] slice_setup.tcl]
set ::clock_tree_built 1
load_slice 5_2_route.odb slow

# EXTRACTION
# Extraction drops the router's patches from the database in memory, so it runs in a session of its
# own and the ECO reads the routed database untouched. ASAP7 has one set of extraction rules, so every
# corner reads these parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $slice_work/5_2_route.spef
