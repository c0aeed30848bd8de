# Falcon-SISO metal-only ECO on spare cells

source flow/common.tcl
read_corner_libraries
read_db $build_dir/6_final.odb
set block [ord::get_db_block]
set eco_dir $::env(ECO_DIR)
set change_file $::env(ECO_CHANGE)
file mkdir $eco_dir

# Spare cells and their tie cells
set spare_pattern *.spare_g*
set tie_masters {sg13g2_tielo sg13g2_tiehi}

proc is_spare {inst} {
    return [string match $::spare_pattern [$inst getName]]
}

proc is_tie {inst} {
    return [expr {[is_spare $inst] && [[$inst getMaster] getName] in $::tie_masters}]
}

# Note each cell's master, place and nets
proc cell_places {block} {
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $places
}

proc cell_nets {block} {
    set states [dict create]
    foreach inst [$block getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend nets [[$iterm getMTerm] getName] [$net getName]
            }
        }
        dict set states [$inst getName] $nets
    }
    return $states
}

proc port_nets {block} {
    set nets [dict create]
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        dict set nets [$bterm getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return $nets
}

# Compare the cells' masters and places with the start
proc check_places {block before when} {
    set after [cell_places $block]
    set faults 0
    dict for {name place} $before {
        if {![dict exists $after $name]} {
            puts "ECO: error: cell $name was removed $when"
            incr faults
        } elseif {[dict get $after $name] ne $place} {
            puts "ECO: error: cell $name changed $when, from $place to [dict get $after $name]"
            incr faults
        }
    }
    dict for {name place} $after {
        if {![dict exists $before $name]} {
            puts "ECO: error: cell $name was created $when"
            incr faults
        }
    }
    if {$faults > 0} {
        error "ECO: $faults cells created, removed, moved or resized $when, where a metal-only change may only rewire"
    }
}

# Count the violations in a detailed router's report
proc route_violations {report} {
    set file [open $report]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $count
}

# Count the wires that the detailed router would misread
# Within one path, a turn into a point with an extension ends no segment in
# the router's reader, which joins the corner's two ends into a diagonal
# (DRT-1010). A database written after extraction has such wires.
proc count_misread_wires {block} {
    set decoder [odb::dbWireDecoder]
    set count 0
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {[$net isSpecial] || $wire eq "NULL"} {
            continue
        }
        $decoder begin $wire
        set points {}
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode <= $odb::dbWireDecoder_VWIRE} {
                set points {}
            } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
                set points [lrange $points end end]
            } elseif {$opcode == $odb::dbWireDecoder_POINT} {
                lappend points [$decoder getPoint]
            } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
                set point [lrange [$decoder getPoint_ext] 0 1]
                if {[llength $points] >= 2} {
                    lassign [lindex $points end-1] x0 y0
                    lassign [lindex $points end] x1 y1
                    lassign $point x2
                    if {($x0 == $x1) != ($x1 == $x2)} {
                        incr count
                        break
                    }
                }
                lappend points $point
            }
        }
    }
    return $count
}

# Commands of a change description
# A description names the spares it uses and the connections it makes. It is
# read in a namespace of its own, so that its commands shadow no tool command.
namespace eval eco {
    variable used {}

