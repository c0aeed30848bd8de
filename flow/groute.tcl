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

# Find chains of repair buffers
# Setup repair strings single buffers one behind another on short nets and
# leaves them when it gives up on a path: run 16's worst path on the global
# routes ran through chains of 17 and 14 such buffers (about 3.7 ns), and
# placement, the tree and the global routes had left 221 of them.
proc buffer_chains {block} {
    set chained {}
    foreach inst [$block getInsts] {
        if {![string match rebuffer* [$inst getName]]} {
            continue
        }
        set next [lmap iterm [[[$inst findITerm X] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        set previous [lmap iterm [[[$inst findITerm A] getNet] getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
        if {([llength $next] == 1 && [string match rebuffer* [[[lindex $next 0] getInst] getName]]) ||
            ([llength $previous] == 1 && [string match rebuffer* [[[lindex $previous 0] getInst] getName]])} {
            lappend chained [$inst getName]
        }
    }
    return $chained
}

# Take the chains out and legalise
# An empty list would make remove_buffers take out every buffer.
proc remove_buffer_chains {block} {
    set chained [buffer_chains $block]
    puts "Repair: [llength $chained] chained repair buffers removed"
    if {[llength $chained] > 0} {
        remove_buffers {*}$chained
        legalise $block
    }
}

# Remove the chains that placement and the tree's repair left
# Trial on run 16's routes: -1.87 to -1.58 ns, 221 buffers.
remove_buffer_chains $block

# Route globally
# Metal2 and Metal3 carry most local wiring, so they keep more spare tracks
# than the upper layers.
set routing_adjustments {Metal2 0.4 Metal3 0.35 Metal4 0.1 Metal5 0.1}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $build_dir/groute_congestion.rpt -verbose
write_db $build_dir/6_groute_raw.odb
estimate_parasitics -global_routing
report_timing_summary $build_dir/groute_raw_timing.txt

# Repair on the global routes
# Nets that cross the middle macro row detour to its channels, 700 to 1,000 um
# of route for 170 um between pins, which placement's estimate cannot see.
# Changed nets are routed again as they change, and those that legalisation
# moves once it has run. Capacitance keeps a fifth of its limit in reserve for
# what detailed routing adds: in run 16 a capture register's net read 324 fF
# extracted against 300. Slew keeps two fifths, 1.5 ns at the slow corner:
# single-drive gates on run 16's crossing nets kept slews of 1.85 ns here and
# 2.2 ns extracted, under the limit but 1.7 ns slower than buffered.
repair_design -slew_margin 40 -cap_margin 20
global_route -start_incremental
legalise $block
global_route -end_incremental -congestion_report_file $build_dir/groute_repair_congestion.rpt
estimate_parasitics -global_routing
# Setup repair leaves buffer removal out and stops after 600 iterations.
# Removal aborted the tool on run 16's routes (UnbufferMove), and past about
# 300 iterations the worst slack stopped moving while the rest took minutes each.
repair_timing -setup -setup_margin $setup_margin -sequence "sizeup,swap,buffer" -max_buffer_percent 5 \
    -repair_tns 100 -max_iterations 600
global_route -start_incremental
legalise $block
global_route -end_incremental -congestion_report_file $build_dir/groute_repair_congestion.rpt

# Size once more
# The chains that buffering leaves here stay: with the global routes in the
# session, remove_buffers crashed the tool in the router's net removal
# (run 16, signal 11 in GlobalRouter::removeNet, 57 chained buffers).
puts "Repair: [llength [buffer_chains $block]] chained repair buffers left by buffering"
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -sequence "sizeup,swap" -repair_tns 100 -max_iterations 600
global_route -start_incremental
legalise $block
global_route -end_incremental -congestion_report_file $build_dir/groute_repair_congestion.rpt

# Repair hold on both corners
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
global_route -start_incremental
legalise $block
global_route -end_incremental -congestion_report_file $build_dir/groute_repair_congestion.rpt
count_hold_cells $block $build_dir/hold_cells_groute.txt

# Repair antennas with diodes
repair_antennas -iterations 3 -ratio_margin 10
check_antennas -report_file $build_dir/groute_antenna.rpt

# Fill the rows before detailed routing
# Decap cells are left out, because they break Metal1 spacing beside some cells.
filler_placement $fill_cells
connect_supplies $block
check_placement -verbose

# Report timing on the global routes
estimate_parasitics -global_routing
report_timing_summary $build_dir/groute_timing.txt
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 3 > $build_dir/groute_worst_path.txt

write_guides $build_dir/6_groute.guide
write_db $build_dir/6_groute.odb
