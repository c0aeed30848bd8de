# Clock tree check

# Use two threads unless told
if {![info exists ::env(NUM_THREADS)]} {
    set ::env(NUM_THREADS) 2
}
source flow/common.tcl

# Bounds
# Port-register spread and clock fanout are reported only, since sign-off
# judges both.
set port_spread_bound 0.5
set fanout_limit 8
# The limit is held on every clock net, not only at the sinks
set clock_slew_limit 0.30
set aspect_range {3.5 4.5}
set lead_tolerance 0.2

# Read the kit and macro views at both corners
read_corner_libraries

# Read the database, or the one that ODB names
if {[info exists ::env(ODB)]} {
    set database $::env(ODB)
} else {
    set database $build_dir/5_cts.odb
}
if {![file exists $database]} {
    error "Clock tree: no database $database"
}
puts "Clock tree: reading $database"
read_db $database
set block [ord::get_db_block]

# Read the constraints with the tree's latencies
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]

# Annotate the wires: the SPEF files that SPEF names (one, or slow and fast), else estimates
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    set spef_files $::env(SPEF)
    if {[llength $spef_files] == 1} {
        puts "Clock tree: reading $spef_files for both corners, each with its capacitance scale"
        foreach corner $::corner_names {
            read_corner_spef $spef_files $corner
        }
    } elseif {[llength $spef_files] == 2} {
        foreach corner {slow fast} file $spef_files {
            puts "Clock tree: reading $file for the $corner corner"
            read_spef -corner $corner $file
        }
    } else {
        error "Clock tree: SPEF names [llength $spef_files] files, not one or two"
    }
} else {
    puts "Clock tree: estimating parasitics from placement"
    set_wire_parasitics
    estimate_parasitics -placement
}
sta::worst_slack_cmd max

# Report a line to the console and the report file
set report_file $build_dir/clock_tree_check.txt
set report [open $report_file w]
proc say {line} {
    puts $line
    puts $::report $line
}
set misses 0
proc miss {message} {
    say "MISS: $message"
    incr ::misses
}

# Tell whether an instance drives a clock, as buffers, inverters and clock gates do
proc drives_clock {inst} {
    set pins [$inst pin_iterator]
    set found 0
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[get_property $pin direction] eq "output" && [sta::is_clock $pin]} {
            set found 1
        }
    }
    $pins finish
    return $found
}

# Find the latency of the rising edge at a pin: {clock {corner ns}}
# Each corner's figure is the midpoint of the early and late arrival, as the
# port budgets count it, so the 5% derates cancel.
proc rise_latency {pin} {
    set vertex [lindex [$pin vertices] 0]
    set arrivals {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\d+ (\S+) \^(?:min|max) (\S+) ([\^v]) \(clock prop} [$path tag] - corner clock edge]} {
                continue
            }
            set edge_time [[sta::find_clock $clock] time [expr {$edge eq "^" ? "rise" : "fall"}]]
            dict lappend arrivals [list $clock $corner] [expr {1e9 * ([$path arrival] - $edge_time)}]
        }
        $paths finish
    }
    set latency {}
    dict for {key values} $arrivals {
        set middle [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
        dict set latency {*}$key $middle
    }
    return $latency
}

