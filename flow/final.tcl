# Falcon-SISO final database and views

source flow/common.tcl
read_corner_libraries
read_db $build_dir/6_eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Check supplies and antennas on the routed design
connect_supplies $block
foreach net {VDD_AON VDD_SW VSS} {
    check_power_grid -net $net
}
check_antennas -report_file $build_dir/final_antenna.rpt

# Write the database, the DEF for streaming and the netlists
# They are written before extraction, which drops the router's patches.
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
write_verilog -include_pwr_gnd $build_dir/6_final_pg.v
write_db $build_dir/6_final.odb
