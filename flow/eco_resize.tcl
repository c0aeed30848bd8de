# Falcon-SISO last repair on the routed database: macro clock leads, port
# registers and setup misses

source flow/common.tcl
read_corner_libraries
read_db $build_dir/6_eco2.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach corner {slow fast} {
    read_corner_spef $build_dir/6_eco2.spef $corner
}
report_timing_summary $build_dir/eco3_timing_before.txt
# Changed nets are estimated on the placement
set_wire_parasitics

# Load the global routes for incremental routing before the netlist changes
remove_fillers
global_route -start_incremental
set places [dict create]
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}

set resized {}
# Size up the gates of the paths within 0.20 ns of a miss
# Run 32b's det_clk paths stood at +0.11 ns here and one ended at -0.0015 ns
# in sign-off: the routes and coupling of its nets changed when this stage
# routed the cells that it had moved, and its largest step, an
# sg13g2_xnor2_1 driving 48 fF at 0.64 ns of slew, had no margin to give.
# Gates only grow, and each sized gate's nets are routed again below. This
# runs before any other change, on the extraction with the placement
# estimate under it: after the clock pin moves below, run 33's repair_timing
# stopped on an inconsistent parasitics state (EST-0104), and before the
# incremental global routing was loaded it crashed in the router's callback.
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set_dont_use $dont_use_cells
estimate_parasitics -placement
read_extraction 6_eco2
repair_timing -setup -setup_margin 0.20 -sequence "sizeup" -max_iterations 200
set sized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend resized $inst
        incr sized
    }
}
puts "ECO: $sized gates sized up on the paths within 0.20 ns of a miss"

