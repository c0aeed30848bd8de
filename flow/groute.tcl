# Falcon-SISO global routing

source flow/common.tcl
read_corner_libraries
read_db $build_dir/5_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_wire_parasitics
set_dont_use $dont_use_after_hold

# Guard the macros' pins with diodes
# The macro abstracts state no antenna area, so the router's check cannot see
# a long net into a macro input or out of a macro output. A diode beside each
# such pin and beside each gate that a macro drives protects them all.
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diodes 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set guarded [list $iterm]
        } else {
            set guarded {}
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && [$load getInst] ne $inst} {
                    lappend guarded $load
                }
            }
        }
        foreach pin $guarded {
            lassign [$pin getAvgXY] found x y
            set diode [odb::dbInst_create $block $diode_master antenna_guard_$diodes]
            $diode setLocation $x $y
            $diode setPlacementStatus PLACED
            [$diode findITerm A] connect $net
            incr diodes
        }
    }
}
puts "Antennas: $diodes diodes at macro pins"
legalise $block

# Route globally
# Metal2 and Metal3 carry most local wiring, so they keep more spare tracks
# than the upper layers. Adjustments of 0.65 and 0.5 on them left twice the
# overflow of these after two rounds, at the always-on column and across the
# middle macro row. Routing goes on past the last round with the overflow
# reported, so that detailed routing and sign-off show where it lands.
set routing_adjustments {Metal2 0.4 Metal3 0.35 Metal4 0.1 Metal5 0.1}

# Take the tree's non-default rules off the clock nets
# With congestion left, the router drops them one net at a time and starts
# its rounds again for each, which does not end at this size.
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $build_dir/groute_congestion.rpt -verbose
write_db $build_dir/6_groute_raw.odb

# Leave the antennas that the router's rules find to the routed check
# With overflow left, the incremental reroute after the first round of
# diodes had not ended after 30 minutes, so repair waits for a route without
# overflow.

# Fill the rows before detailed routing
# Decap cells are left out, because they break Metal1 spacing beside some cells.
filler_placement $fill_cells
connect_supplies $block
check_placement -verbose

# Report timing on the global routes
estimate_parasitics -global_routing
report_timing_summary $build_dir/groute_timing.txt

write_guides $build_dir/6_groute.guide
write_db $build_dir/6_groute.odb
