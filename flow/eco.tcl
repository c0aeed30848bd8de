# Falcon-SISO ECO on the routed database

source flow/common.tcl

# Extract a routed database in a session of its own
# Extraction orders every wire into one path with junctions and drops the
# router's patches. The detailed router then reads a turn into an extended
# end point as one diagonal segment and stops (DRT-1010), so the repair
# session keeps the wires as the router wrote them and reads this SPEF.
if {[info exists ::env(ECO_EXTRACT)]} {
    read_db $build_dir/$::env(ECO_EXTRACT).odb
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $build_dir/$::env(ECO_EXTRACT).spef
    exit
}

proc extract_in_child {name} {
    set ::env(ECO_EXTRACT) $name
    exec [info nameofexecutable] -exit -no_init -no_splash [info script] >@ stdout 2>@ stderr
    unset ::env(ECO_EXTRACT)
}

# Count the wires that the detailed router would misread
# Within one path, a turn into a point with an extension ends no segment in
# the router's reader, which joins the corner's two ends into a diagonal.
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

# Note each cell's master, place and nets, to find what repair changes
proc cell_states {block} {
    set states [dict create]
    foreach inst [$block getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend nets [[$iterm getMTerm] getName] [$net getName]
            }
        }
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
    }
    return $states
}

# Count the violations in a detailed router's report
proc route_violations {report} {
    set file [open $report]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $count
}

# Name the pass, its databases, reports and new cells
# The first pass reads the routed database, and a second one the first's,
# timed on its own extraction. The second leaves the tree as the first set it,
# and delays the clock pins of the capture registers that still fail.
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "6_route"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "6_eco"}]
set eco_first_pass [expr {$eco_input eq "6_route"}]
regsub {^6_} $eco_output {} eco_name
if {$eco_first_pass} {
    set eco_input_drc route_drc.rpt
} elseif {[file exists $build_dir/eco_antenna_drc.rpt]} {
    set eco_input_drc eco_antenna_drc.rpt
} else {
    set eco_input_drc eco_drc.rpt
}

# Extract the routed wires
set start [clock seconds]
extract_in_child $eco_input
puts "ECO: extraction took [expr {[clock seconds] - $start}] s"

read_corner_libraries
read_db $build_dir/$eco_input.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_wire_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Take out chains of repair buffers that only add delay
# Setup repair on the global routes strings single-load buffers side by side:
# run 16's worst path ran through twelve sg13g2_buf_1 in a row within 30 um,
# 1.3 ns. remove_buffers stopped the tool in the global router's net removal,
# so each chain's loads move to its input net here, before the router is
# loaded, and the chain's cells and nets are deleted. A chain that spans more
# than the limit may be repeating a long wire and stays.
set chain_span_limit 40000
proc chain_next {inst} {
    if {![string match rebuffer* [$inst getName]]} {
        return ""
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return ""
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
        return ""
    }
    set next [[lindex $loads 0] getInst]
    if {![string match rebuffer* [$next getName]]} {
        return ""
    }
    return $next
}
proc delay_chains {block span_limit} {
    set chains {}
    foreach inst [$block getInsts] {
        if {![string match rebuffer* [$inst getName]]} {
            continue
        }
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        if {$driver ne "NULL" && [chain_next [$driver getInst]] eq $inst} {
            continue
        }
        set chain [list $inst]
        set cell $inst
        while {[set cell [chain_next $cell]] ne ""} {
            lappend chain $cell
        }
        if {[llength $chain] < 3} {
            continue
        }
        set xs [lmap cell $chain {lindex [$cell getLocation] 0}]
        set ys [lmap cell $chain {lindex [$cell getLocation] 1}]
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$span <= $span_limit} {
            lappend chains $chain
        }
    }
    return $chains
}
set removed_cells {}
set chain_nets {}
set chains [delay_chains $block $chain_span_limit]
foreach chain $chains {
    set input_net [[[lindex $chain 0] findITerm A] getNet]
    set output_net [[[lindex $chain end] findITerm X] getNet]
    foreach iterm [$output_net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $input_net
        }
    }
    set dead_nets {}
    foreach cell $chain {
        lappend dead_nets [[$cell findITerm X] getNet]
        lappend removed_cells [$cell getName]
        odb::dbInst_destroy $cell
    }
    foreach net $dead_nets {
        odb::dbNet_destroy $net
    }
    lappend chain_nets [$input_net getName]
}
puts "ECO: [llength $chains] chains of repair buffers removed, [llength $removed_cells] cells"

