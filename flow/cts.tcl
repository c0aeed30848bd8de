# Falcon-SISO clock tree

source flow/common.tcl
read_corner_libraries
read_db $build_dir/4_place.odb
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
set_wire_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells

# Take the macros' clock pins off the tree
# The tree builder would balance them with the registers. They get a tree of
# their own once the main tree is built.
set macro_clock_pins {}
set macro_clock_nets {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [string match *CLK [[$iterm getMTerm] getName]]} {
            if {[$iterm getNet] ne "NULL"} {
                lappend macro_clock_pins [list $inst $iterm [$iterm getNet]]
                lappend macro_clock_nets [[$iterm getNet] getName]
                $iterm disconnect
            }
        }
    }
}
puts "Clock tree: [llength $macro_clock_pins] macro clock pins held off the tree"
set macro_clock_nets [lsort -unique $macro_clock_nets]
if {[llength $macro_clock_nets] != 1} {
    error "Clock tree: macro clock pins on several nets: $macro_clock_nets"
}
odb::dbStringProperty_create $block macro_clock_root [lindex $macro_clock_nets 0]

# Give each clock port a strong buffer at its pin
# Driven from the port, the root wire of run 21's det_clk tree reached 0.37 ns
# of transition at the slow corner behind the constraints' driving cell.
set core [$block getCoreArea]
set port_buffers 0
set clock_ports {}
foreach clock [all_clocks] {
    lappend clock_ports {*}[lmap port [get_property $clock sources] {get_full_name $port}]
}
foreach port_name [lsort -unique $clock_ports] {
    set bterm [$block findBTerm $port_name]
    set net [$bterm getNet]
    set name [$net getName]_port_buffer
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    set box [$bterm getBBox]
    set master [$buffer getMaster]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr port_buffers
}
puts "Clock tree: $port_buffers clock ports given a $clock_root_buffer at their pins"

# Give each clock gate a strong buffer beside it
# The gate is the kit's only clock gate, a single-drive cell. Driving its
# tree's root wire itself, run 21's core gate saw 0.26 pF and a 1.65 ns
# transition. The gate now drives only the short net into the buffer, which
# takes over the gate's output net and its name.
set gate_buffers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $clock_gate_cells} {
        continue
    }
    set output [$inst findITerm GCLK]
    set net [$output getNet]
    if {$net eq "NULL"} {
        continue
    }
    set name [$inst getName]_root
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] $name]
    set short [odb::dbNet_create $block ${name}_input]
    $short setSigType CLOCK
    $output disconnect
    $output connect $short
    [$buffer findITerm A] connect $short
    [$buffer findITerm X] connect $net
    lassign [$inst getLocation] x y
    $buffer setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
    $buffer setPlacementStatus PLACED
    incr gate_buffers
}
puts "Clock tree: $gate_buffers clock gates given a $clock_root_buffer beside them"

# Repeat each gated clock's root wire up to its sinks
# The core clock gate is an always-on cell, so it stands in the always-on
# frame, about 1 mm from the middle of the switched registers that it clocks.
# In run 22 the buffer beside it drove that whole wire into the tree's first
# level: 0.414 ns of transition at slow, 0.559 ns once the ECO had split its
# loads, over the 0.30 ns that every clock net keeps. A chain of strong
# buffers now carries the clock from the gate's buffer to the centre of the
# gate's sinks, at most the repeater distance apart, and the last one takes
# over the gate's net and its name, so the tree builder starts its tree at
# the sinks and balances the chain's delay with the rest of the gated branch.
# A chain serves only a gate whose sinks all lie in the switched scope, where
# its repeaters stand with the sinks on the switched supply.
set repeaters 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $clock_gate_cells} {
        continue
    }
    set root [$block findInst [$inst getName]_root]
    if {$root eq "NULL"} {
        continue
    }
    set net [[$root findITerm X] getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 0 ||
        [llength [lmap iterm $loads {expr {[string match $switched_scope.* [[$iterm getInst] getName]] ? [continue] : 1}}]] > 0} {
        continue
    }
    set xs [lmap iterm $loads {lindex [$iterm getAvgXY] 1}]
    set ys [lmap iterm $loads {lindex [$iterm getAvgXY] 2}]
    set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    lassign [$root getLocation] root_x root_y
    set distance [expr {abs($centre_x - $root_x) + abs($centre_y - $root_y)}]
    set count [expr {int(ceil($distance / double([ord::microns_to_dbu $clock_repeater_distance])))}]
    if {$count < 2} {
        continue
    }
    set input [odb::dbNet_create $block [$net getName]_repeated_0]
    $input setSigType CLOCK
    [$root findITerm X] disconnect
    [$root findITerm X] connect $input
    for {set index 1} {$index <= $count} {incr index} {
        set name [$inst getName]_repeater_$index
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] [string map {. _} $name]]
        [$buffer findITerm A] connect $input
        if {$index < $count} {
            set input [odb::dbNet_create $block [$net getName]_repeated_$index]
            $input setSigType CLOCK
            [$buffer findITerm X] connect $input
        } else {
            [$buffer findITerm X] connect $net
        }
        set fraction [expr {double($index) / $count}]
        $buffer setLocation [expr {round($root_x + $fraction * ($centre_x - $root_x))}] \
            [expr {round($root_y + $fraction * ($centre_y - $root_y))}]
        $buffer setPlacementStatus PLACED
        incr repeaters
    }
    puts [format "Clock tree: %s drives %d sinks %.0f um away through %d repeaters" [$net getName] \
        [llength $loads] [ord::dbu_to_microns $distance] $count]
}
puts "Clock tree: $repeaters clock repeaters on gated root wires"

# Build the tree
# Leaves drive at most eight sinks, the kit's fanout limit.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -distance_between_buffers $clock_buffer_distance -balance_levels \
    -repair_clock_nets
write_db $build_dir/5_cts_tree.odb
