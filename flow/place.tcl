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

# Pad the always-on cells
# The bus registers and crossings gather at the west ports, and packed at the
# placer's density their wiring overflows the column.
set_placement_padding -instances [get_cells $always_on_scope.*] -left $aon_padding -right $aon_padding

# Place globally, timing-driven, inside the fences
# The global placer stops at 20% overflow, which legalisation takes up. Once
# the always-on region has finished, near iteration 440, the rest swings: in
# run 13 the placer saw the swing and went back to 15% overflow, and in two
# other runs of this netlist it did not, and stayed at 28% past 3,000
# iterations.
global_placement -timing_driven -density $place_density -overflow $place_overflow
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
