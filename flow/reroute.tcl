# Falcon-SISO routes that the extraction splits

source flow/common.tcl

# Extract a database in a session of its own
# Extraction drops the router's patches and orders the wires anew, so it runs
# on its own copy, as in the ECO stage.
if {[info exists ::env(REROUTE_EXTRACT)]} {
    read_db $build_dir/$::env(REROUTE_EXTRACT).odb
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $build_dir/$::env(REROUTE_EXTRACT)_check.spef
    exit
}

proc extract_in_child {name} {
    set ::env(REROUTE_EXTRACT) $name
    exec [info nameofexecutable] -exit -no_init -no_splash [info script] >@ stdout 2>@ stderr
    unset ::env(REROUTE_EXTRACT)
}

# List the nets whose extracted resistors leave a pin apart
# The detailed router can join two wires through the shape of a pin, which
# LVS reads as one net and the extraction as two, so the timer and sign-off
# see a net with partial parasitics. Run 29 had one, a spare group's tie net.
proc find_root {parents node} {
    while {[dict exists $parents $node] && [dict get $parents $node] ne $node} {
        set node [dict get $parents $node]
    }
    return $node
}

proc split_nets {spef {detached_var ""}} {
    if {$detached_var ne ""} {
        upvar $detached_var detached
    }
    set detached [dict create]
    set names [dict create]
    set split {}
    set section ""
    set net ""
    set file [open $spef]
    while {[gets $file line] >= 0} {
        if {$line eq "*NAME_MAP"} {
            set section map
        } elseif {$section eq "map" && [regexp {^(\*\d+) (\S+)$} $line -> index name]} {
            dict set names $index $name
        } elseif {[regexp {^\*D_NET (\S+)} $line -> net]} {
            set section net
            set pins {}
            set driver ""
            set parents [dict create]
        } elseif {$net eq ""} {
            continue
        } elseif {$line in {*CONN *CAP *RES}} {
            set section $line
        } elseif {$line eq "*END"} {
            set roots [lsort -unique [lmap pin $pins {find_root $parents $pin}]]
            if {[llength $pins] > 1 && [llength $roots] > 1} {
                set name [string map {\\ ""} [expr {[dict exists $names $net] ? [dict get $names $net] : $net}]]
                lappend split $name
                set driver_root [find_root $parents $driver]
                foreach pin $pins {
                    if {[find_root $parents $pin] ne $driver_root && [regexp {^(\*\d+):(\S+)$} $pin -> index mterm]} {
                        set inst [string map {\\ ""} [expr {[dict exists $names $index] ? [dict get $names $index] : $index}]]
                        dict lappend detached $name [list $inst $mterm]
                    }
                }
            }
            set net ""
        } elseif {$section eq "*CONN" && [regexp {^\*[IP] (\S+) (\S)} $line -> pin direction]} {
            lappend pins $pin
            if {$direction eq "O"} {
                set driver $pin
            }
        } elseif {$section eq "*RES" && [regexp {^\d+ (\S+) (\S+) } $line -> from to]} {
            set from [find_root $parents $from]
            set to [find_root $parents $to]
            if {$from ne $to} {
                dict set parents $from $to
            }
        }
    }
    close $file
    return $split
}

# Find the split nets of the repaired database
extract_in_child 6_eco3
set split [split_nets $build_dir/6_eco3_check.spef detached]
puts "Reroute: [llength $split] nets split by the extraction: $split"

read_corner_libraries
read_db $build_dir/6_eco3.odb
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

proc find_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        error "Reroute: net $name of the extraction is not in the database"
    }
    return $net
}

# Route each split net again
# Routing the same net again gives the same wires, so the detached pins of a
# spare group's tie net move to the group's tie net with the fewest loads,
# which ties them low as before, and both nets are routed again. Run 29's
# u_core.spare_g20_tie_0 stayed split after a plain second routing.
set reroute {}
foreach name $split {
    set net [find_net $block $name]
    lappend reroute $net
    if {![regexp {^(.*\.spare_g\d+_tie_)\d+$} $name -> prefix] || ![dict exists $detached $name]} {
        continue
    }
    set target "NULL"
    foreach sibling [$block getNets] {
        set sibling_name [$sibling getName]
        if {$sibling eq $net || ![string match ${prefix}* $sibling_name] ||
            ![regexp {^\d+$} [string range $sibling_name [string length $prefix] end]]} {
            continue
        }
        if {$target eq "NULL" || [llength [$sibling getITerms]] < [llength [$target getITerms]]} {
            set target $sibling
        }
    }
    if {$target eq "NULL"} {
        error "Reroute: no other tie net of the group of $name"
    }
    foreach pin [dict get $detached $name] {
        lassign $pin inst_name mterm_name
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
        }
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $mterm_name]}]
        if {$iterm eq "NULL"} {
            error "Reroute: pin $inst_name/$mterm_name of $name is not in the database"
        }
        # The spares and their tie nets are dont_touch, so the mark is lifted for the move alone
        set marks [list [$inst isDoNotTouch] [$net isDoNotTouch] [$target isDoNotTouch]]
        $inst setDoNotTouch 0
        $net setDoNotTouch 0
        $target setDoNotTouch 0
        $iterm disconnect
        $iterm connect $target
        $inst setDoNotTouch [lindex $marks 0]
        $net setDoNotTouch [lindex $marks 1]
        $target setDoNotTouch [lindex $marks 2]
        puts "Reroute: $inst_name/$mterm_name moved from $name to [$target getName]"
    }
    lappend reroute $target
}
if {[llength $reroute] > 0} {
    global_route -start_incremental
    foreach net [lsort -unique $reroute] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -congestion_report_file $build_dir/reroute_congestion.rpt
    detailed_route -droute_end_iter 10 -output_drc $build_dir/reroute_drc.rpt -verbose 1

    # Keep the new routes only when they are clean
    set file [open $build_dir/reroute_drc.rpt]
    set violations [regexp -all -line {^violation type:} [read $file]]
    close $file
    set antennas [check_antennas -report_file $build_dir/reroute_antenna.rpt]
    puts "Reroute: $violations routing violations, $antennas nets over the antenna rules"
    if {$violations > 0 || $antennas > 0} {
        error "Reroute: the new routes leave $violations routing violations and $antennas antenna nets"
    }
}
write_db $build_dir/6_reroute.odb

# Check the extraction of the result
extract_in_child 6_reroute
set left [split_nets $build_dir/6_reroute_check.spef]
if {[llength $left] > 0} {
    error "Reroute: [llength $left] nets still split by the extraction: $left"
}
puts "Reroute: no net is split by the extraction"