# Time the extracted wires, and a net that repair changes on its pins' places
# A changed net is estimated as placement estimates it, short of the detours
# that the router may take again; the extraction of the final database shows them.
remove_fillers
estimate_parasitics -placement
read_extraction $eco_input
report_timing_summary $build_dir/${eco_name}_timing_before.txt

# Find the registers that a clock port reaches, through buffers and gates
proc clock_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {![$iterm isInputSignal] || [$master isBlock]} {
                continue
            }
            if {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm GCLK] eq "NULL"} {
                lappend sinks $iterm
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $sinks
}

# Pull the always-on registers toward the mean clock arrival
# The tree balances the always-on branch, a chain of delay buffers from the
# det_clk port, against the core clock gate's branch on the placement
# estimate. Routed, run 16's always-on registers arrived 0.64 ns after the
# mean of all registers at the slow corner, over the 0.5 ns that a port
# register may lie from it. Buffers come out of the chain until its latest
# register is within 0.35 ns, and its earliest no more than 0.4 ns ahead.
# The chain starts behind the port's own buffer.
set port_net [[$block findBTerm det_clk] getNet]
set port_loads [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
if {[llength $port_loads] == 1 && [[$port_loads getInst] findITerm X] ne "NULL"} {
    set port_net [[[$port_loads getInst] findITerm X] getNet]
}
set delay_chain {}
set net $port_net
while 1 {
    set next ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match delaybuf_* [[$iterm getInst] getName]]} {
            set next [$iterm getInst]
        }
    }
    if {$next eq ""} {
        break
    }
    lappend delay_chain $next
    set net [[$next findITerm X] getNet]
    if {[llength [$net getITerms]] != 2} {
        break
    }
}
sta::find_timing
set all_arrivals [lmap iterm [clock_sinks $port_net] {pin_arrival $iterm}]
set mean_all [expr {[tcl::mathop::+ {*}$all_arrivals] / [llength $all_arrivals]}]
set chain_arrivals [lmap iterm [clock_sinks [[[lindex $delay_chain end] findITerm X] getNet]] {pin_arrival $iterm}]
set late [expr {[tcl::mathfunc::max {*}$chain_arrivals] - $mean_all}]
set early [expr {[tcl::mathfunc::min {*}$chain_arrivals] - $mean_all}]
set chain_delay [expr {([pin_arrival [[lindex $delay_chain end] findITerm X]] - [pin_arrival [[lindex $delay_chain 0] findITerm A]]) / [llength $delay_chain]}]
set removable [expr {max(0, int(ceil(($late - 0.35) / $chain_delay)))}]
while {$removable > 0 && $early - $removable * $chain_delay < -0.4} {
    incr removable -1
}
set removable [expr {min($removable, [llength $delay_chain] - 2)}]
puts [format "ECO: always-on registers %.3f to %.3f ns from the mean arrival, %d delay buffers of %.3f ns, %d taken out" \
    $early $late [llength $delay_chain] $chain_delay $removable]
if {$removable > 0} {
    set keep [lindex $delay_chain 0]
    set survivor [[$keep findITerm X] getNet]
    set resume [lindex $delay_chain [expr {$removable + 1}]]
    [$resume findITerm A] disconnect
    foreach cell [lrange $delay_chain 1 $removable] {
        set net [[$cell findITerm X] getNet]
        lappend removed_cells [$cell getName]
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
    }
    [$resume findITerm A] connect $survivor
    lappend chain_nets [$survivor getName]
}

# Note the cells, and load the global routes for incremental routing
set before [cell_states $block]
global_route -start_incremental