proc mean {values} {
    return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

# Measure every register clock pin; macros and clock gates apart
# Spare cells (named spare_*) are left out, since a spare flop's clock pin is
# tied off and has no arrival.
puts "Clock tree: measuring clock pin arrivals"
set register_latency {}
set macro_latency {}
set macro_insts {}
foreach pin [sta::all_registers -clock_pins] {
    set inst [$pin instance]
    set name [get_full_name $inst]
    if {[string match *spare_* $name]} {
        continue
    }
    if {[get_property $inst ref_name] in $macro_masters} {
        dict set macro_latency $name [$pin port_name] [rise_latency $pin]
        dict set macro_insts $name $inst
    } elseif {![drives_clock $inst]} {
        dict set register_latency $name [rise_latency $pin]
    }
}
# Count the spare flops left out
set spare_flops 0
foreach inst [$block getInsts] {
    if {[string match *spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
        incr spare_flops
    }
}
puts "Clock tree: [dict size $register_latency] registers, [dict size $macro_latency] macros, $spare_flops spare flip-flops left out"

# Gather each clock's register latencies by corner
set clocks {det_clk hclk}
set corners {slow fast}
foreach clock $clocks {
    foreach corner $corners {
        set times($clock,$corner) {}
    }
}
dict for {name latency} $register_latency {
    dict for {clock by_corner} $latency {
        dict for {corner time} $by_corner {
            lappend times($clock,$corner) $time
        }
    }
}

# Find the port registers
# test_mode, scan_en, pwr_good and det_rst_n have a delay limit in place of a
# clocked budget, and scan_en reaches every scan flop, so they are left out.
set unbudgeted {test_mode scan_en pwr_good det_rst_n}
set budgeted_inputs {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ni $unbudgeted && ![sta::is_clock_src [sta::get_port_pin_error port $name]]} {
        lappend budgeted_inputs $port
    }
}
set port_registers {}
foreach inst [concat \
    [get_fanout -from $budgeted_inputs -endpoints_only -only_cells] \
    [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
    set name [get_full_name $inst]
    if {[dict exists $register_latency $name]} {
        dict set port_registers $name 1
    }
}
puts "Clock tree: [dict size $port_registers] port registers from [llength $budgeted_inputs] inputs and [llength [all_outputs]] outputs"

# Report insertion delay, skew and the port registers' spread
say "Clock tree check of $database"
say ""
say "Insertion delay at register clock pins (ns)"
say [format "%-8s %-5s %9s %7s %7s %7s %7s %9s %11s" clock corner registers min mean max skew port_regs port_spread]
foreach clock $clocks {
    foreach corner $corners {
        set values $times($clock,$corner)
        if {[llength $values] == 0} {
            miss "$clock reaches no register at the $corner corner"
            continue
        }
        set average [mean $values]
        set early [tcl::mathfunc::min {*}$values]
        set late [tcl::mathfunc::max {*}$values]
        set spread 0.0
        set count 0
        set worst ""
        dict for {name unused} $port_registers {
            set latency [dict get $register_latency $name]
            if {![dict exists $latency $clock $corner]} {
                continue
            }
            incr count
            set offset [expr {abs([dict get $latency $clock $corner] - $average)}]
            if {$offset >= $spread} {
                set spread $offset
                set worst $name
            }
        }
        say [format "%-8s %-5s %9d %7.3f %7.3f %7.3f %7.3f %9d %11.3f" \
            $clock $corner [llength $values] $early $average $late [expr {$late - $early}] $count $spread]
        if {$count == 0} {
            miss "$clock has no port register at the $corner corner"
        } elseif {$spread > $port_spread_bound} {
            miss [format "%s port register %s is %.3f ns from the mean at the %s corner, over %.3f" \
                $clock $worst $spread $corner $port_spread_bound]
        }
    }
}

say "Spare flip-flops left out: $spare_flops"

# Relate each macro's clock pins to the mean of its capture registers
say ""
say [format "Macro clock pins against their capture registers (ns, negative is ahead; about -%.1f at slow)" $macro_clock_lead]
say [format "%-28s %-6s %9s %7s %7s" macro pin registers slow fast]
foreach inst [lsort -dictionary [dict keys $macro_latency]] {
    set captures {}
    set pins [[dict get $macro_insts $inst] pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {![string match {[AB]_DOUT*} [$pin port_name]]} {
            continue
        }
        set loads [$pin connected_pin_iterator]
        while {[$loads has_next]} {
            set load [$loads next]
            set reader [get_full_name [$load instance]]
            if {[string match u_core.*dout_q* $reader] && [dict exists $register_latency $reader]} {
                lappend captures $reader
            }
        }
        $loads finish
    }
    $pins finish
    set captures [lsort -unique $captures]
    if {[llength $captures] == 0} {
        miss "$inst has no capture register"
        continue
    }
    foreach pin_name {A_CLK B_CLK} {
        if {![dict exists $macro_latency $inst $pin_name]} {
            continue
        }
        set row [format "%-28s %-6s %9d" $inst $pin_name [llength $captures]]
        set unclocked 0
        foreach corner $corners {
            set values {}
            foreach reader $captures {
                if {[dict exists $register_latency $reader det_clk $corner]} {
                    lappend values [dict get $register_latency $reader det_clk $corner]
                }
            }
            if {[llength $values] == 0 || ![dict exists $macro_latency $inst $pin_name det_clk $corner]} {
                append row [format " %7s" none]
                incr unclocked
                continue
            }
            set offset [expr {[dict get $macro_latency $inst $pin_name det_clk $corner] - [mean $values]}]
            append row [format " %7.3f" $offset]
            if {$corner eq "slow" && abs(-$offset - $macro_clock_lead) > $lead_tolerance} {
                lappend lead_misses [format "%s %s leads by %.3f ns" $inst $pin_name [expr {-$offset}]]
            }
        }
        say $row
        if {$unclocked > 0} {
            miss "$inst $pin_name or its capture registers have no det_clk arrival"
        }
    }
}

if {[info exists lead_misses]} {
    miss [format "%d macro clock pins off the %.1f ns lead by over %.1f ns, such as %s" \
        [llength $lead_misses] $macro_clock_lead $lead_tolerance [lindex $lead_misses 0]]
}

# Find the worst slow-corner transition at a pin, rising or falling, in ns
# The figure is read from the slew report string of the slow scene, since a
# vertex's own slew is the worst over both corners.
set slow_scene [sta::find_scenes slow]
proc slow_transition {pin} {
    set worst 0.0
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            set worst [expr {max($worst, [$vertex slew_scenes_string $edge $::slow_scene max 0 6])}]
        }
    }
    return $worst
}

