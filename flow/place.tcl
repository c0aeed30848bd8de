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

# Spread spare cell groups over the units
# A later metal-only change draws on these. Each group holds its own tie
# cells, at most eight inputs on each, the kit's fanout limit. Gates, ties and
# tie nets are kept out of every repair. The flops stay free, since a
# dont_touch flop stops the tree builder.
set spare_share 0.012
set spare_reach 200.0
set spare_cells {
    inv sg13g2_inv_1 2 buf sg13g2_buf_1 1 nand2 sg13g2_nand2_1 2 nor2 sg13g2_nor2_1 2
    and2 sg13g2_and2_1 1 or2 sg13g2_or2_1 1 xor2 sg13g2_xor2_1 1 xnor2 sg13g2_xnor2_1 1
    mux2 sg13g2_mux2_1 2 a21oi sg13g2_a21oi_1 1 o21ai sg13g2_o21ai_1 1 dff sg13g2_sdfrbpq_1 3
}
set spare_tie sg13g2_tielo

proc is_logic_cell {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        return 0
    }
    return [expr {![regexp {^sg13g2_(buf|inv|tie|fill|decap|antenna|dlygate)} $name]}]
}

# Group the logic cells by switched unit and by always-on box
proc spare_areas {block} {
    set boxes [[$block findRegion AON] getBoundaries]
    set domains [dict create]
    set cells [dict create]
    foreach inst [$block getInsts] {
        if {![is_logic_cell $inst]} {
            continue
        }
        set parts [split [$inst getName] .]
        lassign [$inst getLocation] x y
        if {[lindex $parts 0] eq $::switched_scope} {
            set key [expr {[llength $parts] > 2 ? "$::switched_scope.[lindex $parts 1]" : $::switched_scope}]
            set domain switched
        } else {
            set key ""
            foreach box $boxes index [lsearch -all $boxes *] {
                if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                    set key always_on_$index
                }
            }
            if {$key eq ""} {
                continue
            }
            set domain always_on
        }
        dict set domains $key $domain
        dict lappend cells $key [list $x $y]
    }
    set areas [dict create]
    dict for {key domain} $domains {
        dict set areas $key [dict create domain $domain cells [dict get $cells $key]]
    }
    return $areas
}

