# Falcon-SISO detailed routing

source flow/common.tcl
read_corner_libraries
read_db $build_dir/6_groute.odb
read_guides $build_dir/6_groute.guide
set block [ord::get_db_block]

# Route on Metal1 to Metal5
# Metal1 is reached only for pin access, because it carries the rails.
detailed_route -bottom_routing_layer Metal1 -top_routing_layer $max_routing_layer \
    -droute_end_iter $route_end_iteration -output_drc $build_dir/route_drc.rpt -verbose 1

# Repair antennas that the final wires break
check_antennas -report_file $build_dir/route_antenna.rpt
write_db $build_dir/6_route.odb