# Mark the chains' input nets for the router
# Their loads moved before the router was loaded, so one load of each is
# connected again to tell it.
foreach name $chain_nets {
    set net [$block findNet $name]
    set load [lindex [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    $load disconnect
    $load connect $net
}
set changed_nets $chain_nets

# Split the clock tree nets whose far loads see over the net limit
# Every clock net is held to 0.30 ns of transition at the slow corner. A few
# branches of the tree span 450 um with eight buffer loads (run 21: 0.31 ns
# at the far ones). Their loads go behind two buffers, one for each half
# along the longer side, so that every load keeps the same depth. The cut
# falls where the wider half is narrowest: run 23's first pass cut four
# loads two and two and left one half 570 um wide (0.376 ns). Each
# buffer stands halfway between the net's driver and its half's centre, so
# that a long trunk is cut as well as the spread of the loads: in run 22 the
# buffers stood at the halves' centres and left core_clk's trunk from the
# south strip whole (0.559 ns). A second round splits what the first left
# over the limit, on the timing of the first. Both ECO passes split.
# The split nets are timed before the macro pins' leads are read: in run 22
# the first pass trimmed the macro pins on the timing before the split of
# clknet_3_6_0_macro_clk, whose new level then delayed them again, and
# u_bm1's A_CLK ended 0.584 ns ahead of its registers, under the 0.6 ns that
# the lead keeps.
set clock_net_slew_limit 0.28
for {set split_round 1} {$split_round <= 2} {incr split_round} {
    # The pins' slews are read from the timer's cache, so time first
    sta::find_timing
    set split_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0 || [$net getFirstOutput] eq "NULL"} {
            continue
        }
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] < 2} {
            continue
        }
        set worst 0.0
        foreach iterm $loads {
            set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        if {$worst > $clock_net_slew_limit} {
            lappend split_nets [list $net $loads $worst]
        }
    }
    foreach entry $split_nets {
        lassign $entry net loads worst
        lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
        set placed [lmap iterm $loads {list $iterm {*}[lrange [$iterm getAvgXY] 1 2]}]
        set xs [lmap item $placed {lindex $item 1}]
        set ys [lmap item $placed {lindex $item 2}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
        set placed [lsort -integer -index $axis $placed]
        # Cut the sorted loads where the wider half is narrowest
        set half 1
        set narrowest ""
        for {set cut 1} {$cut < [llength $placed]} {incr cut} {
            set width 0
            foreach members [list [lrange $placed 0 $cut-1] [lrange $placed $cut end]] {
                set xs [lmap item $members {lindex $item 1}]
                set ys [lmap item $members {lindex $item 2}]
                set width [expr {max($width, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
            }
            if {$narrowest eq "" || $width < $narrowest} {
                set narrowest $width
                set half $cut
            }
        }
        set index 0
        foreach members [list [lrange $placed 0 $half-1] [lrange $placed $half end]] {
            set count [llength $members]
            set x [expr {[tcl::mathop::+ {*}[lmap item $members {lindex $item 1}]] / double($count)}]
            set y [expr {[tcl::mathop::+ {*}[lmap item $members {lindex $item 2}]] / double($count)}]
            buffer_clock_loads $block $clock_root_buffer $net [lmap item $members {lindex $item 0}] \
                ${eco_name}_clock_split_[llength $changed_nets]_$index \
                [expr {round(($driver_x + $x) / 2)}] [expr {round(($driver_y + $y) / 2)}]
            incr index
        }
        lappend changed_nets [$net getName]
        puts [format "ECO: round %d, clock net %s split, %d loads, worst transition %.3f ns" \
            $split_round [$net getName] [llength $loads] $worst]
    }
    if {[llength $split_nets] == 0} {
        break
    }
    estimate_parasitics -placement
    read_extraction $eco_input $changed_nets
}

# Delay the macro clock pins that lead their registers by too much
# Routing adds less delay to some macro branches than the tree's allowance:
# run 16's routed u_bm0 and u_bm3 pins led by 1.02 to 1.07 ns against 0.8.
# A buffer goes between each such pin and its leaf net.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend macro_clock_pins [list $inst $iterm]
        }
    }
}
# Both passes trim: in run 23b the first pass's splits and trims left
# u_ap1's A_CLK 1.006 ns ahead of its registers once routed, over the 1.0 ns
# that the lead keeps, and only the second pass could mend it. The second
# pass reads every clock net as routed, so it trims only a lead within
# 0.02 ns of that bound. A trim that overshoots comes out again in the
# clock bounds step.
set trim_above [expr {$eco_first_pass ? 0.15 : 0.18}]
sta::find_timing
set trims 0
foreach entry $macro_clock_pins {
    lassign $entry inst iterm
    set lead [expr {[mean_arrival [capture_registers $inst]] - [pin_arrival $iterm]}]
    if {$lead - $macro_clock_lead > $trim_above} {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set box [$inst getBBox]
        set offset [expr {$pin_y < ([$box yMin] + [$box yMax]) / 2 ? -6000 : 6000}]
        lappend changed_nets [[$iterm getNet] getName]
        buffer_clock_loads $block $macro_trim_cell [$iterm getNet] [list $iterm] ${eco_name}_macro_clock_trim_$trims \
            $pin_x [expr {$pin_y + $offset}]
        puts [format "ECO: %s %s led by %.3f ns, trim buffer added" [$inst getName] [[$iterm getMTerm] getName] $lead]
        incr trims
    }
}

