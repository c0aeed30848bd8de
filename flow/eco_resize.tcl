# Falcon-SISO last setup misses on the routed database

source flow/common.tcl
read_corner_libraries
read_db $build_dir/6_eco2.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach corner {slow fast} {
    read_corner_spef $build_dir/6_eco2.spef $corner
}
report_timing_summary $build_dir/eco3_timing_before.txt

# Find the registers that launch the paths still short of the margin
# In run 29 the second pass left one det_clk path at -0.03 ns. Its launching
# register, an x1 scan flop, took 1.43 ns to drive 257 fF of wire. A third
# pass of the repair stage trims the macro clock pins again and moved the
# misses elsewhere, so this stage only swaps each such register for the x2
# flop of the same function, legalises around it and routes its nets again.
set resize_margin 0.05
set stronger {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2}
set resized {}
foreach path_end [find_timing_paths -corner slow -path_delay max -group_path_count 100 -endpoint_path_count 1 \
        -slack_max $resize_margin -path_group [lmap clock [all_clocks] {get_name $clock}]] {
    set start [get_property $path_end startpoint]
    if {[$start is_top_level_port]} {
        continue
    }
    set inst [sta::sta_to_db_inst [$start instance]]
    set master [[$inst getMaster] getName]
    if {![dict exists $stronger $master] || $inst in $resized} {
        continue
    }
    puts [format "ECO: %s launches a path at %.3f ns, %s to %s" [$inst getName] \
        [expr {[$path_end slack] * 1e9}] $master [dict get $stronger $master]]
    lappend resized $inst
}
if {[llength $resized] == 0} {
    puts "ECO: no register to resize"
}

# Swap the masters and legalise around them
remove_fillers
global_route -start_incremental
set places [dict create]
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}
foreach inst $resized {
    $inst swapMaster [[ord::get_db] findMaster [dict get $stronger [[$inst getMaster] getName]]]
}
report_timing_summary $build_dir/eco3_timing_swapped.txt
legalise $block

# Take the wires off every net of a resized or moved cell
set touched [dict create]
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set changed [expr {$inst in $resized}]
    if {[dict exists $places $name] && [dict get $places $name] ne [list [$inst getLocation] [$inst getOrient]]} {
        set changed 1
        incr moved
    }
    if {!$changed} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO: [llength $resized] registers resized, $moved cells moved, [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $build_dir/eco3_congestion.rpt

# Fill the rows again and route the nets
filler_placement $fill_cells
connect_supplies $block
check_placement -verbose
detailed_route -droute_end_iter 10 -output_drc $build_dir/eco3_drc.rpt -verbose 1
set file [open $build_dir/eco3_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
puts "ECO: $violations routing violations after detailed routing"
if {$violations > 0} {
    error "ECO: routing leaves $violations violations"
}

# Repair antennas with diodes, once
set antenna_nets [check_antennas -report_file $build_dir/eco3_antenna_before.rpt]
puts "ECO: $antenna_nets nets break antenna rules after routing"
if {$antenna_nets > 0} {
    remove_fillers
    repair_antennas -ratio_margin 10
    filler_placement $fill_cells
    connect_supplies $block
    check_placement -verbose
    detailed_route -droute_end_iter 10 -output_drc $build_dir/eco3_antenna_drc.rpt -verbose 1
    set file [open $build_dir/eco3_antenna_drc.rpt]
    set violations [regexp -all -line {^violation type:} [read $file]]
    close $file
    set antenna_nets [check_antennas -report_file $build_dir/eco3_antenna.rpt]
    puts "ECO: $violations routing violations and $antenna_nets antenna nets after the diodes"
    if {$violations > 0 || $antenna_nets > 0} {
        error "ECO: antenna repair leaves $violations routing violations and $antenna_nets antenna nets"
    }
}
write_db $build_dir/6_eco3.odb
