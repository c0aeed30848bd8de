# Falcon-SISO floorplan

source flow/common.tcl
source flow/scan.tcl
read_libraries
read_verilog $build_dir/1_synth.v
link_design $design
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]

# Sum cell and macro areas
set cell_area 0.0
set aon_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[string match $always_on_scope.* [$inst getName]]} {
        set aon_area [expr {$aon_area + $area}]
    }
}
puts [format "Floorplan: cells %.0f um2, always-on %.0f um2, macros %.0f um2" $cell_area $aon_area $macro_area]

# Size the core at the target utilisation and aspect
set site [[lindex [[ord::get_db] getLibs] 0] findSite CoreSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
# The outline is fixed in numbers (common.tcl), so that a change of synthesis
# can't move it; report the utilisation that the netlist gives in it
set core_width $core_width_um
set row_count $core_row_count
set core_height [expr {$row_count * $row_height}]
puts [format "Floorplan: starting utilisation %.1f%% of the fixed core" \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
set core_lx $die_margin_x
set core_ly $die_margin_y
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 [expr {$core_ux + $die_margin_x}] [expr {$core_uy + $die_margin_y}]] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
puts [format "Floorplan: core %.2f x %.2f um, %d rows" $core_width $core_height $row_count]

# Lay tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Size the always-on frame: a west column and two strips
set strip_height [expr {$aon_strip_rows * $row_height}]
set aon_width [expr {$aon_area / $aon_column_utilisation / ($core_height - 2 * $strip_height)}]
set aon_width [expr {ceil(max($aon_width, $aon_column_min_width) / $site_width) * $site_width}]
set aon_ux [expr {$core_lx + $aon_width}]
set switched_lx [expr {$aon_ux + $domain_gap}]
set switched_ly [expr {$core_ly + $strip_height}]
set switched_uy [expr {$core_uy - $strip_height}]

# Find the macros of each group
foreach {group spec} $macro_groups {
    lassign $spec master pattern
    set names {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    set macros($group) [lsort -dictionary $names]
    puts "Floorplan: $group macros: [llength $names]"
}

# Stack the rows: south row on the south strip, north row under the north strip,
# middle row above band B with band A taking its share of the free height
proc row_height_of {row} {
    set height 0
    foreach {group index channel} $row {
        set master [[[ord::get_db_block] findInst [lindex $::macros($group) $index]] getMaster]
        set height [expr {max($height, [ord::dbu_to_microns [$master getHeight]])}]
    }
    return $height
}
proc snap_to_rows {y} {
    return [expr {$::core_ly + round(($y - $::core_ly) / $::row_height) * $::row_height}]
}
set north_row [lindex [dict get $macro_rows north] 1]
set middle_row [lindex [dict get $macro_rows middle] 1]
set south_row [lindex [dict get $macro_rows south] 1]
set row_y(south) [snap_to_rows [expr {$switched_ly + $macro_edge_gap}]]
set row_y(north) [snap_to_rows [expr {$switched_uy - $macro_edge_gap - [row_height_of $north_row]}]]
set free_height [expr {$row_y(north) - $row_y(south) - [row_height_of $south_row] - [row_height_of $middle_row]}]
set row_y(middle) [snap_to_rows [expr {$row_y(north) - $band_a_share * $free_height - [row_height_of $middle_row]}]]

# Place the macro rows west to east and note their channels
set placed {}
set channels {}
set edge_gaps {}
foreach {row_name spec} $macro_rows {
    lassign $spec orient row west_gap
    if {$west_gap eq ""} {
        set west_gap $channel_width
    }
    set x [expr {$switched_lx + $west_gap}]
    set y $row_y($row_name)
    set height [row_height_of $row]
    if {$west_gap <= $channel_width} {
        lappend channels [list $row_name {} $switched_lx $y $x [expr {$y + $height}]]
    }
    foreach {group index channel} $row {
        set name [lindex $macros($group) $index]
        if {$name eq ""} {
            error "Floorplan: no macro $group $index"
        }
        set x [expr {ceil($x / $site_width) * $site_width}]
        place_macro -macro_name $name -location [list $x $y] -orientation $orient
        set inst [$block findInst $name]
        $inst setPlacementStatus FIRM
        lappend placed $name
        set x [expr {$x + [ord::dbu_to_microns [[$inst getMaster] getWidth]]}]
        if {$channel > 0} {
            lappend channels [list $row_name [list $group $index] $x $y [expr {$x + $channel}] [expr {$y + $height}]]
        }
        set x [expr {$x + $channel}]
    }
    if {$x > $core_ux - $channel_width} {
        error "Floorplan: $row_name row ends at $x um, past the core"
    }
    if {$y - $switched_ly < 2 * $macro_edge_gap} {
        lappend edge_gaps [list $switched_lx $switched_ly $x $y]
    }
    if {$switched_uy - $y - $height < 2 * $macro_edge_gap} {
        lappend edge_gaps [list $switched_lx [expr {$y + $height}] $x $switched_uy]
    }
    puts [format "Floorplan: %s row at y %.2f, east end %.2f um" $row_name $y $x]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [lsearch $placed [$inst getName]] < 0} {
        error "Floorplan: macro [$inst getName] has no place in the rows"
    }
}

# Keep the channels for wires: no rows in them, and soft blockages at their mouths
foreach channel $channels {
    lassign $channel row_name after x1 y1 x2 y2
    foreach box [list [list $x1 [expr {$y1 - $channel_mouth}] $x2 $y1] [list $x1 $y2 $x2 [expr {$y2 + $channel_mouth}]]] {
        set blockage [odb::dbBlockage_create $block {*}[lmap value $box {ord::microns_to_dbu $value}]]
        $blockage setSoft
    }
}

# Remove row spans in the channels, out past the macros' halos, between the
# outer macro rows and the strips, and in the gap between the always-on column
# and the switched rows, so that the two domains' power rails stay apart
set reach [expr {$macro_edge_gap + $macro_halo}]
set spans {}
foreach channel $channels {
    lassign $channel row_name after x1 y1 x2 y2
    lappend spans [list $x1 [expr {max($y1 - $reach, $switched_ly)}] $x2 [expr {min($y2 + $reach, $switched_uy)}]]
}
lappend spans [list $aon_ux $switched_ly $switched_lx $switched_uy] {*}$edge_gaps
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_lx [ord::dbu_to_microns [$box xMin]]
    set row_ly [ord::dbu_to_microns [$box yMin]]
    set row_uy [ord::dbu_to_microns [$box yMax]]
    set pieces [list [list $row_lx [ord::dbu_to_microns [$box xMax]]]]
    foreach span $spans {
        lassign $span x1 y1 x2 y2
        if {$y2 <= $row_ly + 0.01 || $y1 >= $row_uy - 0.01} {
            continue
        }
        set remaining {}
        foreach piece $pieces {
            lassign $piece from to
            if {$x1 > $from} {
                lappend remaining [list $from [expr {min($to, $x1)}]]
            }
            if {$x2 < $to} {
                lappend remaining [list [expr {max($from, $x2)}] $to]
            }
        }
        set pieces $remaining
    }
    if {[llength $pieces] == 1 && [lindex $pieces 0 0] == $row_lx} {
        continue
    }
    set name [$row getName]
    set orient [$row getOrient]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set index 0
    foreach piece $pieces {
        lassign $piece from to
        set from [expr {ceil($from / $site_width - 0.001) * $site_width}]
        set count [expr {int(floor(($to - $from) / $site_width + 0.001))}]
        if {$count > 0} {
            odb::dbRow_create $block ${name}_$index $site [ord::microns_to_dbu $from] $y $orient HORIZONTAL $count [$site getWidth]
            incr index
        }
    }
}

