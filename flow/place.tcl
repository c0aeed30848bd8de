# Falcon-SISO placement

source flow/common.tcl
source flow/scan.tcl
read_libraries
read_db $build_dir/3_pdn.odb
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
set_wire_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells

# Hold each macro's read capture registers at its pin edge
# The placer pulls them toward their readers, but the macro's slow read leaves
# only the time for a short wire between DOUT and the register. They are held
# through global placement and released for legalisation.
set ::capture_registers {}
proc place_capture_registers {block} {
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
            continue
        }
        set macro_box [$inst getBBox]
        set centre_y [expr {([$macro_box yMin] + [$macro_box yMax]) / 2}]
        foreach iterm [$inst getITerms] {
            if {![string match {[AB]_DOUT*} [[$iterm getMTerm] getName]]} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            lassign [$iterm getAvgXY] found pin_x pin_y
            set offset [expr {$pin_y < $centre_y ? -12000 : 12000}]
            foreach load [$net getITerms] {
                set flop [$load getInst]
                if {$flop eq $inst || ![string match *dout_q* [$flop getName]]} {
                    continue
                }
                $flop setLocation $pin_x [expr {$pin_y + $offset}]
                $flop setPlacementStatus FIRM
                lappend ::capture_registers $flop
                incr moved
            }
        }
    }
    puts "Placement: moved $moved capture registers to their macros"
}

place_capture_registers $block

# Give the nets with loads across the die a tree of buffers
# Their loads are macro pins, whose places are fixed, and the tree comes
# before global placement, whose timing-driven passes keep their repairs.
# The tree stays untouched through those passes, which otherwise take its
# buffers out and chain the loads again (run 16: 45 single buffers in a row,
# 8.5 ns short on the global routes).
foreach net $fanout_tree_nets {
    build_fanout_tree $block $net $fanout_tree_buffer
}
set_dont_touch [get_cells $fanout_tree_cells]
set_dont_touch [get_nets $fanout_tree_wires]

# Pad the always-on cells
# The bus registers and crossings gather at the west ports, and packed at the
# placer's density their wiring overflows the column.
set_placement_padding -instances [get_cells $always_on_scope.*] -left $aon_padding -right $aon_padding

# Give the global placer the column alone as the always-on fence
# The placer spreads a region's cells over the region's bounding box, which for
# the column and both strips is the whole core. Legalisation then packed run
# 13's always-on cells into the column at 80 to 130% of its area between
# y = 450 and 800 um, where the global route overflowed. Cells on a north or
# south port's net stay free here and are fenced into their strip afterwards.
proc fence_column_only {block} {
    set fence [$block findGroup AON]
    set region [$block findRegion AON]
    set core_height [[$block getCoreArea] dy]
    set ::strip_boxes {}
    foreach box [$region getBoundaries] {
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$box getDY] > $core_height / 2} {
            set column $corners
        } else {
            lappend ::strip_boxes $corners
        }
    }
    set members [$fence getInsts]
    foreach inst $members {
        $fence removeInst $inst
    }
    odb::dbGroup_destroy $fence
    odb::dbRegion_destroy $region
    set region [odb::dbRegion_create $block AON]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}$column
    set fence [odb::dbGroup_create $region AON]
    set free 0
    foreach inst $members {
        if {[on_edge_port $inst [lindex $column 2]]} {
            incr free
        } else {
            $fence addInst $inst
        }
    }
    puts "Placement: [llength [$fence getInsts]] always-on cells fenced in the column, $free left free for the strips"
}
proc on_edge_port {inst column_x} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isSpecial]} {
            continue
        }
        foreach bterm [$net getBTerms] {
            if {[[$bterm getBBox] xMin] > $column_x} {
                return 1
            }
        }
    }
    return 0
}
proc restore_fence {block} {
    set region [$block findRegion AON]
    foreach box $::strip_boxes {
        odb::dbBox_create $region {*}$box
    }
    assign_domains $block
}

# Place globally, timing-driven, inside the fences
# With the column alone as the always-on region, the placer converges at 10%
# overflow (it reverts to its best iteration, 15.5%, once the rest swings near
# iteration 450). With the whole fence's bounding box as the region, it had
# stayed at 28% past 3,000 iterations in two runs, and a stop at 20% cost
# 0.9 ns of setup.
fence_column_only $block
global_placement -timing_driven -density $place_density -overflow $place_overflow
restore_fence $block
unset_dont_touch [get_cells $fanout_tree_cells]
unset_dont_touch [get_nets $fanout_tree_wires]
foreach flop $::capture_registers {
    $flop setPlacementStatus PLACED
}

# Stitch the scan chains by location
stitch_scan_chains $block $build_dir/scan_chains.txt

# Buffer every port that switches, between the port and the logic
# Run 13's sign-off found 68 ports wired straight to logic (apr_data and
# others that placement's repair left alone). The buffers start at their
# ports; legalisation fences those that feed the always-on logic or drive an
# output. Clock ports keep their tree's own root buffers.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design
legalise $block

# Repair setup on the legal placement, with the bus clock's extra margin
estimate_parasitics -placement
hclk_margin 1
repair_timing -setup
hclk_margin 0
legalise $block
check_placement -verbose

# Check that every cell sits on its own domain's rails
foreach net {VDD_AON VDD_SW VSS} {
    check_power_grid -net $net
}

# Fail on an endpoint without a constraint
check_setup -verbose -unconstrained_endpoints > $build_dir/unconstrained.txt
set file [open $build_dir/unconstrained.txt]
set unconstrained [read $file]
close $file
if {[string trim $unconstrained] ne ""} {
    error "Placement: unconstrained endpoints, see $build_dir/unconstrained.txt"
}

write_db $build_dir/4_place.odb
write_def $build_dir/4_place.def

report_timing_summary $build_dir/place_timing.txt
