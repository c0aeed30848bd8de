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

# Build the tree
# Leaves drive at most eight sinks, the kit's fanout limit.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -distance_between_buffers $clock_buffer_distance -balance_levels \
    -repair_clock_nets
write_db $build_dir/5_cts_tree.odb
