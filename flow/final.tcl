# Falcon-SISO final database and views

source flow/common.tcl
read_corner_libraries
read_db $build_dir/6_reroute.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Check supplies and antennas on the routed design
connect_supplies $block
foreach net {VDD_AON VDD_SW VSS} {
    check_power_grid -net $net
}
check_antennas -report_file $build_dir/final_antenna.rpt

# Rename switched top-level cells into the switched scope
# The UPF puts every cell outside u_core in the always-on domain, so the
# repair, clock tree and hold cells that the flow adds at the top level on
# VDD_SW take the u_core prefix.
set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match $switched_scope.* $name] || [string match $always_on_scope.* $name]} {
        continue
    }
    set supply ""
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "POWER" && [$iterm getNet] ne "NULL"} {
            set supply [[$iterm getNet] getName]
        }
    }
    if {$supply ne "VDD_SW"} {
        continue
    }
    if {![$inst rename $switched_scope.$name]} {
        error "Final: cannot rename $name, since $switched_scope.$name exists"
    }
    incr renamed
}
puts "Final: $renamed switched top-level cells renamed into $switched_scope"

# Find the fill, decap, tap and antenna masters by their LEF class
set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
            lappend physical_only [$master getName]
        }
    }
}

# Write the database, the DEF for streaming and the netlists
# They are written before extraction, which drops the router's patches. The
# netlist without supplies leaves out the physical cells, as the hand-off's does.
write_def $build_dir/6_final.def
write_verilog -remove_cells $physical_only $build_dir/6_final.v
write_verilog -include_pwr_gnd $build_dir/6_final_pg.v
write_db $build_dir/6_final.odb
