# Falcon-SISO detailed routing

source flow/common.tcl
read_corner_libraries
read_db $build_dir/6_groute.odb
set block [ord::get_db_block]

# Route on Metal2 to Metal5
# Metal1 is reached only for pin access, because it carries the rails.
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -droute_end_iter $route_end_iteration -output_drc $build_dir/route_drc.rpt -verbose 1

# Repair antennas that the final wires break, and route the repair
# Each round reroutes only the nets that the new diodes touch.
set antenna_rounds 2
for {set round 1} {$round <= $antenna_rounds} {incr round} {
    set violations [check_antennas -report_file $build_dir/route_antenna_$round.rpt]
    puts "Antennas: $violations nets break the rule after routing round $round"
    if {$violations == 0} {
        break
    }
    repair_antennas $antenna_cell -iterations 3 -ratio_margin 10
    connect_supplies $block
    detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
        -droute_end_iter $route_end_iteration -output_drc $build_dir/route_drc.rpt -verbose 1
}
write_db $build_dir/6_route.odb