# Buffer the clock sinks whose slew is over the aim
# Some leaf clusters spread wide enough that their far registers see over
# 150 ps at the typical corner (run 16: 192 ps); the slow corner's slew over
# 170 ps marks them. A buffer amid those sinks drives them.
set clock_slew_aim 0.170
set slow_sinks [dict create]
foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max] > $clock_slew_aim} {
        set iterm [sta::sta_to_db_pin $pin]
        dict lappend slow_sinks [[$iterm getNet] getName] $iterm
    }
}
set sink_buffers 0
dict for {net_name iterms} $slow_sinks {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set count [llength $iterms]
    lappend changed_nets $net_name
    buffer_clock_loads $block sg13g2_buf_8 [$block findNet $net_name] $iterms ${eco_name}_clock_sink_buffer_$sink_buffers \
        [expr {round([tcl::mathop::+ {*}$xs] / double($count))}] [expr {round([tcl::mathop::+ {*}$ys] / double($count))}]
    puts "ECO: $count clock sinks on $net_name over [format %.3f $clock_slew_aim] ns of slew, buffered"
    incr sink_buffers
}

# Time the changed nets on the placement estimate, the rest as extracted
estimate_parasitics -placement
read_extraction $eco_input $changed_nets

# Buffer the weak drivers of long nets on failing paths
# The term paths of run 17's routed database ran through sg13g2_xor2_1
# cells, which have no stronger size, each driving one long net: 185 fF
# across the middle macro row (2.37 ns of slew, 1.85 ns) and 118 fF along
# the row (1.51 ns, 1.24 ns). A buffer beside such a driver takes the wire.
# A second round takes the drivers that the first one leaves on the paths
# that still fail.
set weak_slew 0.6
set weak_buffers 0
for {set round 1} {$round <= 2} {incr round} {
    set weak_nets [dict create]
    foreach path_end [find_timing_paths -corner slow -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0] {
        foreach pin [[$path_end path] pins] {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || $iterm eq "" || ![$iterm isOutputSignal]} {
                continue
            }
            set net [$iterm getNet]
            if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0} {
                continue
            }
            if {[string match {*_[12]} [[[$iterm getInst] getMaster] getName]] && [get_property $pin slew_max] > $weak_slew} {
                dict set weak_nets [$net getName] 1
            }
        }
    }
    foreach net_name [dict keys $weak_nets] {
        set net [$block findNet $net_name]
        set driver [$net getFirstOutput]
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        set name ${eco_name}_weak_driver_buffer_$weak_buffers
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
        set output [odb::dbNet_create $block ${name}_net]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $output
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        $buffer setLocation {*}[[$driver getInst] getLocation]
        $buffer setPlacementStatus PLACED
        lappend changed_nets $net_name
        incr weak_buffers
    }
    puts "ECO: round $round buffered [dict size $weak_nets] weak drivers of long nets on failing paths"
    estimate_parasitics -placement
    read_extraction $eco_input $changed_nets
}

