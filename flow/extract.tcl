# Falcon-SISO extraction and routed timing

source flow/common.tcl
read_corner_libraries
read_db $build_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Extract with the kit's nominal rules and report timing at both corners,
# each with sign-off's capacitance scale
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/6_final.spef
foreach corner {slow fast} {
    read_corner_spef $build_dir/6_final.spef $corner
}
report_timing_summary $build_dir/final_timing.txt

