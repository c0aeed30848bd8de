# Falcon-SISO ECO stage on the routed database
#
# Reads the routed database, extracts its wires and reports timing on them
# at both corners. Changes to the routed database (sizing, hold buffers and
# incremental routing of the changed nets) come here; until they route
# cleanly the stage passes the database on unchanged, and its report gives
# the extracted figures that sign-off starts from.

source flow/common.tcl
read_corner_libraries
read_db $build_dir/6_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/6_route.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/6_route.spef
}
report_timing_summary $build_dir/eco_timing_before.txt
write_db $build_dir/6_eco.odb