# Walk every net of the clock trees
# Each tree is traced from its port along the nets and through every cell
# whose output carries the clock (buffers, inverters, delay cells, clock
# gates), down to the register and macro clock pins. Each net's transition is
# the worst of its driver and load pins.
set clock_nets 0
set widest 0
set widest_net ""
set crowded {}
set net_transitions {}
foreach clock $clocks {
    set drivers [list [sta::get_port_pin_error port $clock]]
    set visited {}
    while {[llength $drivers] > 0} {
        set drivers [lassign $drivers driver]
        if {[dict exists $visited $driver]} {
            continue
        }
        dict set visited $driver 1
        set loads 0
        set transition [slow_transition $driver]
        set connected [$driver connected_pin_iterator]
        while {[$connected has_next]} {
            set pin [$connected next]
            if {$pin eq $driver || ![$pin is_load]} {
                continue
            }
            incr loads
            set transition [expr {max($transition, [slow_transition $pin])}]
            set inst [$pin instance]
            if {[get_property $inst ref_name] ni $macro_masters && [drives_clock $inst]} {
                set outputs [$inst pin_iterator]
                while {[$outputs has_next]} {
                    set output [$outputs next]
                    if {[get_property $output direction] eq "output" && [sta::is_clock $output]} {
                        lappend drivers $output
                    }
                }
                $outputs finish
            }
        }
        $connected finish
        set net [expr {[$driver net] eq "NULL" ? [get_full_name $driver] : [get_full_name [$driver net]]}]
        set cell [expr {[$driver is_top_level_port] ? "port" : [get_property [$driver instance] ref_name]}]
        lappend net_transitions [list $net $clock $transition $loads $cell [get_full_name $driver]]
        incr clock_nets
        if {$loads > $widest} {
            set widest $loads
            set widest_net $net
        }
        if {$loads > $fanout_limit} {
            lappend crowded "$net ($loads)"
        }
    }
}
say ""
say "Clock nets: $clock_nets, largest fanout $widest on $widest_net (limit $fanout_limit)"
if {[llength $crowded] > 0} {
    say "note: [llength $crowded] clock nets over a fanout of $fanout_limit, such as [lrange $crowded 0 4]"
}

# Report the worst transition of each tree
set net_transitions [lsort -real -decreasing -index 2 $net_transitions]
say ""
say [format "Clock net transition at the slow corner, driver and load pins (ns, limit %.2f)" $clock_slew_limit]
say [format "%-8s %6s %10s %-40s %s" clock nets transition worst_net driver_cell]
foreach clock $clocks {
    set members [lsearch -all -inline -exact -index 1 $net_transitions $clock]
    if {[llength $members] == 0} {
        miss "$clock tree has no nets"
        continue
    }
    lassign [lindex $members 0] net - transition - cell
    say [format "%-8s %6d %10.3f %-40s %s" $clock [llength $members] $transition $net $cell]
}

say ""
say "Worst clock nets (ns)"
say [format "%-40s %-8s %10s %6s %s" net clock transition loads driver_cell]
foreach entry [lrange $net_transitions 0 9] {
    say [format "%-40s %-8s %10.3f %6d %s" {*}[lrange $entry 0 4]]
}

# Hold the transition limit
set slow_nets {}
foreach entry $net_transitions {
    lassign $entry net clock transition - cell driver
    if {$transition > $clock_slew_limit} {
        lappend slow_nets [format "%s from %s (%s) at %.3f ns" $net $driver $cell $transition]
    }
}
if {[llength $slow_nets] > 0} {
    miss [format "%d clock nets over a transition of %.2f ns: %s" \
        [llength $slow_nets] $clock_slew_limit [join [lrange $slow_nets 0 4] ", "]]
}

# Measure the outline and the utilisation of cells and macros
# Fill and decap cells (LEF class CORE SPACER), well taps and end caps are
# physical only and left out. Antenna diodes count as cells, as sign-off
# counts them. The utilisation is reported only.
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
set cell_area 0.0
set macro_area 0.0
set physical_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set type [$master getType]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
        set physical_area [expr {$physical_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
say ""
say [format "Die: %.1f x %.1f um, aspect %.2f (about 4, bounds %.1f to %.1f)" \
    [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] $aspect {*}$aspect_range]
say [format "Core: %.0f um2, cells %.0f um2, macros %.0f um2, fill and decap %.0f um2 left out" \
    $core_area $cell_area $macro_area $physical_area]
say [format "Core utilisation: %.1f%% by cells and macros (52%% of the synthesised netlist when the outline was fixed)" \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
if {$aspect < [lindex $aspect_range 0] || $aspect > [lindex $aspect_range 1]} {
    miss [format "die aspect %.2f outside %.1f to %.1f" $aspect {*}$aspect_range]
}

say ""
say "Clock tree: $misses misses"
close $report
puts "Clock tree: wrote $report_file"
if {$misses > 0} {
    exit 1
}
