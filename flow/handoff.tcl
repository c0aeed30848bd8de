# Falcon-SISO hand-off views

source flow/common.tcl

# View, database, parasitics and folder
set view $::env(VIEW)
if {$view ni {layout constraints timing}} {
    error "Hand-off: VIEW is $view, not layout, constraints or timing"
}
set database $build_dir/6_final.odb
if {[info exists ::env(ODB)]} {
    set database $::env(ODB)
}
set spef $build_dir/6_final.spef
if {[info exists ::env(SPEF)]} {
    set spef $::env(SPEF)
}
set handoff $build_dir/handoff
if {[info exists ::env(HANDOFF_DIR)]} {
    set handoff $::env(HANDOFF_DIR)
}
file mkdir $handoff

# Read the kit's layers and cells and the final database
read_lef $tech_lef
read_lef $cell_lef
write_macro_lefs
foreach lef $macro_lefs {
    read_lef $lef
}
set_thread_count $num_threads
puts "Hand-off: reading $database for the $view views"
read_db $database
set block [ord::get_db_block]

if {$view eq "layout"} {
    # Read the supply taps of the sign-off configuration
    set file [open signoff/$design.toml]
    set configuration [read $file]
    close $file
    set taps {}
    foreach {line net points} [regexp -all -inline -line {^sources\.(\w+) = (.*)$} $configuration] {
        foreach {point layer x y} [regexp -all -inline {\["(\w+)", ([0-9.]+), ([0-9.]+)\]} $points] {
            dict lappend taps $net [list $layer $x $y]
        }
    }
    if {[dict size $taps] == 0} {
        error "Hand-off: no power sources in signoff/$design.toml"
    }

    # Move each supply pin from its whole straps to a square at each tap
    # The block is fed only at its taps, as the IR-drop analysis assumes. The
    # straps stay under the abstract's TopMetal2 obstruction.
    set tech [ord::get_db_tech]
    dict for {net points} $taps {
        set bterm [$block findBTerm $net]
        if {$bterm eq "NULL"} {
            error "Hand-off: no supply pin $net for its taps"
        }
        set straps {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend straps [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            odb::dbBPin_destroy $bpin
        }
        foreach point $points {
            lassign $point layer x y
            set x [ord::microns_to_dbu $x]
            set y [ord::microns_to_dbu $y]
            set best ""
            foreach strap $straps {
                lassign $strap strap_layer x1 y1 x2 y2
                if {$strap_layer ne $layer} {
                    continue
                }
                set distance [expr {max($x1 - $x, 0, $x - $x2) + max($y1 - $y, 0, $y - $y2)}]
                if {$best eq "" || $distance < $best} {
                    set best $distance
                    set nearest $strap
                }
            }
            if {$best eq ""} {
                error "Hand-off: $net has no $layer strap for its tap at [ord::dbu_to_microns $x], [ord::dbu_to_microns $y]"
            }
            if {$best > 0} {
                puts [format "Hand-off: warning: %s tap at %.2f, %.2f lies %.2f um off its nearest %s strap; the pin goes on that strap" \
                    $net [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [ord::dbu_to_microns $best] $layer]
            }
            lassign $nearest strap_layer x1 y1 x2 y2
            set half [expr {min($x2 - $x1, $y2 - $y1) / 2}]
            set x [expr {min(max($x, $x1 + $half), $x2 - $half)}]
            set y [expr {min(max($y, $y1 + $half), $y2 - $half)}]
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
            $bpin setPlacementStatus FIRM
        }
        puts "Hand-off: $net pins at [llength $points] taps"
    }

    # Write the abstract
    write_abstract_lef -bloat_occupied_layers $handoff/$design.lef
    puts "Hand-off: wrote $handoff/$design.lef"

    # Write the netlists without and with the physical cells
    # Fill, decap, tap and antenna cells are found by their LEF class.
    set physical_only {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
                lappend physical_only [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical_only $handoff/$design.v
    write_verilog -include_pwr_gnd $handoff/${design}_pg.v
    puts "Hand-off: wrote $handoff/$design.v without [llength $physical_only] physical masters, and $handoff/${design}_pg.v"
    exit
}

# Read one corner's cell and macro timing
# With several corners loaded, write_timing_model gives the fast view the slow
# clock-to-output delays, so each corner has a session of its own.
set corner slow
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
}
set typ_lib $cell_lib_dir/sg13g2_stdcell_typ_1p20V_25C.lib
set macro_typ_libs [lmap master $macro_masters {file join $kit sg13g2_sram lib ${master}_typ_1p20V_25C.lib}]
switch $corner {
    slow {set libraries [list $slow_lib {*}$macro_slow_libs]}
    fast {set libraries [list $fast_lib {*}$macro_fast_libs]}
    typ {set libraries [list $typ_lib {*}$macro_typ_libs]}
    default {error "Hand-off: CORNER is $corner, not slow, fast or typ"}
}
foreach library $libraries {
    read_liberty $library
}

# Read the extracted wires of the final database
if {![file exists $spef]} {
    error "Hand-off: no parasitics $spef"
}
# The session defines no corners, so the SPEF goes in as the default corner's
# with this corner's capacitance scale.
dict set corner_cap_scale default [dict get $corner_cap_scale $corner]
read_corner_spef $spef default
set ::clock_tree_built 1

if {$view eq "constraints"} {
    # Write one mode's constraints as sign-off reads them
    set mode $::env(MODE)
    read_sdc constraints/$mode.sdc
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $handoff/${design}_$mode.sdc
    puts "Hand-off: wrote $handoff/${design}_$mode.sdc at the $corner corner"
    exit
}

# Read the functional constraints without port drivers, budgets and derates
# write_timing_model counts an input's driving cell into every arc from it,
# and at integration the chip's own cells drive the ports. The model carries
# neither port budgets nor derates, so the arrivals measured below leave them
# out as well, and only the registers launch.
set left_out {set_driving_cell set_input_delay set_output_delay set_timing_derate}
foreach command $left_out {
    rename $command kept_$command
    proc $command {args} {}
}
read_sdc constraints/func.sdc
foreach command $left_out {
    rename $command ""
    rename kept_$command $command
}
set_propagated_clock [all_clocks]

# Write the timing model of this corner
set model $handoff/${design}_$corner.written.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $model

# Measure each output's latest and earliest arrival from each clock edge
# The tag of a path names its own edge and side, then its clock and edge.
sta::find_timing
set arrivals {}
foreach port [all_outputs] {
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach edge {rise fall} {
        foreach side {max min} {
            set paths [$vertex path_iterator $edge $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ [v^](?:max|min) (\S+) ([v^]) } [$path tag] -> clock clock_edge]} {
                    continue
                }
                set clock_edge [expr {$clock_edge eq "^" ? "rising_edge" : "falling_edge"}]
                set key [list [get_full_name $port] $clock $clock_edge $edge $side]
                set arrival [expr {[$path arrival] * 1e9}]
                if {[dict exists $arrivals $key]} {
                    set arrival [::tcl::mathfunc::$side $arrival [dict get $arrivals $key]]
                }
                dict set arrivals $key $arrival
            }
            $paths finish
        }
    }
    dict set loads [get_full_name $port] [expr {[sta::port_ext_pin_cap $port max] * 1e12}]
}

