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

# Build the tree
# Leaves drive at most eight sinks, the kit's fanout limit.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -distance_between_buffers $clock_buffer_distance -balance_levels \
    -repair_clock_nets
write_db $build_dir/5_cts_tree.odb