# Repair slew, capacitance and fanout, setup by sizing and pin swaps, then hold
# Capacitance keeps a tenth of its limit for the changed nets' new routes,
# and slew three tenths, 1.75 ns at the slow corner, which buffers the
# single-drive gates on long nets (run 16: 2.2 ns on a crossing net, 1.7 ns
# of setup). Setup repair with buffering did not end its first pass in six
# minutes on this database. Hold keeps 0.15 ns, against 0.05 ns before
# routing: the new clock buffers are timed on the placement estimate, and on
# run 16's database the trimmed u_bm1 pins' data inputs then missed hold by
# up to 0.06 ns once routed.
set eco_hold_margin 0.15
set_dont_use $dont_use_cells
repair_design -slew_margin 30 -cap_margin 10
repair_timing -setup -setup_margin 0.0 -sequence "sizeup,swap" -repair_tns 100 -max_iterations 600
unset_dont_use $dont_use_cells

# Delay the clock of the capture registers that still fail (second pass)
# On run 18b's final database, read as sign-off reads it, each of the 25
# failing det_clk endpoints was a register whose own launched paths had
# 0.25 to 5.6 ns of setup slack and whose inputs had at least 0.166 ns of
# hold slack at the fast corner. An sg13g2_buf_1 between such a register's
# clock pin and its leaf net moves its capture later by one buffer's delay,
# paid from the slack of its launched paths, which must keep 0.15 ns after a
# step of up to 0.15 ns. One buffer a register a round, at most six rounds,
# each on the timing of the last, until the register's setup slack reaches
# 0.10 ns, which is left for the new wires: with 0.05 ns, run 23b's second
# pass ended at +0.020 ns once its skew and hold buffers were routed (run 23
# at +0.060 ns). The registers on port paths,
# behind macro outputs and outside the switched domain keep their clock, so
# that the port budgets and macro leads stay as the tree set them. Hold
# repair follows. Tried on that database alone (before hold repair and
# routing, changed nets estimated), four rounds added 42 buffers and took
# det_clk from -0.35 ns and 25 endpoints to -0.03 ns and one.
set skew_rounds 6
set skew_step 0.15
set skew_keep 0.15
set skew_target 0.10
set skew_buffers 0
if {!$eco_first_pass} {
    set budgeted_inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni {test_mode scan_en pwr_good det_rst_n} &&
            ![sta::is_clock_src [sta::get_port_pin_error port [get_full_name $port]]]} {
            lappend budgeted_inputs $port
        }
    }
    set kept_registers [dict create]
    foreach inst [concat \
        [get_fanout -from $budgeted_inputs -endpoints_only -only_cells] \
        [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
        dict set kept_registers [get_full_name $inst] 1
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            foreach flop [capture_registers $inst] {
                dict set kept_registers [string map {\\ ""} [$flop getName]] 1
            }
        }
    }
    for {set round 1} {$round <= $skew_rounds} {incr round} {
        set failing {}
        foreach path_end [find_timing_paths -corner slow -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                -slack_max $skew_target -path_group [lmap clock [all_clocks] {get_name $clock}]] {
            set pin [$path_end pin]
            if {![$pin is_top_level_port]} {
                lappend failing [$pin instance] [$path_end slack]
            }
        }
        set added 0
        set delayed [dict create]
        foreach {sta_inst slack} $failing {
            set inst [sta::sta_to_db_inst $sta_inst]
            set name [get_full_name $sta_inst]
            if {$inst eq "NULL" || [dict exists $delayed $name] || [dict exists $kept_registers $name] ||
                ![string match $::switched_scope.* $name] || ![[$inst getMaster] isSequential]} {
                continue
            }
            set clock_pin [$inst findITerm CLK]
            set sta_clock_pin [$sta_inst find_pin CLK]
            if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || $sta_clock_pin eq "NULL"} {
                continue
            }
            set launched [find_timing_paths -corner slow -path_delay max -group_path_count 1 -endpoint_path_count 1 \
                -from [list $sta_clock_pin]]
            set launched_slack [expr {[llength $launched] ? [[lindex $launched 0] slack] * 1e9 : 1e3}]
            if {$launched_slack < $skew_step + $skew_keep} {
                continue
            }
            set net [$clock_pin getNet]
            lappend changed_nets [$net getName]
            buffer_clock_loads $block $macro_trim_cell $net [list $clock_pin] ${eco_name}_useful_skew_$skew_buffers \
                {*}[$inst getLocation]
            lappend changed_nets ${eco_name}_useful_skew_${skew_buffers}_net
            dict set delayed $name 1
            incr skew_buffers
            incr added
        }
        puts [format "ECO: useful skew round %d, %d endpoints under %.2f ns, %d capture clocks delayed" \
            $round [expr {[llength $failing] / 2}] $skew_target $added]
        if {$added == 0} {
            break
        }
        estimate_parasitics -placement
        read_extraction $eco_input $changed_nets
    }
}
source flow/eco_bounds.tcl