# Rewrite the model's clock-to-output tables for the latest and the earliest path
# write_timing_model gives an output one clock-to-output table, from its
# latest path and a lumped load. On run 13 it read up to 0.14 ns later than
# the extracted wires at the budgets' load, and its early side, the same
# table, hid hold misses at the top (the earliest path to hrdata[20] is
# 6.2 ns shorter). Each table is moved so that, at the budgets' load plus the
# pin's own capacitance, which a reader adds, the late model gives the routed
# block's latest arrival and the early model, read with read_liberty -min,
# its earliest.
proc interpolate {axis values at} {
    set index 1
    while {$index < [llength $axis] - 1 && [lindex $axis $index] < $at} {
        incr index
    }
    set x1 [lindex $axis [expr {$index - 1}]]
    set x2 [lindex $axis $index]
    set y1 [lindex $values [expr {$index - 1}]]
    set y2 [lindex $values $index]
    return [expr {$y1 + ($y2 - $y1) * ($at - $x1) / ($x2 - $x1)}]
}

set file [open $model]
set lines [split [read $file] "\n"]
close $file
foreach side {max min} suffix {"" _min} {
    set rewritten {}
    set moved 0
    foreach line $lines {
        if {[regexp {^\s*pin\("(.*)"\)} $line -> pin]} {
            set type ""
        }
        regexp {^\s*capacitance : ([0-9.]+);} $line -> capacitance
        regexp {related_pin : "(.*)"} $line -> related
        regexp {timing_type : (\w+)} $line -> type
        regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table
        if {[regexp {index_1\("(.*)"\)} $line -> axis]} {
            set axis [split [string map {" " ""} $axis] ,]
        }
        if {[regexp {^library \((\S+)\)} $line -> name]} {
            set line "library ($name$suffix) \{"
        }
        if {[regexp {^(\s*)values\("(.*)"\)} $line -> indent values] && $type in {rising_edge falling_edge} &&
            $table in {cell_rise cell_fall}} {
            set edge [expr {$table eq "cell_rise" ? "rise" : "fall"}]
            set key [list $pin $related $type $edge $side]
            if {![dict exists $arrivals $key]} {
                error "Hand-off: $pin has a clock-to-output table from $related ($type) but no $side arrival"
            }
            set values [split $values ,]
            set load [expr {[dict get $loads $pin] + $capacitance}]
            set shift [expr {[dict get $arrivals $key] - [interpolate $axis $values $load]}]
            set line "${indent}values(\"[join [lmap value $values {format %.5f [expr {$value + $shift}]}] ,]\");"
            incr moved
        }
        lappend rewritten $line
    }
    set file [open $handoff/${design}_$corner$suffix.lib w]
    puts -nonewline $file [join $rewritten "\n"]
    close $file
    puts "Hand-off: wrote $handoff/${design}_$corner$suffix.lib, $moved clock-to-output tables at the $side arrival"
}
file delete $model