proc place_spare_groups {block report} {
    set areas [spare_areas $block]
    set logic 0
    dict for {key area} $areas {
        incr logic [llength [dict get $area cells]]
    }
    set per_group 0
    foreach {kind master count} $::spare_cells {
        incr per_group $count
    }
    set total [expr {round($::spare_share * $logic / $per_group)}]

    # Apportion the groups by cell count
    # Every always-on box and every unit of 1% or more gets one at least.
    set centres {}
    dict for {key area} $areas {
        set cells [dict get $area cells]
        set count [expr {round(double($total) * [llength $cells] / $logic)}]
        if {$count == 0 && ([llength $cells] >= 0.01 * $logic || [dict get $area domain] eq "always_on")} {
            set count 1
        }
        if {$count == 0} {
            continue
        }
        # Slice the area's cells along its longer side, a group at each slice's median
        set xs [lsort -integer [lmap cell $cells {lindex $cell 0}]]
        set ys [lsort -integer [lmap cell $cells {lindex $cell 1}]]
        set last [expr {[llength $cells] - 1}]
        set span_x [expr {[lindex $xs [expr {$last * 9 / 10}]] - [lindex $xs [expr {$last / 10}]]}]
        set span_y [expr {[lindex $ys [expr {$last * 9 / 10}]] - [lindex $ys [expr {$last / 10}]]}]
        set axis [expr {$span_x >= $span_y ? 0 : 1}]
        set cells [lsort -integer -index $axis $cells]
        for {set slice 0} {$slice < $count} {incr slice} {
            set members [lrange $cells [expr {$slice * [llength $cells] / $count}] \
                [expr {($slice + 1) * [llength $cells] / $count - 1}]]
            set middle [expr {[llength $members] / 2}]
            set x [lindex [lsort -integer [lmap cell $members {lindex $cell 0}]] $middle]
            set y [lindex [lsort -integer [lmap cell $members {lindex $cell 1}]] $middle]
            lappend centres [list $key [dict get $area domain] $x $y]
        }
    }

    # Add groups until every register has one of its domain within reach
    # The proportional groups follow the logic, and left registers by the
    # macros and the edges without a spare near them.
    set cover [expr {0.9 * $::spare_reach * 1000}]
    foreach domain {switched always_on} {
        set registers {}
        foreach inst [$block getInsts] {
            set in_domain [string match $::switched_scope.* [$inst getName]]
            if {![[$inst getMaster] isSequential] || $in_domain != ($domain eq "switched")} {
                continue
            }
            lappend registers [$inst getLocation]
        }
        set nearest {}
        foreach register $registers {
            lassign $register x y
            set best 1e12
            foreach centre $centres {
                if {[lindex $centre 1] eq $domain} {
                    set best [expr {min($best, hypot([lindex $centre 2] - $x, [lindex $centre 3] - $y))}]
                }
            }
            lappend nearest $best
        }
        while 1 {
            set far [tcl::mathfunc::max {*}$nearest]
            if {$far <= $cover} {
                break
            }
            lassign [lindex $registers [lsearch -exact -real $nearest $far]] far_x far_y
            set xs {}
            set ys {}
            foreach register $registers distance $nearest {
                lassign $register x y
                if {$distance > $cover && hypot($x - $far_x, $y - $far_y) <= $cover} {
                    lappend xs $x
                    lappend ys $y
                }
            }
            set middle [expr {[llength $xs] / 2}]
            set centre_x [lindex [lsort -integer $xs] $middle]
            set centre_y [lindex [lsort -integer $ys] $middle]
            lappend centres [list reach $domain $centre_x $centre_y]
            set nearest [lmap register $registers distance $nearest {
                lassign $register x y
                expr {min($distance, hypot($centre_x - $x, $centre_y - $y))}
            }]
        }
    }

    # Make each group in rows of about 36 um around its centre
    set db [ord::get_db]
    set tie_master [$db findMaster $::spare_tie]
    set row_height [$tie_master getHeight]
    set gates {}
    set ties {}
    set tie_nets {}
    set file [open $report w]
    puts $file [format "%-8s %-10s %-22s %9s %9s %6s %6s %5s" group domain area x_um y_um gates flops ties]
    set index 0
    foreach centre $centres {
        lassign $centre key domain centre_x centre_y
        set scope [expr {$domain eq "switched" ? $::switched_scope : $::always_on_scope}]
        set group [format "g%02d" $index]
        set prefix $scope.spare_$group
        set members {}
        set inputs {}
        foreach {kind master_name count} $::spare_cells {
            set master [$db findMaster $master_name]
            for {set n 0} {$n < $count} {incr n} {
                set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$n]
                lappend members $inst
                foreach mterm [$master getMTerms] {
                    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
                        lappend inputs [$inst findITerm [$mterm getName]]
                    }
                }
                if {$kind ne "dff"} {
                    lappend gates $inst
                }
            }
        }
        set tie_count [expr {([llength $inputs] + 7) / 8}]
        for {set n 0} {$n < $tie_count} {incr n} {
            set tie [odb::dbInst_create $block $tie_master ${prefix}_tielo_$n]
            set net [odb::dbNet_create $block ${prefix}_tie_$n]
            [$tie findITerm L_LO] connect $net
            foreach iterm [lrange $inputs [expr {$n * 8}] [expr {$n * 8 + 7}]] {
                $iterm connect $net
            }
            lappend members $tie
            lappend ties $tie
            lappend tie_nets $net
        }
        set x0 [expr {$centre_x - 18000}]
        set x $x0
        set y [expr {$centre_y - $row_height}]
        foreach inst $members {
            if {$x - $x0 > 36000} {
                set x $x0
                set y [expr {$y + $row_height}]
            }
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            set x [expr {$x + [[$inst getMaster] getWidth]}]
        }
        puts $file [format "%-8s %-10s %-22s %9.1f %9.1f %6d %6d %5d" $group $domain $key \
            [expr {$centre_x / 1000.0}] [expr {$centre_y / 1000.0}] \
            [expr {[llength $members] - $tie_count - 3}] 3 $tie_count]
        incr index
    }
    legalise $block
    set_dont_touch [get_cells [lmap inst [concat $gates $ties] {$inst getName}]]
    set_dont_touch [get_nets [lmap net $tie_nets {$net getName}]]
    puts $file ""
    puts $file "groups $index, logic cells $logic, spare logic cells [expr {$index * $per_group}]"
    close $file
    puts "Placement: $index spare groups of $per_group cells for $logic logic cells, see $report"
}

