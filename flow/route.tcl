# Falcon-SISO detailed routing

source flow/common.tcl
read_corner_libraries
read_db $build_dir/6_groute.odb
set block [ord::get_db_block]

# Stop after the rounds that ROUTE_ITERATIONS gives, since the ECO stage routes again
if {[info exists ::env(ROUTE_ITERATIONS)]} {
    set route_end_iteration $::env(ROUTE_ITERATIONS)
}

# Route on Metal2 to Metal5
# Metal1 is reached only for pin access, because it carries the rails.
set_routing_layers -signal $min_routing_layer-$max_routing_layer
detailed_route -droute_end_iter $route_end_iteration -output_drc $build_dir/route_drc.rpt -verbose 1

# Report the antennas that the final wires break
# The ECO stage repairs them with diodes and routes again.
check_antennas -report_file $build_dir/route_antenna.rpt
write_db $build_dir/6_route.odb
