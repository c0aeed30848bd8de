# Falcon-SISO ECO: clock bounds, sourced by the ECO stage before hold repair

# Hold the macro leads and the port registers to their bounds
# The clock edits above move arrivals that the tree had set. In run 22 the
# port register u_smp_ingress.tail_data[21] ended 0.50008 ns after the mean
# of det_clk's 203 port registers at slow (sign-off's bound 0.5 ns) and
# u_bm1's A_CLK 0.584 ns ahead of its registers (0.8 +/- 0.2 ns), and no
# step after the tree looked at either. On this pass's timing:
# - a macro clock pin that leads by less than the lead's floor and its
#   margin, behind a trim buffer, loses that buffer. The first pass reads
#   the leads with its new clock buffers on the placement estimate and takes
#   out one trim a pin at most; the second reads every clock net as routed
#   and takes out trims one by one, each adding its own delay to the lead,
#   until the lead reaches the floor. In run 23 one trim out of u_smp3's
#   A_CLK took the lead from 0.508 ns only to 0.599 ns, with three trims of
#   the tree stage left ahead of it;
# - a port register over the port bound from its clock's mean arrival moves
#   to the clock net within 200 um (else 400 um), of its own gated branch and
#   supply, whose sinks arrive nearest the mean, one with a free load within
#   the fanout limit. The nets are the leaves and every level above them up
#   to the branch's clock gate, since a gated branch can arrive late as a
#   whole: in run 33b every leaf near the sample ingress arrived 0.50 to
#   0.65 ns after the mean, and the level two above them 0.18 ns after it.
#   The registers furthest from the mean choose first, because the nets above
#   the leaves have few free loads.
# A port register is measured from the mean of all its clock's flip-flops,
# as sign-off and the clock-tree check measure it. With port_mean set to
# ports, the mean of the port registers alone serves instead.
set lead_floor [expr {$macro_clock_lead - 0.2 + 0.05}]
if {![info exists port_bound]} {
    set port_bound 0.38
}
if {![info exists port_mean]} {
    set port_mean registers
}
set port_reach [ord::microns_to_dbu 200]
set port_cluster_reach [ord::microns_to_dbu 100]
set port_buffer_cell sg13g2_buf_8
set port_buffer_delay 0.15
set port_leaf_bound 0.45
set port_leaf_count 0
if {![info exists port_buffers]} {
    set port_buffers 1
}
set bound_changes 0
# Arrivals are read from the timer's cache, so time first
sta::find_timing