set_dont_use $dont_use_after_hold
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 2

# Legalise new and resized cells around the others
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]} {
        lassign [dict get $before $name] master
        if {$master eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
}
legalise $block
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Take the wires off every net of a new, resized or moved cell, and off each
# net that a pin left or joined
set after [cell_states $block]
dict for {name state} $before {
    if {![dict exists $after $name] && $name ni $removed_cells} {
        error "ECO: repair removed cell $name"
    }
}
set changed_cells 0
set touched [dict create]
dict for {name state} $after {
    set old {{} {} {} {}}
    if {[dict exists $before $name]} {
        set old [dict get $before $name]
    }
    if {$old eq $state} {
        continue
    }
    incr changed_cells
    set moved [expr {[lrange $old 0 2] ne [lrange $state 0 2]}]
    set old_nets [lindex $old 3]
    set new_nets [lindex $state 3]
    foreach pin [lsort -unique [concat [dict keys $old_nets] [dict keys $new_nets]]] {
        set pin_nets {}
        foreach nets [list $old_nets $new_nets] {
            if {[dict exists $nets $pin]} {
                lappend pin_nets [dict get $nets $pin]
            }
        }
        if {$moved || [llength [lsort -unique $pin_nets]] > 1} {
            foreach net $pin_nets {
                dict set touched $net 1
            }
        }
    }
}
foreach name $chain_nets {
    dict set touched $name 1
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO: $changed_cells cells new, resized, moved or rewired; [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $build_dir/${eco_name}_congestion.rpt

# Fill the rows again
filler_placement $fill_cells
connect_supplies $block
check_placement -verbose

# Route the changed nets
set misread [count_misread_wires $block]
if {$misread > 0} {
    error "ECO: $misread nets have wires that the detailed router misreads (DRT-1010)"
}
# Run 16 left one violation after four rounds, where the trial had ended
# clean after four; the router stops earlier once none is left.
set eco_route_iterations 10
if {[info exists ::env(ECO_ROUTE_ITERATIONS)]} {
    set eco_route_iterations $::env(ECO_ROUTE_ITERATIONS)
}
detailed_route -droute_end_iter $eco_route_iterations -output_drc $build_dir/${eco_name}_drc.rpt -verbose 1

# Keep the ECO only if routing is no worse than before
set routed [route_violations $build_dir/$eco_input_drc]
set repaired [route_violations $build_dir/${eco_name}_drc.rpt]
puts "ECO: $repaired routing violations, against $routed after detailed routing"
if {$repaired > $routed} {
    error "ECO: routing leaves $repaired violations, more than the $routed of the routed database"
}

# Repair the antennas of the final wires with diodes, and route again
# Diodes need free sites, so the fill comes out first. Trial on run 16's
# first routed database: 44 nets to 4, routed clean in 20 minutes.
# Run 16 left 2 of 43 nets after one round, so a second round takes those.
set antenna_nets [check_antennas -report_file $build_dir/${eco_name}_antenna_before.rpt]
puts "ECO: $antenna_nets nets break antenna rules after routing"
set antenna_round 0
while {$antenna_nets > 0 && $antenna_round < 2} {
    incr antenna_round
    remove_fillers
    repair_antennas -ratio_margin [expr {10 * $antenna_round}]
    filler_placement $fill_cells
    connect_supplies $block
    check_placement -verbose
    detailed_route -droute_end_iter $eco_route_iterations -output_drc $build_dir/${eco_name}_antenna_drc.rpt -verbose 1
    set repaired [route_violations $build_dir/${eco_name}_antenna_drc.rpt]
    puts "ECO: $repaired routing violations after antenna repair round $antenna_round"
    if {$repaired > $routed} {
        error "ECO: antenna repair leaves $repaired routing violations, more than the $routed of the routed database"
    }
    set antenna_nets [check_antennas -report_file $build_dir/${eco_name}_antenna_round$antenna_round.rpt]
    puts "ECO: $antenna_nets nets break antenna rules after round $antenna_round"
}

# Put a diode beside each gate that diode repair leaves over the rule
# In run 20's second pass, repair_antennas reported two diodes a round for
# smp_data[2], whose port wire runs 245 um on Metal4 to a hold buffer's
# input (cumulative ratio 443 against 200), yet none joined the net. An
# sg13g2_antennanp (diffusion 2.0 um2, over the 0.16 um2 that raises the
# limit to 3,200) goes beside each gate pin that the check still names, is
# legalised with the other cells locked, and the net is routed again.
if {$antenna_nets > 0} {
    check_antennas -report_file $build_dir/${eco_name}_antenna_left.rpt
    set left_pins [dict create]
    set net_name ""
    set pin ""
    set file [open $build_dir/${eco_name}_antenna_left.rpt]
    while {[gets $file line] >= 0} {
        if {[regexp {^Net: (\S+)} $line -> net_name]} {
            set pin ""
        } elseif {[regexp {^\s*Pin:\s+(\S+)/(\S+)} $line -> inst_name mterm_name]} {
            set pin [list $net_name $inst_name $mterm_name]
        } elseif {[string match *VIOLATED* $line] && $pin ne ""} {
            dict set left_pins $pin 1
        }
    }
    close $file
    if {[dict size $left_pins] == 0} {
        error "ECO: $antenna_nets nets break antenna rules, and no pin was read from the report"
    }
    remove_fillers
    global_route -start_incremental
    set diodes {}
    foreach pin [dict keys $left_pins] {
        lassign $pin net_name inst_name mterm_name
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {[ \\[ ] \\]} $net_name]]
        }
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
        }
        if {$net eq "NULL" || $inst eq "NULL"} {
            error "ECO: antenna report names $net_name and $inst_name, not in the database"
        }
        set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] ${eco_name}_antenna_diode_[llength $diodes]]
        [$diode findITerm A] connect $net
        # Beside the pin: a memory's origin lies hundreds of microns from most of its pins
        set iterm [$inst findITerm [string map {\\[ [ \\] ]} $mterm_name]]
        if {$iterm eq "NULL"} {
            error "ECO: antenna report names pin $inst_name/$mterm_name, not in the database"
        }
        lassign [$iterm getAvgXY] - x y
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        lappend diodes $diode
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "ECO: diode [$diode getName] beside $inst_name/$mterm_name on $net_name"
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $diodes} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    legalise $block
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental -congestion_report_file $build_dir/${eco_name}_antenna_congestion.rpt
    filler_placement $fill_cells
    connect_supplies $block
    check_placement -verbose
    detailed_route -droute_end_iter $eco_route_iterations -output_drc $build_dir/${eco_name}_antenna_drc.rpt -verbose 1
    set repaired [route_violations $build_dir/${eco_name}_antenna_drc.rpt]
    puts "ECO: $repaired routing violations after the diodes beside [llength $diodes] gates"
    if {$repaired > $routed} {
        error "ECO: the diodes leave $repaired routing violations, more than the $routed of the routed database"
    }
}
puts "ECO: [check_antennas -report_file $build_dir/${eco_name}_antenna.rpt] nets break antenna rules"
write_db $build_dir/$eco_output.odb

# Report timing on the extracted ECO wires
extract_in_child $eco_output
read_extraction $eco_output
report_timing_summary $build_dir/${eco_name}_timing_after.txt
