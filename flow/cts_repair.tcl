# Falcon-SISO macro clock tree and timing repair

source flow/common.tcl
read_corner_libraries
read_db $build_dir/5_cts_tree.odb
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
set_wire_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells

# Find the macro clock pins that the main tree left out
# The tree builder runs once a session, so their own tree is built here.
set root_net [$block findNet [[odb::dbStringProperty_find $block macro_clock_root] getValue]]
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] eq "NULL"} {
            lappend macro_clock_pins [list $inst $iterm $root_net]
        }
    }
}
puts "Clock tree: [llength $macro_clock_pins] macro clock pins to hang on [$root_net getName]"
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Build the macros' tree
lassign [build_macro_clock $block $macro_clock_pins] delay_cells trims lead_min lead_max
puts [format "Clock tree: macros lead their registers by %.3f to %.3f ns through %d delay cells and %d trim buffers" \
    $lead_min $lead_max $delay_cells $trims]
split_clock_fanout $block
legalise $block

# Report the tree before timing repair
estimate_parasitics -placement
report_clock_skew -setup -corner slow -digits 3 > $build_dir/cts_skew.txt
report_clock_min_period >> $build_dir/cts_skew.txt

# Read the constraints again with the tree in place
# Port budgets then count from the propagated mean arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair slew and capacitance on the nets that the tree builder changed
# Its gate clones add loads to enable nets after placement's repair: in run 9
# u_core.u_bmu_gate.enable drove six clock gates across 3.2 mm, 908 fF.
repair_design
legalise $block
estimate_parasitics -placement

# Repair setup with the bus clock's extra margin
hclk_margin 1
repair_timing -setup -setup_margin $setup_margin -max_buffer_percent 5 -repair_tns 100
hclk_margin 0
legalise $block
estimate_parasitics -placement

# Repair setup again on the legal placement
# Setup repair stacks a chain's buffers on one site, so it counts no wire
# between them until legalisation spreads them. In run 21 a chain of 23 on
# u_core.u_bm_unit.term[6][6] read -0.22 ns at repair's end and -1.14 ns
# once legalised; hold repair, which had been blamed, changed no setup path.
hclk_margin 1
repair_timing -setup -setup_margin $setup_margin -max_buffer_percent 5 -repair_tns 100
hclk_margin 0
legalise $block
estimate_parasitics -placement

# Repair hold at both corners
# Hold repair may use the delay cells, which the rest of the flow keeps out.
unset_dont_use $dont_use_cells
set_dont_use $dont_use_after_hold
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
legalise $block
count_hold_cells $block $build_dir/hold_cells.txt
check_placement -verbose

# Check that every cell sits on its own domain's rails
foreach net {VDD_AON VDD_SW VSS} {
    check_power_grid -net $net
}

write_db $build_dir/5_cts.odb
write_def $build_dir/5_cts.def
report_timing_summary $build_dir/cts_timing.txt