# The clock gate or port at the head of a clock net's branch
# A register may only move to a leaf of its own gated branch, since another
# gate's leaf would clock it on another enable.
proc branch_head {net} {
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [lmap bterm [$net getBTerms] {$bterm getName}]
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] in $::clock_gate_cells || [$inst findITerm A] eq "NULL" ||
            [[$inst findITerm A] getNet] eq "NULL"} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
}
# Order port registers by their distance from the mean, furthest first
proc by_offset {arrivals mean first second} {
    set first_offset [expr {abs([dict get $arrivals [$first getName]] - $mean)}]
    set second_offset [expr {abs([dict get $arrivals [$second getName]] - $mean)}]
    if {$first_offset > $second_offset} {
        return -1
    }
    return [expr {$first_offset < $second_offset}]
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![string match *CLK [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set lead [expr {[mean_arrival [capture_registers $inst]] - [pin_arrival $iterm]}]
        set removals 0
        while {$lead < $lead_floor && ($removals == 0 || !$eco_first_pass)} {
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver eq "NULL" || ![string match *macro_clock_trim_* [[$driver getInst] getName]] ||
                [llength [[$iterm getNet] getITerms]] != 2} {
                break
            }
            set trim [$driver getInst]
            if {!$eco_first_pass} {
                set step [expr {[pin_arrival [$trim findITerm X]] - [pin_arrival [$trim findITerm A]]}]
            }
            set feed [[$trim findITerm A] getNet]
            set trim_net [$iterm getNet]
            lappend changed_nets [$trim_net getName]
            $iterm disconnect
            lappend removed_cells [$trim getName]
            odb::dbInst_destroy $trim
            odb::dbNet_destroy $trim_net
            $iterm connect $feed
            lappend changed_nets [$feed getName]
            incr bound_changes
            puts [format "ECO: %s %s led by %.3f ns, its trim buffer taken out" [$inst getName] [[$iterm getMTerm] getName] $lead]
            incr removals
            if {!$eco_first_pass} {
                set lead [expr {$lead + $step}]
            }
        }
    }
}
set budgeted_ports {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {test_mode scan_en pwr_good det_rst_n} &&
        ![sta::is_clock_src [sta::get_port_pin_error port [get_full_name $port]]]} {
        lappend budgeted_ports $port
    }
}
set port_registers [dict create]
foreach inst [concat [get_fanout -from $budgeted_ports -endpoints_only -only_cells] \
        [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
    set db_inst [sta::sta_to_db_inst $inst]
    if {$db_inst ne "NULL" && [[$db_inst getMaster] isSequential] && [$db_inst findITerm CLK] ne "NULL"} {
        # The database escapes a name's brackets, the timer does not
        dict set port_registers [string map {\\ ""} [$db_inst getName]] $db_inst
    }
}
foreach clock [all_clocks] {
    set members {}
    foreach register [all_registers -clock $clock] {
        set name [string map {\\ ""} [get_full_name $register]]
        if {[dict exists $port_registers $name]} {
            lappend members [dict get $port_registers $name]
        }
    }
    if {[llength $members] < 2} {
        continue
    }
    set arrivals [dict create]
    foreach member $members {
        dict set arrivals [$member getName] [pin_arrival [$member findITerm CLK]]
    }
    if {$port_mean eq "registers"} {
        set flop_arrivals {}
        foreach register [all_registers -clock $clock] {
            set db_inst [sta::sta_to_db_inst $register]
            if {$db_inst eq "NULL" || [[$db_inst getMaster] isBlock] || [string match *spare_* [$db_inst getName]] ||
                [$db_inst findITerm CLK] eq "NULL" || [$db_inst findITerm GCLK] ne "NULL" ||
                [[$db_inst findITerm CLK] getNet] eq "NULL"} {
                continue
            }
            lappend flop_arrivals [pin_arrival [$db_inst findITerm CLK]]
        }
        set mean [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals]}]
    } else {
        set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    }
    # Leaf nets of this clock: their registers' mean arrival and free loads
    set leaves [dict create]
    foreach register [all_registers -clock $clock] {
        set db_inst [sta::sta_to_db_inst $register]
        if {$db_inst eq "NULL" || [$db_inst findITerm CLK] eq "NULL" || [[$db_inst findITerm CLK] getNet] eq "NULL"} {
            continue
        }
        set net [[$db_inst findITerm CLK] getNet]
        if {[dict exists $leaves [$net getName]] || [$net getFirstOutput] eq "NULL"} {
            continue
        }
        set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $sinks] < 8} {
            dict set leaves [$net getName] [list $net [$net getFirstOutput] [mean_arrival_pins $sinks] [branch_head $net]]
        }

        # Add the clock nets above the leaf
        while 1 {
            set buffer [[$net getFirstOutput] getInst]
            if {[[$buffer getMaster] getName] ni $::clock_buffers || [$buffer findITerm A] eq "NULL" ||
                [[$buffer findITerm A] getNet] eq "NULL" || [[[$buffer findITerm A] getNet] getFirstOutput] eq "NULL"} {
                break
            }
            set net [[$buffer findITerm A] getNet]
            if {[[[[$net getFirstOutput] getInst] getMaster] getName] ni $::clock_buffers} {
                break
            }
            set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            if {![dict exists $leaves [$net getName]] && [llength $sinks] < 8} {
                dict set leaves [$net getName] [list $net [$net getFirstOutput] [mean_arrival_pins $sinks] [branch_head $net]]
            }
        }
    }
    set members [lsort -command [list by_offset $arrivals $mean] $members]
    set unplaced {}
    foreach member $members {
        lappend unplaced $member [expr {[dict get $arrivals [$member getName]] - $mean}]
    }

    # Give the registers furthest out a leaf of their own
    # Up to eight of them within the cluster reach take a new buffer, fed
    # from the net of their branch whose arrival plus one buffer lies nearest
    # the mean. That takes one free load of a net above the leaves for eight
    # registers, where moving them would take eight. The ECO passes before
    # the last one do this, because their hold repair follows.
    set taken [dict create]
    foreach {member offset} $unplaced {
        if {!$port_buffers || abs($offset) <= $port_leaf_bound} {
            break
        }
        if {[dict exists $taken [$member getName]]} {
            continue
        }
        lassign [$member getLocation] x y
        set head [branch_head [[$member findITerm CLK] getNet]]
        set cluster {}
        foreach {other other_offset} $unplaced {
            lassign [$other getLocation] other_x other_y
            if {abs($other_offset) > $port_bound && ($other_offset > 0) == ($offset > 0) && [llength $cluster] < 8 && ![dict exists $taken [$other getName]] &&
                abs($other_x - $x) + abs($other_y - $y) <= $port_cluster_reach &&
                [branch_head [[$other findITerm CLK] getNet]] eq $head && [$other getGroup] eq [$member getGroup]} {
                lappend cluster $other
            }
        }
        set best ""
        dict for {name leaf} $leaves {
            lassign $leaf net driver arrival leaf_head
            lassign [$driver getAvgXY] found driver_x driver_y
            if {$leaf_head ne $head || abs($driver_x - $x) + abs($driver_y - $y) > 2 * $port_reach ||
                [[$driver getInst] getGroup] ne [$member getGroup]} {
                continue
            }
            set distance [expr {abs($arrival + $port_buffer_delay - $mean)}]
            if {$distance < abs($offset) - 0.1 && ($best eq "" || $distance < [lindex $best 1])} {
                set best [list $name $distance]
            }
        }
        if {$best eq ""} {
            continue
        }
        lassign $best name distance
        lassign [dict get $leaves $name] feed unused feed_arrival
        set xs [lmap register $cluster {lindex [$register getLocation] 0}]
        set ys [lmap register $cluster {lindex [$register getLocation] 1}]
        set buffer_name port_leaf_${eco_input}_$port_leaf_count
        set old_nets [lmap register $cluster {[[$register findITerm CLK] getNet] getName}]
        buffer_clock_loads $block $port_buffer_cell $feed [lmap register $cluster {$register findITerm CLK}] $buffer_name \
            [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
            [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        lappend changed_nets {*}$old_nets $name ${buffer_name}_net
        foreach register $cluster {
            dict set taken [$register getName] 1
        }
        if {[llength [$feed getITerms]] >= 9} {
            dict unset leaves $name
        }
        if {[llength $cluster] < 8} {
            set buffer [$block findInst $buffer_name]
            dict set leaves ${buffer_name}_net [list [$block findNet ${buffer_name}_net] [$buffer findITerm X] \
                [expr {$feed_arrival + $port_buffer_delay}] $head]
        }
        incr port_leaf_count
        incr bound_changes
        puts [format "ECO: %d port registers from %.3f ns of %s's mean arrival given leaf %s on %s, about %.3f expected" \
            [llength $cluster] $offset [get_name $clock] $buffer_name $name [expr {$distance}]]
    }

    # Move each other register over the bound to a nearer clock net
    foreach member $members {
        set offset [expr {[dict get $arrivals [$member getName]] - $mean}]
        if {abs($offset) <= $port_bound || [dict exists $taken [$member getName]]} {
            continue
        }
        set clock_pin [$member findITerm CLK]
        lassign [$member getLocation] x y
        set head [branch_head [$clock_pin getNet]]
        set best ""
        foreach reach [list $port_reach [expr {2 * $port_reach}]] {
            dict for {name leaf} $leaves {
                lassign $leaf net driver arrival leaf_head
                lassign [$driver getAvgXY] found driver_x driver_y
                if {$net eq [$clock_pin getNet] || $leaf_head ne $head || abs($driver_x - $x) + abs($driver_y - $y) > $reach ||
                    [[$driver getInst] getGroup] ne [$member getGroup]} {
                    continue
                }
                set distance [expr {abs($arrival - $mean)}]
                if {$distance < abs($offset) - 0.05 && ($best eq "" || $distance < [lindex $best 1])} {
                    set best [list $name $distance $arrival]
                }
            }
            if {$best ne ""} {
                break
            }
        }
        if {$best eq ""} {
            puts [format "ECO: port register %s %.3f ns from %s's mean arrival, no nearer leaf in reach" \
                [$member getName] $offset [get_name $clock]]
            continue
        }
        lassign $best name distance arrival
        set old [$clock_pin getNet]
        set new [lindex [dict get $leaves $name] 0]
        $clock_pin disconnect
        $clock_pin connect $new
        lappend changed_nets [$old getName] $name
        if {[llength [$new getITerms]] >= 9} {
            dict unset leaves $name
        }
        incr bound_changes
        puts [format "ECO: port register %s %.3f ns from %s's mean arrival, moved to leaf %s at %.3f" \
            [$member getName] $offset [get_name $clock] $name [expr {$arrival - $mean}]]
    }

}
puts "ECO: $bound_changes clock pins moved or leaves added to hold the macro leads and port registers"
if {$bound_changes > 0} {
    estimate_parasitics -placement
    read_extraction $eco_input $changed_nets
}

# Report the port registers' spread after the moves
sta::find_timing
foreach clock [all_clocks] {
    set flop_arrivals {}
    foreach register [all_registers -clock $clock] {
        set db_inst [sta::sta_to_db_inst $register]
        if {$db_inst eq "NULL" || [[$db_inst getMaster] isBlock] || [string match *spare_* [$db_inst getName]] ||
            [$db_inst findITerm CLK] eq "NULL" || [$db_inst findITerm GCLK] ne "NULL" ||
            [[$db_inst findITerm CLK] getNet] eq "NULL"} {
            continue
        }
        lappend flop_arrivals [pin_arrival [$db_inst findITerm CLK]]
    }
    set mean [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals]}]
    set spread 0.0
    set worst ""
    foreach register [all_registers -clock $clock] {
        set name [string map {\\ ""} [get_full_name $register]]
        if {![dict exists $port_registers $name]} {
            continue
        }
        set offset [expr {abs([pin_arrival [[dict get $port_registers $name] findITerm CLK]] - $mean)}]
        if {$offset > $spread} {
            set spread $offset
            set worst $name
        }
    }
    puts [format "ECO: %s port registers within %.3f ns of the mean of its flip-flops (%s)" [get_name $clock] $spread $worst]
}