    proc find_inst {name} {
        set block [ord::get_db_block]
        foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
            set inst [$block findInst $candidate]
            if {$inst ne "NULL"} {
                return $inst
            }
        }
        error "ECO: no cell $name"
    }

    proc find_pin {name} {
        set split [string last / $name]
        if {$split < 0} {
            error "ECO: $name is not a pin, write it as cell/pin"
        }
        set inst [find_inst [string range $name 0 [expr {$split - 1}]]]
        set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
        if {$iterm eq "NULL"} {
            error "ECO: cell [$inst getName] ([[$inst getMaster] getName]) has no pin [string range $name [expr {$split + 1}] end]"
        }
        return $iterm
    }

    proc find_net {name} {
        set block [ord::get_db_block]
        foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
            set net [$block findNet $candidate]
            if {$net ne "NULL"} {
                return $net
            }
        }
        error "ECO: no net $name"
    }

    # Make a net for a spare's output
    proc new_net {name} {
        set block [ord::get_db_block]
        if {[$block findNet $name] ne "NULL"} {
            error "ECO: net $name exists already"
        }
        puts "ECO: new net $name"
        return [odb::dbNet_create $block $name]
    }

    proc pin_name {iterm} {
        return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }

    # Declare a spare gate that the change uses
    proc spare_use {name} {
        variable used
        set inst [find_inst $name]
        if {![::is_spare $inst] || [::is_tie $inst]} {
            error "ECO: $name is not a spare gate"
        }
        if {[$inst getName] ni $used} {
            lappend used [$inst getName]
        }
        puts "ECO: uses spare [$inst getName] ([[$inst getMaster] getName])"
        return $inst
    }

    # Connect a pin to a net, taking it off its tie or old net
    # Spares, their tie nets and the port nets are dont_touch against repair,
    # which the database also enforces on edits, so lift it for this edit.
    proc connect {pin net_name} {
        set iterm [find_pin $pin]
        set net [find_net $net_name]
        set inst [$iterm getInst]
        set inst_kept [$inst isDoNotTouch]
        $inst setDoNotTouch false
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            set old_kept [$old isDoNotTouch]
            $old setDoNotTouch false
            $iterm disconnect
            $old setDoNotTouch $old_kept
        }
        set net_kept [$net isDoNotTouch]
        $net setDoNotTouch false
        $iterm connect $net
        $net setDoNotTouch $net_kept
        $inst setDoNotTouch $inst_kept
        puts "ECO: connect [pin_name $iterm] to [$net getName]"
    }

    proc disconnect {pin} {
        set iterm [find_pin $pin]
        if {[$iterm getNet] eq "NULL"} {
            error "ECO: [pin_name $iterm] is not connected"
        }
        puts "ECO: disconnect [pin_name $iterm] from [[$iterm getNet] getName]"
        set inst [$iterm getInst]
        set net [$iterm getNet]
        set inst_kept [$inst isDoNotTouch]
        set net_kept [$net isDoNotTouch]
        $inst setDoNotTouch false
        $net setDoNotTouch false
        $iterm disconnect
        $net setDoNotTouch $net_kept
        $inst setDoNotTouch $inst_kept
    }

    # Put a spare between a net's driver and some of its loads
    # The loads move to a new net named after the spare's output.
    proc insert_on_net {net_name spare in_pin out_pin args} {
        set net [find_net $net_name]
        set inst [spare_use $spare]
        if {[llength $args] == 0} {
            error "ECO: insert_on_net $net_name names no loads"
        }
        set loads {}
        foreach load $args {
            set iterm [find_pin $load]
            if {[$iterm getNet] ne $net || ![$iterm isInputSignal]} {
                error "ECO: [pin_name $iterm] is not a load of [$net getName]"
            }
            lappend loads $iterm
        }
        set output [new_net "[$inst getName]_$out_pin"]
        foreach iterm $loads {
            connect [pin_name $iterm] [$output getName]
        }
        connect "[$inst getName]/$out_pin" [$output getName]
        connect "[$inst getName]/$in_pin" [$net getName]
    }
}

# Note the cells and load the routes for incremental routing
set start [clock seconds]
set places_before [cell_places $block]
set ports_before [port_nets $block]
set nets_before [cell_nets $block]
set net_names [dict create]
foreach net [$block getNets] {
    dict set net_names [$net getName] 1
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Send the change's long runs above Metal3
# A metal-only change can add no diode, and a long Metal2 or Metal3 run into a
# single spare input breaks the antenna ratio, which is far higher above
# Metal3. The adjustment acts only on the nets that are routed again.
set_global_routing_layer_adjustment Metal2 0.9
set_global_routing_layer_adjustment Metal3 0.9
global_route -start_incremental

# Apply the change
puts "ECO: applying $change_file"
namespace eval eco [list source $change_file]

# Allow only rewiring
check_places $block $places_before "by the change"
if {[port_nets $block] ne $ports_before} {
    error "ECO: the change moved a port to another net"
}

# Find the pins that changed nets
# A spare gate may change any pin, and a tie cell none. Another cell's input
# may only move to a net that a spare or tie cell drives. Its output may only
# move to a net that feeds spares alone, or be left open on a net that a
# spare then drives.
proc driven_by_spare {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        return 0
    }
    set driver [$net getFirstOutput]
    return [expr {$driver ne "NULL" && [is_spare [$driver getInst]]}]
}

proc spare_rewire {block iterm old new} {
    if {![$iterm isOutputSignal]} {
        return [expr {$new ne "" && [driven_by_spare $block $new]}]
    }
    if {$new eq ""} {
        return [driven_by_spare $block $old]
    }
    set net [$block findNet $new]
    if {[llength [$net getBTerms]] > 0} {
        return 0
    }
    set loads 0
    foreach pin [$net getITerms] {
        if {$pin eq $iterm} {
            continue
        }
        if {![is_spare [$pin getInst]]} {
            return 0
        }
        incr loads
    }
    return [expr {$loads > 0}]
}