# Count the spares within reach of every register of each domain
proc report_spare_reach {block report} {
    set groups [dict create]
    foreach inst [$block getInsts] {
        if {![regexp {^(\S+)\.spare_(g\d+)_(\w+?)_\d+$} [$inst getName] -> scope group kind]} {
            continue
        }
        if {$kind eq "tielo"} {
            continue
        }
        set key $scope.$group
        if {![dict exists $groups $key]} {
            dict set groups $key [dict create scope $scope x 0 y 0 cells 0 gates 0 flops 0]
        }
        lassign [$inst getLocation] x y
        foreach {field value} [list x $x y $y cells 1 [expr {$kind eq "dff" ? "flops" : "gates"}] 1] {
            dict set groups $key $field [expr {[dict get $groups $key $field] + $value}]
        }
    }
    dict for {key group} $groups {
        dict set groups $key x [expr {[dict get $group x] / [dict get $group cells]}]
        dict set groups $key y [expr {[dict get $group y] / [dict get $group cells]}]
    }
    set file [open $report a]
    foreach reach_um [list $::spare_reach [expr {2 * $::spare_reach}]] {
        set reach [expr {$reach_um * 1000}]
        puts $file ""
        puts $file "Spares within $reach_um um of each register (fewest over the domain's registers)"
        foreach scope [list $::switched_scope $::always_on_scope] {
            set fewest_gates ""
            set fewest_flops ""
            set registers 0
            foreach inst [$block getInsts] {
                if {![[$inst getMaster] isSequential] || [string match *spare_* [$inst getName]] ||
                    [lindex [split [$inst getName] .] 0] ne $scope} {
                    continue
                }
                incr registers
                lassign [$inst getLocation] x y
                set gates 0
                set flops 0
                dict for {key group} $groups {
                    if {[dict get $group scope] eq $scope &&
                        hypot([dict get $group x] - $x, [dict get $group y] - $y) <= $reach} {
                        incr gates [dict get $group gates]
                        incr flops [dict get $group flops]
                    }
                }
                if {$fewest_gates eq "" || $gates < $fewest_gates} {
                    set fewest_gates $gates
                }
                if {$fewest_flops eq "" || $flops < $fewest_flops} {
                    set fewest_flops $flops
                }
            }
            puts $file [format "%-6s registers %5d  gates %3d  flops %3d" $scope $registers $fewest_gates $fewest_flops]
        }
    }
    close $file
}

place_spare_groups $block $build_dir/spare_cells.txt

# Buffer every port that switches, between the port and the logic
# Run 13's sign-off found 68 ports wired straight to logic (apr_data and
# others that placement's repair left alone). The buffers start at their
# ports; legalisation fences those that feed the always-on logic or drive an
# output. Clock ports keep their tree's own root buffers.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Hold each port buffer at its pin
# Left to the placer, run 21's port buffers ended 240 to 340 um inside the
# core, and the hold cells that later went on the port nets stood up to 670 um
# away. The long port wires broke the antenna rule on smp_data[2]. Each buffer
# is moved to its pin and legalised there, and its port net is kept out of
# repair. The buffer stays free to be sized and legalised again: hold repair
# stops on a net whose only load is a dont_touch cell (RSZ-3009), and a fixed
# buffer sized up overlaps its neighbours (DPL-0033). Every edge of the core
# is always-on (the west column and the north and south strips), so the
# buffers join that domain.
proc place_port_buffers {block} {
    set core [$block getCoreArea]
    set buffers {}
    set nets {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set iterms [$net getITerms]
        if {[llength $iterms] != 1} {
            continue
        }
        set inst [[lindex $iterms 0] getInst]
        if {[[$inst getMaster] getName] ne $::port_buffer} {
            continue
        }
        set box [$bterm getBBox]
        set master [$inst getMaster]
        set x [expr {([$box xMin] + [$box xMax] - [$master getWidth]) / 2}]
        set y [expr {([$box yMin] + [$box yMax] - [$master getHeight]) / 2}]
        set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        if {[$inst getGroup] eq "NULL"} {
            [$block findGroup AON] addInst $inst
        }
        lappend buffers $inst
        lappend nets $net
    }
    legalise $block
    set worst 0
    foreach inst $buffers net $nets {
        set bterm [lindex [$net getBTerms] 0]
        set box [$bterm getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        lassign [[lindex [$net getITerms] 0] getAvgXY] found x y
        set worst [expr {max($worst, abs($x - $pin_x) + abs($y - $pin_y))}]
    }
    set_dont_touch [get_nets [lmap net $nets {$net getName}]]
    puts [format "Placement: %d port buffers at their pins, farthest %.1f um" \
        [llength $buffers] [expr {$worst / 1000.0}]]
}
place_port_buffers $block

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

report_spare_reach $block $build_dir/spare_cells.txt
write_db $build_dir/4_place.odb
write_def $build_dir/4_place.def

report_timing_summary $build_dir/place_timing.txt
