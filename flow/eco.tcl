# Falcon-SISO ECO on the routed database

source flow/common.tcl

# Extract a routed database in a session of its own
# Extraction orders every wire into one path with junctions and drops the
# router's patches. The detailed router then reads a turn into an extended
# end point as one diagonal segment and stops (DRT-1010), so the repair
# session keeps the wires as the router wrote them and reads this SPEF.
if {[info exists ::env(ECO_EXTRACT)]} {
    read_db $build_dir/$::env(ECO_EXTRACT).odb
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $build_dir/$::env(ECO_EXTRACT).spef
    exit
}

proc extract_in_child {name} {
    set ::env(ECO_EXTRACT) $name
    exec [info nameofexecutable] -exit -no_init -no_splash [info script] >@ stdout 2>@ stderr
    unset ::env(ECO_EXTRACT)
}

proc read_extraction {name} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::build_dir/$name.spef
    }
}

# Count the wires that the detailed router would misread
# Within one path, a turn into a point with an extension ends no segment in
# the router's reader, which joins the corner's two ends into a diagonal.
proc count_misread_wires {block} {
    set decoder [odb::dbWireDecoder]
    set count 0
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {[$net isSpecial] || $wire eq "NULL"} {
            continue
        }
        $decoder begin $wire
        set points {}
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode <= $odb::dbWireDecoder_VWIRE} {
                set points {}
            } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
                set points [lrange $points end end]
            } elseif {$opcode == $odb::dbWireDecoder_POINT} {
                lappend points [$decoder getPoint]
            } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
                set point [lrange [$decoder getPoint_ext] 0 1]
                if {[llength $points] >= 2} {
                    lassign [lindex $points end-1] x0 y0
                    lassign [lindex $points end] x1 y1
                    lassign $point x2
                    if {($x0 == $x1) != ($x1 == $x2)} {
                        incr count
                        break
                    }
                }
                lappend points $point
            }
        }
    }
    return $count
}

# Note each cell's master, place and nets, to find what repair changes
proc cell_states {block} {
    set states [dict create]
    foreach inst [$block getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend nets [[$iterm getMTerm] getName] [$net getName]
            }
        }
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
    }
    return $states
}

# Count the violations in a detailed router's report
proc route_violations {report} {
    set file [open $report]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $count
}

# Extract the routed wires
set start [clock seconds]
extract_in_child 6_route
puts "ECO: extraction took [expr {[clock seconds] - $start}] s"

read_corner_libraries
read_db $build_dir/6_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_wire_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Time the extracted wires, and a net that repair changes on its pins' places
# A changed net is estimated as placement estimates it, short of the detours
# that the router may take again; the extraction of the final database shows them.
remove_fillers
estimate_parasitics -placement
read_extraction 6_route
report_timing_summary $build_dir/eco_timing_before.txt

# Repair slew, capacitance and fanout, setup by sizing and pin swaps, then hold
# Capacitance keeps a tenth of its limit for the changed nets' new routes,
# and slew three tenths, 1.75 ns at the slow corner, which buffers the
# single-drive gates on long nets (run 16: 2.2 ns on a crossing net, 1.7 ns
# of setup). Setup repair with buffering did not end its first pass in six
# minutes on this database.
set before [cell_states $block]
global_route -start_incremental
set_dont_use $dont_use_cells
repair_design -slew_margin 30 -cap_margin 10
repair_timing -setup -setup_margin 0.0 -sequence "sizeup,swap" -repair_tns 100 -max_iterations 600
unset_dont_use $dont_use_cells
set_dont_use $dont_use_after_hold
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2

# Legalise new and resized cells around the others
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]} {
        lassign [dict get $before $name] master
        if {$master eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
}
legalise $block
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Take the wires off every net of a new, resized or moved cell, and off each
# net that a pin left or joined
set after [cell_states $block]
dict for {name state} $before {
    if {![dict exists $after $name]} {
        error "ECO: repair removed cell $name"
    }
}
set changed_cells 0
set touched [dict create]
dict for {name state} $after {
    set old {{} {} {} {}}
    if {[dict exists $before $name]} {
        set old [dict get $before $name]
    }
    if {$old eq $state} {
        continue
    }
    incr changed_cells
    set moved [expr {[lrange $old 0 2] ne [lrange $state 0 2]}]
    set old_nets [lindex $old 3]
    set new_nets [lindex $state 3]
    foreach pin [lsort -unique [concat [dict keys $old_nets] [dict keys $new_nets]]] {
        set pin_nets {}
        foreach nets [list $old_nets $new_nets] {
            if {[dict exists $nets $pin]} {
                lappend pin_nets [dict get $nets $pin]
            }
        }
        if {$moved || [llength [lsort -unique $pin_nets]] > 1} {
            foreach net $pin_nets {
                dict set touched $net 1
            }
        }
    }
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO: $changed_cells cells new, resized, moved or rewired; [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt

# Fill the rows again
filler_placement $fill_cells
connect_supplies $block
check_placement -verbose

# Route the changed nets
set misread [count_misread_wires $block]
if {$misread > 0} {
    error "ECO: $misread nets have wires that the detailed router misreads (DRT-1010)"
}
# Run 16 left one violation after four rounds, where the trial had ended
# clean after four; the router stops earlier once none is left.
set eco_route_iterations 10
if {[info exists ::env(ECO_ROUTE_ITERATIONS)]} {
    set eco_route_iterations $::env(ECO_ROUTE_ITERATIONS)
}
detailed_route -droute_end_iter $eco_route_iterations -output_drc $build_dir/eco_drc.rpt -verbose 1

# Keep the ECO only if routing is no worse than before
set routed [route_violations $build_dir/route_drc.rpt]
set repaired [route_violations $build_dir/eco_drc.rpt]
puts "ECO: $repaired routing violations, against $routed after detailed routing"
if {$repaired > $routed} {
    error "ECO: routing leaves $repaired violations, more than the $routed of the routed database"
}

# Repair the antennas of the final wires with diodes, and route again
# Diodes need free sites, so the fill comes out first. Trial on run 16's
# first routed database: 44 nets to 4, routed clean in 20 minutes.
# Run 16 left 2 of 43 nets after one round, so a second round takes those.
set antenna_nets [check_antennas -report_file $build_dir/eco_antenna_before.rpt]
puts "ECO: $antenna_nets nets break antenna rules after routing"
set antenna_round 0
while {$antenna_nets > 0 && $antenna_round < 2} {
    incr antenna_round
    remove_fillers
    repair_antennas -ratio_margin [expr {10 * $antenna_round}]
    filler_placement $fill_cells
    connect_supplies $block
    check_placement -verbose
    detailed_route -droute_end_iter $eco_route_iterations -output_drc $build_dir/eco_antenna_drc.rpt -verbose 1
    set repaired [route_violations $build_dir/eco_antenna_drc.rpt]
    puts "ECO: $repaired routing violations after antenna repair round $antenna_round"
    if {$repaired > $routed} {
        error "ECO: antenna repair leaves $repaired routing violations, more than the $routed of the routed database"
    }
    set antenna_nets [check_antennas -report_file $build_dir/eco_antenna_round$antenna_round.rpt]
    puts "ECO: $antenna_nets nets break antenna rules after round $antenna_round"
}
puts "ECO: [check_antennas -report_file $build_dir/eco_antenna.rpt] nets break antenna rules"
write_db $build_dir/6_eco.odb

# Report timing on the extracted ECO wires
extract_in_child 6_eco
read_extraction 6_eco
report_timing_summary $build_dir/eco_timing_after.txt