# Cut rows around the macros
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Define the always-on fence: the west column and the two strips
set aon_region [odb::dbRegion_create $block AON]
$aon_region setRegionType EXCLUSIVE
foreach box [list \
    [list $core_lx $core_ly $aon_ux $core_uy] \
    [list $core_lx $core_ly $core_ux $switched_ly] \
    [list $core_lx $switched_uy $core_ux $core_uy]] {
    odb::dbBox_create $aon_region {*}[lmap value $box {ord::microns_to_dbu $value}]
}
odb::dbGroup_create $aon_region AON

# Give each tied pin a tie cell of its own
repair_tie_fanout -separation 5 [join $tie_low /]
repair_tie_fanout -separation 5 [join $tie_high /]

# Fence the always-on cells
assign_domains $block

# Place ports by edge
proc channel_span {edge_pins} {
    lassign $edge_pins patterns after
    foreach channel $::channels {
        lassign $channel row_name macro x1 y1 x2 y2
        if {$macro eq $after} {
            return [format "%.2f-%.2f" $x1 $x2]
        }
    }
    error "Floorplan: no channel after $after"
}
proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}
set north_ports [ports_matching [lindex $pins_north 0]]
set south_ports [ports_matching [lindex $pins_south 0]]
set west_ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[lsearch -exact [concat $north_ports $south_ports] [$bterm getName]] < 0} {
        lappend west_ports [$bterm getName]
    }
}
set_io_pin_constraint -pin_names $north_ports -region top:[channel_span $pins_north]
set_io_pin_constraint -pin_names $south_ports -region bottom:[channel_span $pins_south]
set middle [expr {($core_ly + $core_uy) / 2}]
set west_span [format "%.2f-%.2f" [expr {$middle - $pins_west_span / 2}] [expr {$middle + $pins_west_span / 2}]]
set_io_pin_constraint -pin_names $west_ports -region left:$west_span
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks
puts "Floorplan: [llength $north_ports] ports north, [llength $south_ports] south, [llength $west_ports] west"

# Swap flops for scan flops while no power grid is in place
replace_scan_flops $block

# Connect every cell to its domain's supplies
connect_supplies $block

write_db $build_dir/2_floorplan.odb
