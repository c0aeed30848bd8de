# Scan insertion

# Tell a scan flop from a clock gate, which has a scan enable too
proc is_scan_flop {inst} {
    return [expr {[$inst findITerm $::scan_data_pin] ne "NULL" && [$inst findITerm $::scan_enable_pin] ne "NULL"}]
}

# Swap every flop for its scan twin
proc replace_scan_flops {block} {
    set_dft_config -clock_mixing no_mix
    scan_replace
    set count 0
    foreach inst [$block getInsts] {
        incr count [is_scan_flop $inst]
    }
    puts "Scan: $count scan flops"
}

# Follow a clock pin back through clock gates and buffers to its port
proc clock_root {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[lsearch $::clock_gate_cells $master] >= 0} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
            set iterm [$inst findITerm A]
        } else {
            error "Scan: clock of [$inst getName] comes from logic"
        }
    }
}

# Tell whether a flop samples another clock, an asynchronous port or a constant
# The walk back passes buffers and inverters: a synchroniser that resets to 1
# is mapped to a flop that resets to 0 between two inverters, and run 16's
# chain 9 ended on such a first stage (u_cfg_sync's acknowledge), which
# sign-off's crossings check failed.
proc is_synchroniser_input {inst clock} {
    set net [[$inst findITerm D] getNet]
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[lsearch $::asynchronous_inputs [$bterm getName]] >= 0} {
                return 1
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            break
        }
        set net [[$source findITerm A] getNet]
    }
    if {[regexp {^sg13g2_tie} $master]} {
        return 1
    }
    set source_clock [$source findITerm CLK]
    return [expr {$source_clock ne "NULL" && [clock_root $source_clock] ne $clock}]
}

# Tell whether a flop has a reset: a reset or set pin that no tie cell drives
# Yosys maps a flop without a reset to a resettable one with its reset tied
# high, so the pin alone does not tell.
proc has_reset {inst} {
    foreach pin {RESET_B SET_B} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        while {1} {
            if {[llength [$net getBTerms]] > 0} {
                return 1
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                break
            }
            set source [$driver getInst]
            set master [[$source getMaster] getName]
            if {[regexp {^sg13g2_tie} $master]} {
                break
            }
            if {![regexp {^sg13g2_(buf|inv)_} $master]} {
                return 1
            }
            set net [[$source findITerm A] getNet]
        }
    }
    return 0
}

# Tell whether a flop may end a chain
# No chain ends on a synchroniser's first stage. An always-on chain ends on a
# flop with a reset too, so that its scan_out is known in either reset:
# run 32b's chains 8 and 9 ended on u_command_sync's request synchroniser and
# on the status copy, which have no asynchronous reset, and both scan_out pins
# were unknown in the first cycles of the resets and after power-up.
proc may_end_chain {inst clock scope} {
    if {[is_synchroniser_input $inst $clock]} {
        return 0
    }
    return [expr {$scope ne $::always_on_scope || [has_reset $inst]}]
}

# Order flops in bands across a slice, alternating direction, so that each link is short
proc order_by_location {insts band} {
    set band [ord::microns_to_dbu $band]
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        lappend keyed [list $inst [expr {$y / $band}] $x]
    }
    set ordered {}
    set direction -increasing
    set rows [lsort -integer -unique [lmap item $keyed {lindex $item 1}]]
    foreach row $rows {
        set members [lsearch -all -inline -index 1 -integer $keyed $row]
        foreach item [lsort $direction -integer -index 2 $members] {
            lappend ordered [lindex $item 0]
        }
        set direction [expr {$direction eq "-increasing" ? "-decreasing" : "-increasing"}]
    }
    return $ordered
}

# Find the pin that a chain's last flop must drive: the core side of the
# port's clamp for switched chains, else the port itself
proc chain_sink {block port} {
    set bterm [$block findBTerm $port]
    set driver [[$bterm getNet] getFirstOutput]
    while {$driver ne "NULL" && [regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
        set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    if {$driver ne "NULL" && [string match $::always_on_scope.*clamp* [[$driver getInst] getName]]} {
        return [[$driver getInst] findITerm $::clamp_data_pin]
    }
    return $bterm
}

# Remove a driver left with no loads, and the buffers and ties behind it
proc remove_unloaded {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return
        }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|tie)} [[$inst getMaster] getName]]} {
            return
        }
        set input [$inst findITerm A]
        set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
}

# Stitch the chains of each scope and clock by location
proc stitch_scan_chains {block report} {
    set scan_enable [[$block findBTerm $::scan_enable_port] getNet]
    foreach inst [$block getInsts] {
        if {![is_scan_flop $inst]} {
            continue
        }
        set clock [clock_root [$inst findITerm CLK]]
        set scope [lindex [split [$inst getName] .] 0]
        set key "$scope $clock"
        if {[lsearch -exact [dict keys $::scan_chains] $key] < 0} {
            error "Scan: flop [$inst getName] is in no chain ($key)"
        }
        lappend flops($key) $inst
        [$inst findITerm $::scan_enable_pin] connect $scan_enable
    }

    set file [open $report w]
    puts $file [format "%-6s %-8s %-8s %7s  %s" chain scope clock length "first and last flop"]
    dict for {key chains} $::scan_chains {
        lassign $key scope clock
        set members {}
        foreach item [lsort -integer -index 1 [lmap inst $flops($key) {list $inst [lindex [$inst getLocation] 0]}]] {
            lappend members [lindex $item 0]
        }
        set count [llength $chains]
        set total [llength $members]
        for {set slice 0} {$slice < $count} {incr slice} {
            set first [expr {$slice * $total / $count}]
            set last [expr {($slice + 1) * $total / $count - 1}]
            set chain [order_by_location [lrange $members $first $last] $::scan_band]
            set index [lindex $chains $slice]

            # End the chain on the last flop that may end it
            set end [expr {[llength $chain] - 1}]
            while {$end >= 0 && ![may_end_chain [lindex $chain $end] $clock $scope]} {
                incr end -1
            }
            if {$end < 0} {
                error "Scan: no flop of chain $index may end it"
            }
            set chain [concat [lrange $chain 0 $end-1] [lrange $chain $end+1 end] [list [lindex $chain $end]]]

            # Link scan input, flops and scan output
            set net [[$block findBTerm "scan_in\[$index\]"] getNet]
            foreach inst $chain {
                [$inst findITerm $::scan_data_pin] connect $net
                set output [$inst findITerm Q]
                set net [$output getNet]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $block "[$inst getName]_scan"]
                    $output connect $net
                }
            }
            set sink [chain_sink $block "scan_out\[$index\]"]
            set old [$sink getNet]
            $sink disconnect
            $sink connect $net
            remove_unloaded $old
            puts $file [format "%-6d %-8s %-8s %7d  %s %s" $index $scope $clock [llength $chain] \
                [[lindex $chain 0] getName] [[lindex $chain end] getName]]
        }
    }
    close $file
    set file [open $report]
    puts [read $file]
    close $file
}
