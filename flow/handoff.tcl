# Falcon-SISO hand-off views

source flow/common.tcl

# Corner, database, folder and parasitics
set corner $::env(CORNER)
if {$corner ni {slow fast}} {
    error "Hand-off: CORNER is $corner, not slow or fast"
}
if {[info exists ::env(ODB)]} {
    set database $::env(ODB)
} else {
    set database $build_dir/6_final.odb
}
if {[info exists ::env(HANDOFF_DIR)]} {
    set handoff $::env(HANDOFF_DIR)
} else {
    set handoff $build_dir/handoff
}
if {[info exists ::env(PARASITICS)]} {
    set parasitics $::env(PARASITICS)
} else {
    set parasitics extract
}
if {$parasitics ni {extract placement}} {
    error "Hand-off: PARASITICS is $parasitics, not extract or placement"
}
file mkdir $handoff
set spef $handoff/$design.spef

# Read the kit and macro views of this corner alone
# With both corners loaded, write_timing_model gives the fast view the slow
# corner's delays.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
if {$corner eq "slow"} {
    read_liberty $slow_lib
    foreach lib $macro_slow_libs {
        read_liberty $lib
    }
} else {
    read_liberty $fast_lib
    foreach lib $macro_fast_libs {
        read_liberty $lib
    }
}
set_thread_count $num_threads
puts "Hand-off: reading $database at the $corner corner"
read_db $database
set block [ord::get_db_block]

# Annotate the wires
# The slow session extracts the routed wires with the kit's rules and writes
# the SPEF, and the fast session reads that SPEF back, so run slow first. The
# rules hold one nominal corner, so both timing models see the same wires.
if {$parasitics eq "placement"} {
    puts "Hand-off: estimating parasitics from placement"
    set_wire_parasitics
    estimate_parasitics -placement
} elseif {$corner eq "slow"} {
    set routed 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {!$routed} {
        error "Hand-off: $database has no routed wires to extract"
    }
    if {![file exists $extraction_rules]} {
        error "Hand-off: no extraction rules $extraction_rules"
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $spef
    puts "Hand-off: wrote $spef"
    read_spef $spef
} else {
    if {![file exists $spef]} {
        error "Hand-off: no $spef; write the slow views first"
    }
    read_spef $spef
}

# Read the functional constraints without port drivers
# write_timing_model would count an input's driving cell into every arc from
# it, and at integration the chip's own cells drive the ports. The constraints
# come after the wires, so that the mean clock arrival includes them.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
rename set_driving_cell ""
rename set_driving_cell_kept set_driving_cell
set_propagated_clock [all_clocks]

# Write the timing model of this corner
set model $handoff/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $model
puts "Hand-off: wrote $model"
if {$corner ne "slow"} {
    exit
}

# Write the abstract
write_abstract_lef -bloat_occupied_layers $handoff/$design.lef
puts "Hand-off: wrote $handoff/$design.lef"

# Write the netlists: without fill and decap, and with supplies and every cell
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $handoff/$design.v
write_verilog -include_pwr_gnd $handoff/${design}_power.v
puts "Hand-off: wrote $handoff/$design.v and $handoff/${design}_power.v"

# Write the constraints as read, and copy the mode sources beside them
write_sdc -no_timestamp $handoff/$design.sdc
file mkdir $handoff/sdc
foreach source {constraints/func.sdc constraints/off.sdc constraints/shift.sdc constraints/crossings.tcl constraints/ports.tcl} {
    file copy -force $source $handoff/sdc/
}
puts "Hand-off: wrote $handoff/$design.sdc and copied the mode constraints to $handoff/sdc"