# Trim the macro clock pins that still lead by too much
# On run 29c's final database five macro clock pins led their capture
# registers by 1.012 to 1.237 ns at slow, against 0.8 +/- 0.2 ns: the second
# pass trims a pin only over 0.98 ns, one buffer a pin, and the routed trims
# added less delay than estimated. Here every other net is read as extracted
# and each changed net is estimated. The leads are read at the late arrival,
# which carries the 5% late derate, while the clock-tree check takes the
# midpoint of the early and late arrivals, so a lead here is 1.05 times the
# check's. A pin that leads by over 0.97 ns (the check's measure) takes a
# chain of sg13g2_buf_1 between itself and its leaf net, as many as bring
# it to 0.90 ns: at first at 0.07 ns a buffer, the late delay of a first trim
# on run 29c's eco2 database (0.069 to 0.080 ns), then at the delay that this
# pin's last buffers added. At most five buffers a round and five rounds.
# Each buffer delays the hold check of the inputs that the pin clocks by as
# much, so a pin takes no more buffers than leave 0.05 ns of hold slack at
# those inputs at either corner, counting each at the step above. The
# macros' timing models relate each input to the clock pin of its prefix
# (A_DIN to A_CLK, A_BIST_DIN to A_BIST_CLK). On run 32's eco2 database the
# bound over all of u_b0's inputs (0.103 ns after its A_CLK trim) left its
# B_CLK, A_BIST_CLK and B_BIST_CLK untrimmed at 1.019 to 1.038 ns in the
# check's measure. In a trial on
# run 29c's eco2 database aimed at 0.88 ns, the routed trims added more
# delay than estimated (leads of 0.73 to 0.97 ns), and two on u_smp1's A_CLK
# took its A_DIN[34] from 0.161 ns of hold at slow to 0.03 ns; a bound of
# 0.10 ns left that pin untrimmed, at 1.02 ns.
set lead_scale 1.05
set trim_above [expr {0.97 * $lead_scale}]
set lead_aim [expr {0.90 * $lead_scale}]
set trim_step 0.07
set hold_keep 0.05
proc macro_input_hold {inst clock_pin} {
    set prefix [string range $clock_pin 0 end-3]
    set pins {}
    foreach pin [get_pins [$inst getName]/*] {
        set name [get_property $pin name]
        set rest [string range $name [string length $prefix] end]
        if {[string match $prefix* $name] && [string first _ $rest] < 0 && $name ne $clock_pin} {
            lappend pins $pin
        }
    }
    set worst 1e3
    if {[llength $pins] == 0} {
        return $worst
    }
    foreach corner {slow fast} {
        foreach path_end [find_timing_paths -corner $corner -path_delay min -to $pins -group_path_count 1] {
            set worst [expr {min($worst, [$path_end slack] * 1e9)}]
        }
    }
    return $worst
}
set changed_nets {}
set removed_cells {}

# Buffer the weak drivers whose far loads see a slow edge
# Sizing cannot help a single-drive gate without a stronger size, such as
# sg13g2_xnor2_1, that drives a long wire. The ECO passes judge such a
# driver by the slew at its own pin, which a long wire's resistance hides:
# in run 35 an sg13g2_xnor2_1 on the u_bm_unit term paths took 0.83 ns to
# reach a repair buffer's input, the paths ended at -0.41 ns after sizing,
# and the gate was never buffered. Here the slew at the net's loads decides,
# over 0.35 ns on the paths within 0.15 ns of a miss, and an sg13g2_buf_8
# beside the driver takes the wire, in up to five rounds, since each round
# shows the next path's weak drivers. The new nets are estimated on the
# placement, which read 0.07 ns better than their extraction in run 35c.
set far_slew 0.35
set weak_buffers 0
for {set round 1} {$round <= 5} {incr round} {
    set weak_nets [dict create]
    foreach path_end [find_timing_paths -corner slow -path_delay max -group_path_count 100 -endpoint_path_count 1 \
            -slack_max 0.15 -path_group [lmap clock [all_clocks] {get_name $clock}]] {
        foreach pin [[$path_end path] pins] {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || $iterm eq "" || ![$iterm isOutputSignal]} {
                continue
            }
            set net [$iterm getNet]
            if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0 ||
                ![string match {*_[12]} [[[$iterm getInst] getMaster] getName]]} {
                continue
            }
            foreach load [get_pins -of_objects [get_nets -of_objects $pin]] {
                if {[get_property $load direction] eq "input" && [get_property $load slew_max] > $far_slew} {
                    dict set weak_nets [$net getName] [[[$iterm getInst] getMaster] getName]
                    break
                }
            }
        }
    }
    dict for {net_name master} $weak_nets {
        set net [$block findNet $net_name]
        set driver [$net getFirstOutput]
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        set name eco3_weak_driver_buffer_$weak_buffers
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
        lappend changed_nets $net_name ${name}_net
        puts "ECO: round $round, $master [[$driver getInst] getName] drives a slow wire, $name takes its [llength $loads] loads"
        incr weak_buffers
    }
    if {[dict size $weak_nets] == 0} {
        break
    }
    estimate_parasitics -placement
    read_extraction 6_eco2 $changed_nets
}
puts "ECO: $weak_buffers weak drivers of slow wires buffered"

# Size up the gates of the paths that the buffers changed
# The buffers move the worst paths onto gates that the first sizing did not
# see (run 35c: nand3_1 and a21oi_1 gates at 0.25 to 0.32 ns each, -0.11 ns
# extracted), so sizing runs once more on the same parasitics.
if {$weak_buffers > 0} {
    repair_timing -setup -setup_margin 0.20 -sequence "sizeup" -max_iterations 200
    set resized {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
            lappend resized $inst
        }
    }
    puts "ECO: [llength $resized] gates sized up in all"
}
report_timing_summary $build_dir/eco3_timing_buffered.txt

set trims 0
set trim_steps [dict create]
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
for {set round 1} {$round <= 5} {incr round} {
    sta::find_timing
    set added 0
    foreach entry $macro_clock_pins {
        lassign $entry inst iterm
        set key "[$inst getName] [[$iterm getMTerm] getName]"
        set lead [expr {[mean_arrival [capture_registers $inst]] - [pin_arrival $iterm]}]
        if {$lead <= $trim_above} {
            continue
        }
        # The delay of one buffer, from the last round's buffers of this pin
        set step $trim_step
        if {[dict exists $trim_steps $key]} {
            lassign [dict get $trim_steps $key] last_lead last_count
            if {($last_lead - $lead) / $last_count > 0.01} {
                set step [expr {($last_lead - $lead) / $last_count}]
            }
        }
        set count [expr {min(5, max(1, int(round(($lead - $lead_aim) / $step))))}]
        set hold [macro_input_hold $inst [[$iterm getMTerm] getName]]
        set count [expr {min($count, int(floor(($hold - $hold_keep) / $step)))}]
        if {$count <= 0} {
            puts [format "ECO: round %d, %s led by %.3f ns, no trim: %.3f ns of hold at its macro's inputs" \
                $round $key $lead $hold]
            continue
        }
        dict set trim_steps $key [list $lead $count]
        lassign [$iterm getAvgXY] found pin_x pin_y
        set box [$inst getBBox]
        set offset [expr {$pin_y < ([$box yMin] + [$box yMax]) / 2 ? -6000 : 6000}]
        for {set i 0} {$i < $count} {incr i} {
            lappend changed_nets [[$iterm getNet] getName]
            buffer_clock_loads $block $macro_trim_cell [$iterm getNet] [list $iterm] eco3_macro_clock_trim_$trims \
                $pin_x [expr {$pin_y + $offset}]
            lappend changed_nets eco3_macro_clock_trim_${trims}_net
            incr trims
        }
        puts [format "ECO: round %d, %s led by %.3f ns, %d trim buffers added, %.3f ns of hold at its macro's inputs" \
            $round $key $lead $count $hold]
        incr added
    }
    if {$added == 0} {
        break
    }
    estimate_parasitics -placement
    read_extraction 6_eco2 $changed_nets
}
puts "ECO: $trims macro clock trim buffers"
sta::find_timing
foreach entry $macro_clock_pins {
    lassign $entry inst iterm
    set key "[$inst getName] [[$iterm getMTerm] getName]"
    if {[dict exists $trim_steps $key]} {
        set lead [expr {[mean_arrival [capture_registers $inst]] - [pin_arrival $iterm]}]
        puts [format "ECO: %s now leads by %.3f ns, %.3f in the check's measure" $key $lead [expr {$lead / $lead_scale}]]
    }
}

# Hold the port registers to the clock-tree check's bound
# On run 29c's final database the scan chain's last register
# u_core.u_ap1.dout_q[31] arrived 0.601 ns from the mean of det_clk's
# flip-flops, over the check's 0.5 ns: the ECO passes measured it from the
# mean of the port registers alone. A register over 0.42 ns (late arrivals;
# 0.40 ns in the check's measure) from the mean of all its clock's flip-flops
# moves to a nearer clock net, as in the ECO passes, but gets no new leaf,
# because no hold repair follows.
set eco_first_pass 0
set eco_input 6_eco2
set port_bound 0.42
set port_buffers 0
source flow/eco_bounds.tcl

# Find the registers that launch the paths still short of the margin
# In run 29 the second pass left one det_clk path at -0.03 ns. Its launching
# register, an x1 scan flop, took 1.43 ns to drive 257 fF of wire. A third
# pass of the repair stage trims the macro clock pins again and moved the
# misses elsewhere, so this stage only swaps each such register for the x2
# flop of the same function, legalises around it and routes its nets again.
set resize_margin 0.05
set stronger {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2}
set swapped {}
foreach path_end [find_timing_paths -corner slow -path_delay max -group_path_count 100 -endpoint_path_count 1 \
        -slack_max $resize_margin -path_group [lmap clock [all_clocks] {get_name $clock}]] {
    set start [get_property $path_end startpoint]
    if {[$start is_top_level_port]} {
        continue
    }
    set inst [sta::sta_to_db_inst [$start instance]]
    set master [[$inst getMaster] getName]
    if {![dict exists $stronger $master] || $inst in $swapped} {
        continue
    }
    puts [format "ECO: %s launches a path at %.3f ns, %s to %s" [$inst getName] \
        [expr {[$path_end slack] * 1e9}] $master [dict get $stronger $master]]
    lappend swapped $inst
}
if {[llength $swapped] == 0} {
    puts "ECO: no register to resize"
}

# Swap the masters and legalise around them
foreach inst $swapped {
    $inst swapMaster [[ord::get_db] findMaster [dict get $stronger [[$inst getMaster] getName]]]
}
lappend resized {*}$swapped
report_timing_summary $build_dir/eco3_timing_swapped.txt

# Delay the clock of each capture register still near a miss
# The nets that this stage changes are timed on the placement estimate,
# which read 0.2 to 0.3 ns better than their extraction on the u_bm_unit
# term paths (runs 35e to 35g). A clock trim beside the register is
# estimated well, so each register under +0.35 ns takes one sg13g2_buf_1
# between its clock pin and its leaf net, two under +0.25 ns, where the
# paths that it launches keep 0.3 ns and its data input keeps 0.15 ns of
# hold at both corners beyond the trims' delay. Port registers, the
# capture registers of the macros and the always-on registers keep their
# clock, as in the second ECO pass.
set skew_margin 0.35
set skew_trim_delay 0.10
set skew_trims 0
set macro_registers [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach flop [capture_registers $inst] {
            dict set macro_registers [$flop getName] 1
        }
    }
}
# A later search frees the path ends of an earlier one, so the endpoints
# and their slacks are taken first.
set near_misses {}
foreach path_end [find_timing_paths -corner slow -path_delay max -group_path_count 100 -endpoint_path_count 1 \
        -slack_max $skew_margin -path_group [lmap clock [all_clocks] {get_name $clock}]] {
    lappend near_misses [$path_end pin] [expr {[$path_end slack] * 1e9}]
}
foreach {pin endpoint_slack} $near_misses {
    if {[$pin is_top_level_port]} {
        continue
    }
    set sta_inst [$pin instance]
    set inst [sta::sta_to_db_inst $sta_inst]
    set name [get_full_name $sta_inst]
    if {$inst eq "NULL" || ![[$inst getMaster] isSequential] || ![string match $::switched_scope.* $name] ||
        [dict exists $port_registers $name] || [dict exists $macro_registers [$inst getName]] ||
        [$inst findITerm CLK] eq "NULL" || [[$inst findITerm CLK] getNet] eq "NULL"} {
        continue
    }
    set count [expr {$endpoint_slack < 0.25 ? 2 : 1}]
    set need [expr {$count * $skew_trim_delay}]
    set launched [find_timing_paths -corner slow -path_delay max -group_path_count 1 -from [list [$sta_inst find_pin CLK]]]
    set launched_slack [expr {[llength $launched] ? [[lindex $launched 0] slack] * 1e9 : 1e3}]
    set hold_slack 1e3
    foreach corner {slow fast} {
        foreach hold_end [find_timing_paths -corner $corner -path_delay min -to [list $pin] -group_path_count 1] {
            set hold_slack [expr {min($hold_slack, [$hold_end slack] * 1e9)}]
        }
    }
    if {$launched_slack < 0.3 + $need || $hold_slack < 0.15 + $need} {
        puts [format "ECO: %s at %.3f ns keeps its clock (launched %.3f ns, hold %.3f ns)" $name \
            $endpoint_slack $launched_slack $hold_slack]
        continue
    }
    set clock_pin [$inst findITerm CLK]
    for {set index 0} {$index < $count} {incr index} {
        set net [$clock_pin getNet]
        lappend changed_nets [$net getName]
        buffer_clock_loads $block $macro_trim_cell $net [list $clock_pin] eco3_useful_skew_$skew_trims \
            {*}[$inst getLocation]
        lappend changed_nets eco3_useful_skew_${skew_trims}_net
        incr skew_trims
    }
    puts [format "ECO: %s at %.3f ns, %d clock trims (launched %.3f ns, hold %.3f ns)" $name \
        $endpoint_slack $count $launched_slack $hold_slack]
}
puts "ECO: $skew_trims useful skew trims"
if {$skew_trims > 0} {
    estimate_parasitics -placement
    read_extraction 6_eco2 $changed_nets
    report_timing_summary $build_dir/eco3_timing_skewed.txt
}

# Legalise only the new and the resized cells
# Run 32b's legalisation moved 62 cells by 1 to 180 um to make room for 14
# trims: eco2's trims and antenna diodes by the macro pins. Each move took
# the wires off the cell's nets, and clknet_3_2_0_macro_clk, a 930 um leaf
# net with four moved diodes, came back from the router with a more
# resistive route and 16 more diodes: 0.398 ns of transition at slow against
# 0.27 ns before. Every other cell is held in place for this step, so the
# new cells take free sites and no other net is routed again.
set resized_names [dict create]
foreach inst $resized {
    dict set resized_names [$inst getName] 1
}
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places $name] && ![dict exists $resized_names $name]} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}
legalise $block
foreach inst $held {
    $inst setPlacementStatus PLACED
}
puts "ECO: [llength $held] cells held in place while the new cells were legalised"

# Take the wires off every net of a resized or moved cell
set touched [dict create]
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set changed [dict exists $resized_names $name]
    if {[dict exists $places $name] && [dict get $places $name] ne [list [$inst getLocation] [$inst getOrient]]} {
        set changed 1
        incr moved
    }
    if {!$changed} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach name $changed_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set touched $name $net
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO: [llength $resized] cells resized, $moved cells moved, [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $build_dir/eco3_congestion.rpt

# Fill the rows again and route the nets
filler_placement $fill_cells
connect_supplies $block
check_placement -verbose
detailed_route -droute_end_iter 10 -output_drc $build_dir/eco3_drc.rpt -verbose 1
set file [open $build_dir/eco3_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
puts "ECO: $violations routing violations after detailed routing"
if {$violations > 0} {
    error "ECO: routing leaves $violations violations"
}

# Repair antennas with diodes, once
set antenna_nets [check_antennas -report_file $build_dir/eco3_antenna_before.rpt]
puts "ECO: $antenna_nets nets break antenna rules after routing"
if {$antenna_nets > 0} {
    remove_fillers
    repair_antennas -ratio_margin 10
    filler_placement $fill_cells
    connect_supplies $block
    check_placement -verbose
    detailed_route -droute_end_iter 10 -output_drc $build_dir/eco3_antenna_drc.rpt -verbose 1
    set file [open $build_dir/eco3_antenna_drc.rpt]
    set violations [regexp -all -line {^violation type:} [read $file]]
    close $file
    set antenna_nets [check_antennas -report_file $build_dir/eco3_antenna.rpt]
    puts "ECO: $violations routing violations and $antenna_nets antenna nets after the diodes"
    if {$violations > 0 || $antenna_nets > 0} {
        error "ECO: antenna repair leaves $violations routing violations and $antenna_nets antenna nets"
    }
}
write_db $build_dir/6_eco3.odb