set nets_after [cell_nets $block]
set touched [dict create]
set rewired [dict create]
set faults 0
dict for {name old_nets} $nets_before {
    set new_nets [dict get $nets_after $name]
    if {$old_nets eq $new_nets} {
        continue
    }
    set inst [$block findInst $name]
    foreach pin [lsort -unique [concat [dict keys $old_nets] [dict keys $new_nets]]] {
        set old [expr {[dict exists $old_nets $pin] ? [dict get $old_nets $pin] : ""}]
        set new [expr {[dict exists $new_nets $pin] ? [dict get $new_nets $pin] : ""}]
        if {$old eq $new} {
            continue
        }
        foreach net_name [list $old $new] {
            if {$net_name ne ""} {
                dict set touched $net_name 1
            }
        }
        dict set rewired $name 1
        set iterm [$inst findITerm $pin]
        if {[is_tie $inst]} {
            puts "ECO: error: tie cell pin $name/$pin moved from '$old' to '$new'"
            incr faults
        } elseif {![is_spare $inst] && ![spare_rewire $block $iterm $old $new]} {
            puts "ECO: error: $name/$pin moved from '$old' to '$new', not to or from a spare"
            incr faults
        }
    }
}

# Check the used spares against the declared ones
foreach name [dict keys $rewired] {
    set inst [$block findInst $name]
    if {[is_spare $inst] && ![is_tie $inst] && $name ni $eco::used} {
        puts "ECO: error: spare $name is rewired but not declared with spare_use"
        incr faults
    }
}
foreach name $eco::used {
    if {![dict exists $rewired $name]} {
        puts "ECO: error: spare $name is declared but not rewired"
        incr faults
    }
}

# Check each touched net's drivers
# A net keeps one driver, a cell output or an input port, once it has loads,
# and a new net needs both.
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[$net isSpecial]} {
        puts "ECO: error: supply net $name changed"
        incr faults
        continue
    }
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr loads
        } else {
            incr drivers
        }
    }
    if {$drivers > 1 || ($loads > 0 && $drivers == 0)} {
        puts "ECO: error: net $name has $drivers drivers and $loads loads"
        incr faults
    }
    if {![dict exists $net_names $name] && ($drivers != 1 || $loads == 0)} {
        puts "ECO: error: new net $name has $drivers drivers and $loads loads"
        incr faults
    }
}
if {$faults > 0} {
    error "ECO: the change breaks $faults rules of a spare-cell rewiring"
}

# Report the used spares' inputs
# An input left on its tie net is named, since a used gate normally reads
# every input from the logic.
foreach name $eco::used {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set driver [$net getFirstOutput]
        set tied [expr {$driver ne "NULL" && [is_tie [$driver getInst]]}]
        puts [format "ECO: spare pin %s/%s on %s%s" $name [[$iterm getMTerm] getName] [$net getName] \
            [expr {$tied ? " (still tied)" : ""}]]
    }
}

# Take the wires off the touched nets
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts "ECO: touched net $name, [llength [$net getITerms]] cell pins and [llength [$net getBTerms]] ports"
}
puts "ECO: [dict size $rewired] cells rewired, [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $eco_dir/metal_eco_congestion.rpt

# Route the touched nets
# The fill stays, and the router works around it.
set misread [count_misread_wires $block]
if {$misread > 0} {
    error "ECO: $misread nets have wires that the detailed router misreads (DRT-1010)"
}
set eco_route_iterations 10
if {[info exists ::env(ECO_ROUTE_ITERATIONS)]} {
    set eco_route_iterations $::env(ECO_ROUTE_ITERATIONS)
}
detailed_route -droute_end_iter $eco_route_iterations -output_drc $eco_dir/metal_eco_drc.rpt -verbose 1
set violations [route_violations $eco_dir/metal_eco_drc.rpt]
puts "ECO: $violations routing violations after detailed routing"

# Check antennas and the cells once more
set antenna_nets [check_antennas -report_file $eco_dir/metal_eco_antenna.rpt]
puts "ECO: $antenna_nets nets break antenna rules"
check_places $block $places_before "by routing"
if {$violations > 0 || $antenna_nets > 0} {
    write_db $eco_dir/metal_eco_failed.odb
    error "ECO: $violations routing violations and $antenna_nets antenna nets left, see $eco_dir/metal_eco_failed.odb"
}
puts "ECO: done in [expr {[clock seconds] - $start}] s"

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
write_def $eco_dir/6_final.def
write_verilog -remove_cells $physical_only $eco_dir/6_final.v
write_verilog -include_pwr_gnd $eco_dir/6_final_pg.v
write_db $eco_dir/6_final.odb
