# Flow settings

# Design and run
set design falcon_siso
set build_dir $::env(BUILD_DIR)
set num_threads $::env(NUM_THREADS)

# Kit views
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
# Standard-cell timing: sign-off times the cells with the flow platform's
# Liberty (revision 0.1.3), not the kit's libs.ref copy (0.1.4), and the two
# differ in delay tables and pin capacitance. The flow times with the same
# files from placement on, so that its slack is sign-off's. Synthesis keeps
# mapping against the kit's copy, with which the netlist was fixed.
set cell_lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set slow_lib $cell_lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib
set synth_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macro_masters {
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
}
set macro_lefs {}
set macro_slow_libs {}
foreach master $macro_masters {
    lappend macro_lefs $build_dir/lef/$master.lef
    lappend macro_slow_libs $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}

# Macro views with their own wire in the gate area
# Each memory input states the gate area behind it and the cumulative ratio
# (ANTENNAMAXAREACAR) that the memory's own Metal1 and Metal2 already give it:
# up to 82.4 of the limit of 200 on the two-port memory. The router's check
# counts only the wire outside the macro, so the flow reads a copy of each
# view in which an input's gate area is scaled by (200 - own ratio) / 200.
# The check then holds the wire outside to what the rule leaves, and asks for
# a diode on a net where the whole ratio would pass 200. The copy differs
# from the kit's view only in those ANTENNAGATEAREA figures.
set antenna_ratio_limit 200.0
proc write_macro_lefs {} {
    file mkdir $::build_dir/lef
    foreach master $::macro_masters {
        set file [open $::kit/sg13g2_sram/lef/$master.lef]
        set lines [split [read $file] "\n"]
        close $file
        # Find each pin's own ratio, then scale its gate area
        set ratio {}
        set pin ""
        foreach line $lines {
            if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
            } elseif {[regexp {^\s*ANTENNAMAXAREACAR\s+([\d.]+)} $line -> value] && $pin ne ""} {
                dict set ratio $pin $value
            }
        }
        set output {}
        set scaled 0
        foreach line $lines {
            if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
            } elseif {[regexp {^(\s*ANTENNAGATEAREA\s+)([\d.]+)(\s+.*)$} $line -> head area tail]} {
                if {![dict exists $ratio $pin]} {
                    error "Macro views: $master pin $pin states a gate area but no ratio"
                }
                set own [dict get $ratio $pin]
                if {$own >= $::antenna_ratio_limit} {
                    error "Macro views: $master pin $pin has its own ratio $own, not under $::antenna_ratio_limit"
                }
                set line [format "%s%.6f%s" $head [expr {$area * ($::antenna_ratio_limit - $own) / $::antenna_ratio_limit}] $tail]
                incr scaled
            }
            lappend output $line
        }
        if {$scaled == 0} {
            error "Macro views: no gate area found in $master"
        }
        set target $::build_dir/lef/$master.lef
        set text [join $output "\n"]
        if {[file exists $target]} {
            set file [open $target]
            set old [read $file]
            close $file
            if {$old eq $text} {
                continue
            }
        }
        set file [open $target.[pid] w]
        puts -nonewline $file $text
        close $file
        file rename -force $target.[pid] $target
        puts "Macro views: $master, $scaled gate areas scaled for the memory's own wire"
    }
}

# Synthesis
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set min_buffer {sg13g2_buf_1 A X}

# Cells kept out of mapping: clock gates and isolation come only from their
# wrappers, scan flops from the scan stage, delay cells from hold repair.
set dont_use_cells {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_sdf* sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

# Floorplan
# Outline, fixed at RTL freeze from the frozen netlist at 52% starting
# utilisation and about 4:1: core 4,494.24 x 1,126.44 um (298 rows of 3.78 um),
# die 4,514.40 x 1,141.56 um = 5,153,461 um2 (limit 5,160,000 um2)
set core_width_um 4494.24
set core_row_count 298
set die_margin_x 10.08
set die_margin_y 7.56
set aon_strip_rows 2
set aon_column_utilisation 0.16
set aon_column_min_width 40.0
# The gap between the always-on column and the switched rows keeps the two
# domains' n-wells apart: the kit's cells draw their n-well 0.24 to 0.30 um
# past their sides, and n-wells on different supplies need 1.8 um of p-well
# between them (NW.b1). Six sites leave at least 2.28 um.
set domain_gap 2.88
set macro_halo 4.0
set macro_edge_gap 7.56
set channel_width 40.0
set channel_mouth 15.12
set band_a_share 0.25
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# Signals route on Metal2 to Metal5, since Metal1 carries the rails
set min_routing_layer Metal2
set max_routing_layer Metal5

# Macro groups: master and instance pattern, listed in index order
set macro_groups {
    smp {RM_IHPSG13_1P_512x64_c2_bm_bist u_core.u_smp*}
    ap  {RM_IHPSG13_1P_512x32_c2_bm_bist u_core.u_ap*}
    bm  {RM_IHPSG13_2P_256x32_c2_bm_bist u_core.u_bm*}
    b   {RM_IHPSG13_2P_256x32_c2_bm_bist u_core.u_b[0-9]*}
}

# Macro rows, west to east, with the channel after each macro. The IHP macros
# have every pin on their south edge in R0, so MX turns the south row's pins north.
# The middle row starts 300 um in, because it faces the west ports: the bus and
# control wires between the always-on column and the core pass around its west end.
# Its channels are wide, since the wires between bands A and B can cross it only there.
set macro_rows {
    north  {R0 {smp 0 40  smp 1 100  smp 2 40  smp 3 40  ap 1 0}}
    middle {R0 {ap 0 100  bm 0 100   bm 1 140  bm 2 100  bm 3 0} 300}
    south  {MX {b 0 40    b 1 100    b 2 40    b 3 40    b 4 0}}
}

# Ports by edge; a north or south group sits over the channel after the named
# macro. The other ports spread over most of the west edge, and the
# always-on logic behind them along its column: gathered in 400 um, they left
# the column's horizontal tracks overflowing (runs 9 to 11).
set pins_north {{smp_*} {smp 1}}
set pins_south {{apr_* ext_*} {b 1}}
set pins_west_span 1000.0

# Switched and always-on scopes
set switched_scope u_core
set always_on_scope u_aon
set clamp_cells $always_on_scope.*_clamp.g_bit*.u_and
set clamp_data_pin A

# Power grid: width, spacing, pitch and offset of each strap pair
# TopMetal2 carries each rail's current from its four taps across the block.
# At 2 um its pairs dropped 18 mV between a tap and the cells beside it, most
# of it along the first strap and through the few TopVia2 cuts where it meets
# TopMetal1 (run 11's sign-off current file: 23 mA in one strap segment). At
# 10 um the crossings hold five times the cuts. No signal uses TopMetal2.
# Beside a TopMetal2 line wider than 5 um, over a run of more than 50 um, the
# kit's rules want 5 um of space (TM2.bR), so the two straps of a pair stand
# 5 um apart.
set rail_width 0.44
set switched_straps {
    TopMetal1 {2.2 2.0 75.6 66.0}
    TopMetal2 {10.0 5.0 75.6 20.0}
}
set macro_straps {
    Metal5 {2.0 1.6 20.16 5.0}
}
set macro_grid_halo 1.0
set aon_column_straps {2.2 2.0 25.2 8.0}
set aon_long_straps {2.2 2.0 75.6 75.6}

# Scan
set scan_enable_port scan_en
set scan_enable_pin SCE
set scan_data_pin SCD
set clamp_data_pin A
set clock_gate_cells {sg13g2_slgcp_1}
set asynchronous_inputs {pwr_good det_rst_n hresetn}
set scan_band 20.0

# Chains by scope and clock, with their scan port indices
set scan_chains {
    {u_core det_clk} {0 1 2 3 4 5 6 7}
    {u_aon det_clk} {8}
    {u_aon hclk} {9}
}

# Placement
set place_density 0.60
set port_buffer sg13g2_buf_4
set place_overflow 0.10
# Always-on cells get two sites of padding a side. At four, legalisation
# breaks the padding of two sequencer cells.
set aon_padding 2
set setup_derate 0.05
set report_paths 10

# Read the kit and macro views
proc read_libraries {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    write_macro_lefs
    foreach lef $::macro_lefs {
        read_lef $lef
    }
    read_liberty $::slow_lib
    foreach lib $::macro_slow_libs {
        read_liberty $lib
    }
    set ::corner_names default
    set_thread_count $::num_threads
}

# Wire capacitance of each corner against the nominal extraction
# Sign-off extracts with the kit's nominal rules and scales the capacitance
# for its corners: its slow SPEF carries *C_UNIT 1.12 PF (max RC) and its fast
# one 0.88 PF (min RC), resistance unscaled. The flow reads and estimates
# each corner alike, so that repair sees sign-off's slow wires. Run 18b read
# -0.16 ns on the nominal extraction and the kit's cell Liberty, where
# sign-off read -0.35 ns; read with this scale and sign-off's cell Liberty,
# its final database gave -0.350 ns and -2.52 ns in all, sign-off's figures.
set corner_cap_scale {default 1.12 slow 1.12 fast 0.88 typ 1.0}

# Estimate wires with resistance and capacitance per micron correlated to
# extraction, the capacitance scaled for each loaded corner
proc set_wire_parasitics {} {
    set layers {
        Metal1 8.54576E-03 1e-10
        Metal2 2.53519E-03 1.69121E-04
        Metal3 1.54329E-03 1.82832E-04
        Metal4 6.31424E-04 1.66454E-04
        Metal5 6.84051E-04 8.57431E-05
    }
    foreach corner $::corner_names {
        set scale [dict get $::corner_cap_scale $corner]
        set flag [expr {$corner eq "default" ? {} : [list -corner $corner]}]
        foreach {layer resistance capacitance} $layers {
            set_layer_rc {*}$flag -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
        }
        set_wire_rc {*}$flag -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $scale}]
        set_wire_rc {*}$flag -clock -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $scale}]
    }
}

# Read a nominal SPEF for one corner, its capacitance scaled as sign-off's
# The copy differs from the source only in its *C_UNIT line, and is named by
# the process, since several stages may read one SPEF at once.
proc read_corner_spef {file corner} {
    set scale [dict get $::corner_cap_scale $corner]
    set input [open $file]
    set target [file rootname $file]_${corner}_[pid].spef
    set output [open $target w]
    set found 0
    for {set count 0} {$count < 40 && [gets $input line] >= 0} {incr count} {
        if {[regexp {^\*C_UNIT 1 PF$} $line]} {
            set line "*C_UNIT $scale PF"
            set found 1
        }
        puts $output $line
        if {$found} {
            break
        }
    }
    if {!$found} {
        close $input
        close $output
        error "SPEF: no '*C_UNIT 1 PF' line in the header of $file"
    }
    fcopy $input $output
    close $input
    close $output
    if {$corner eq "default"} {
        read_spef $target
    } else {
        read_spef -corner $corner $target
    }
    file delete $target
}

# Fence the always-on cells: the always-on scope, and the cells outside both
# scopes that drive it or an output port. Other cells stay switched.
proc assign_domains {block} {
    set group [$block findGroup AON]
    set candidates {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [string match $::switched_scope.* $name]} {
            continue
        }
        if {[string match $::always_on_scope.* $name]} {
            fence_cell $group $inst
        } else {
            lappend candidates $inst
        }
    }
    set changed 1
    while {$changed} {
        set changed 0
        set remaining {}
        foreach inst $candidates {
            if {[feeds_always_on $inst $group]} {
                fence_cell $group $inst
                set changed 1
            } else {
                lappend remaining $inst
            }
        }
        set candidates $remaining
    }
    puts "Domains: [llength [$group getInsts]] cells fenced always-on"
}

# Fence a cell. A placed one moves to the nearest point of the fence first,
# because legalisation only searches a limited distance for a free site.
proc fence_cell {group inst} {
    $group addInst $inst
    if {![$inst isPlaced]} {
        return
    }
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    set best ""
    foreach box [[$group getRegion] getBoundaries] {
        set fenced_x [expr {min(max($x, [$box xMin]), [$box xMax] - [$master getWidth])}]
        set fenced_y [expr {min(max($y, [$box yMin]), [$box yMax] - [$master getHeight])}]
        set distance [expr {abs($fenced_x - $x) + abs($fenced_y - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set target [list $fenced_x $fenced_y]
        }
    }
    $inst setLocation {*}$target
}

# Tell whether a pin is a clamp's data input
# A cell that feeds only clamps belongs to the switched side, which the clamps
# isolate. Fenced, run 16's repair buffers ahead of the scan-output clamps had
# always-on inputs that floated while the switched domain was off.
proc is_clamp_input {iterm} {
    return [expr {[string match $::clamp_cells [[$iterm getInst] getName]] &&
        [[$iterm getMTerm] getName] eq $::clamp_data_pin}]
}

proc feeds_always_on {inst group} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                return 1
            }
        }
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && [[$load getInst] getGroup] eq $group && ![is_clamp_input $load]} {
                return 1
            }
        }
    }
    return 0
}

# Tell whether a placed cell lies in the always-on fence
# Fill, antenna and tap cells join no group, so their place decides their rail.
proc inside_fence {inst boundaries} {
    if {![$inst isPlaced]} {
        return 0
    }
    set box [$inst getBBox]
    foreach boundary $boundaries {
        if {[$box xMin] >= [$boundary xMin] && [$box xMax] <= [$boundary xMax] &&
            [$box yMin] >= [$boundary yMin] && [$box yMax] <= [$boundary yMax]} {
            return 1
        }
    }
    return 0
}

# Connect each cell's supply pins to its domain's nets, and count them
proc connect_supplies {block} {
    foreach {name type} {VDD_AON POWER VDD_SW POWER VSS GROUND} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $name]
            $net setSpecial
            $net setSigType $type
            set bterm [odb::dbBTerm_create $net $name]
            $bterm setSigType $type
            $bterm setIoType INOUT
            $bterm setSpecial
        }
        set supply($name) $net
        set count($name) 0
    }
    set group [$block findGroup AON]
    set fence [[$block findRegion AON] getBoundaries]
    foreach inst [$block getInsts] {
        if {[$inst getGroup] eq $group || [inside_fence $inst $fence]} {
            set power VDD_AON
        } else {
            set power VDD_SW
        }
        foreach iterm [$inst getITerms] {
            switch [[$iterm getMTerm] getSigType] {
                POWER {set name $power}
                GROUND {set name VSS}
                default {continue}
            }
            if {[$iterm getNet] ne $supply($name)} {
                $iterm connect $supply($name)
            }
            incr count($name)
        }
    }
    puts "Supplies: $count(VDD_AON) pins on VDD_AON, $count(VDD_SW) on VDD_SW, $count(VSS) on VSS"
}

# Fence the always-on cells that repair added, legalise and connect supplies
# Supplies follow legalisation, which moves unfenced cells out of the fence.
proc legalise {block} {
    assign_domains $block
    detailed_placement
    connect_supplies $block
}

# Corners for the clock tree and later stages
# Setup is repaired at the slow corner, hold at both.
set fast_lib $cell_lib_dir/sg13g2_stdcell_fast_1p32V_m40C.lib
set macro_fast_libs {}
foreach master $macro_masters {
    lappend macro_fast_libs $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}

proc read_corner_libraries {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    write_macro_lefs
    foreach lef $::macro_lefs {
        read_lef $lef
    }
    define_corners slow fast
    set ::corner_names {slow fast}
    foreach lib [list $::slow_lib {*}$::macro_slow_libs] {
        read_liberty -corner slow $lib
    }
    foreach lib [list $::fast_lib {*}$::macro_fast_libs] {
        read_liberty -corner fast $lib
    }
    set_thread_count $::num_threads
}

# Clock tree
set clock_root_buffer sg13g2_buf_16
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_buffer_distance 400
# Repeaters on a clock gate's root wire: a sg13g2_buf_16 drives 350 um of
# wire and the next one's input well within the 0.30 ns net limit.
set clock_repeater_distance 350
set macro_clock_lead 0.8
set macro_delay_cell sg13g2_buf_4
set macro_delay_limit 12
set macro_trim_cell sg13g2_buf_1
set macro_trim_limit 6

# Macro leaf clusters
# The builder's default let a leaf span 1,569 um of macro row. Run 21's long
# leaf wires then took four antenna diodes on one leaf, ten loads against the
# kit's fanout of eight.
set macro_cluster_size 4
set macro_cluster_diameter 300

# Lead allowance for routing
# Run 13's routed macro pins led their registers by 0.27 ns less than the
# tree stage's estimate (0.658 ns estimated, 0.27 to 0.54 ns extracted): the
# macros' tree has long wires, which the placement estimate makes too fast.
set macro_lead_allowance 0.25
set clock_split_buffer sg13g2_buf_4

# High-fanout nets given a planned buffer tree, and the height of the bands
# by which their loads are grouped
set fanout_tree_nets {u_core.bist_data}
set fanout_tree_buffer sg13g2_buf_4
set fanout_tree_band 300000

# Timing repair after the tree
set setup_margin 0.05
set hold_margin 0.05

# Extra setup margin on hclk for the repairs of placement and the tree
# The bus read and write paths run through the always-on column, whose wires
# the router detours: run 12's hrdata paths had 0.77 ns after the tree, -1.20 ns
# at global route and -2.57 ns extracted, with single-drive gates on 0.15 to
# 0.22 pF. The margin lets repair size them up before routing; it is taken off
# again before each stage's report, which keeps the constraints' own figures.
set hclk_repair_margin 1.5
proc hclk_margin {on} {
    set file [open $::env(SDC_FILE)]
    set sdc [read $file]
    close $file
    if {![regexp {set_clock_uncertainty -setup ([0-9.]+) \[get_clocks hclk\]} $sdc -> uncertainty]} {
        error "hclk margin: no setup uncertainty for hclk in $::env(SDC_FILE)"
    }
    if {$on} {
        set uncertainty [expr {$uncertainty + $::hclk_repair_margin}]
    }
    set_clock_uncertainty -setup $uncertainty [get_clocks hclk]
}
set dont_use_after_hold {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_sdf* sg13g2_dllr* sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

# Give the macros a tree of their own, clocked ahead of the registers
# The macro clock pins leave the main tree for a net of their own, whose tree
# is built alone and fed through delay cells from the main tree's root net.
# The delay is set so that the macros' mean slow-corner arrival leads the mean
# arrival at their capture registers by the macro clock lead.
proc build_macro_clock {block macro_clock_pins} {
    set root_nets [lsort -unique [lmap entry $macro_clock_pins {[lindex $entry 2] getName}]]
    if {[llength $root_nets] != 1} {
        error "Clock tree: macro clock pins on several nets: $root_nets"
    }
    set root_net [$block findNet [lindex $root_nets 0]]
    set driver [$root_net getFirstOutput]
    lassign [$driver getAvgXY] found root_x root_y
    set root_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_root_buffer] macro_clock_root]
    $root_buffer setLocation $root_x $root_y
    $root_buffer setPlacementStatus PLACED
    set macro_net [odb::dbNet_create $block macro_clk]
    $macro_net setSigType CLOCK
    [$root_buffer findITerm A] connect $root_net
    [$root_buffer findITerm X] connect $macro_net
    set registers {}
    foreach entry $macro_clock_pins {
        lassign $entry inst iterm
        $iterm connect $macro_net
        lappend registers {*}[capture_registers $inst]
    }
    set registers [lsort -unique $registers]
    if {$registers eq ""} {
        error "Clock tree: the macros have no capture registers"
    }

    # Build the macro tree alone
    clock_tree_synthesis -clk_nets macro_clk -root_buf $::clock_root_buffer -buf_list $::clock_buffers \
        -sink_clustering_enable -sink_clustering_size $::clock_cluster_size \
        -sink_clustering_max_diameter $::clock_cluster_diameter \
        -macro_clustering_size $::macro_cluster_size -macro_clustering_max_diameter $::macro_cluster_diameter \
        -distance_between_buffers $::clock_buffer_distance
    set_propagated_clock [all_clocks]

    # Add delay cells ahead of the macro tree while every pin still leads
    # its own registers by the target
    # The tree builder moves the root buffer to the macros' centre, up to a
    # millimetre from the root net's driver, so the chain is spread evenly
    # along that wire. Stacked at the driver, the last delay cell would drive
    # the whole wire, far over the 0.30 ns clock transition limit.
    lassign [$root_buffer getLocation] end_x end_y
    set target [expr {$::macro_clock_lead + $::macro_lead_allowance}]
    set delay_master [[ord::get_db] findMaster $::macro_delay_cell]
    set count 0
    set input_net $root_net
    while 1 {
        set leads [macro_pin_leads $macro_clock_pins]
        set lead [tcl::mathfunc::min {*}$leads]
        puts [format "Clock tree: %d delay cells, smallest pin lead %.3f ns, largest %.3f ns" \
            $count $lead [tcl::mathfunc::max {*}$leads]]
        if {$lead < $target && $count > 0} {
            # Take the last cell out again
            incr count -1
            set cell [$block findInst macro_clock_delay_$count]
            set net [[$cell findITerm X] getNet]
            set input_net [[$cell findITerm A] getNet]
            [$root_buffer findITerm A] disconnect
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $net
            [$root_buffer findITerm A] connect $input_net
            place_delay_chain $block $count $root_x $root_y $end_x $end_y
            break
        }
        if {$lead < $target + 0.1} {
            break
        }
        if {$count >= $::macro_delay_limit} {
            error "Clock tree: $count delay cells leave a lead of $lead ns"
        }
        set cell [odb::dbInst_create $block $delay_master macro_clock_delay_$count]
        $cell setPlacementStatus PLACED
        set net [odb::dbNet_create $block macro_clock_delay_${count}_out]
        $net setSigType CLOCK
        [$root_buffer findITerm A] disconnect
        [$cell findITerm A] connect $input_net
        [$cell findITerm X] connect $net
        [$root_buffer findITerm A] connect $net
        set input_net $net
        incr count
        place_delay_chain $block $count $root_x $root_y $end_x $end_y
    }

    # Trim each pin that leads by more than half a buffer over the target
    # A buffer goes between the pin and its leaf net, one a round.
    set trims 0
    for {set round 0} {$round < $::macro_trim_limit} {incr round} {
        set leads [macro_pin_leads $macro_clock_pins]
        set trimmed 0
        foreach entry $macro_clock_pins lead $leads {
            lassign $entry inst iterm
            if {$lead - $target < 0.05} {
                continue
            }
            set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            insert_buffer -buffer_cell $::macro_trim_cell -net [[$iterm getNet] getName] -load_pins $pin \
                -buffer_name macro_clock_trim_$trims -net_name macro_clock_trim_${trims}_net
            incr trims
            incr trimmed
        }
        if {$trimmed == 0} {
            break
        }
    }
    set leads [macro_pin_leads $macro_clock_pins]
    puts [format "Clock tree: %d trim buffers, pin leads %.3f to %.3f ns against %.3f" \
        $trims [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] $target]
    return [list $count $trims [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
}

# Spread the macro delay chain between the root net's driver and the root buffer
proc place_delay_chain {block count from_x from_y to_x to_y} {
    for {set index 0} {$index < $count} {incr index} {
        set fraction [expr {($index + 1.0) / ($count + 1)}]
        [$block findInst macro_clock_delay_$index] setLocation \
            [expr {round($from_x + $fraction * ($to_x - $from_x))}] [expr {round($from_y + $fraction * ($to_y - $from_y))}]
    }
    if {$count > 0} {
        puts [format "Clock tree: %d delay cells spread over %.0f um" $count \
            [ord::dbu_to_microns [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]]]
    }
}

# Slow-corner lead of each macro clock pin on its own capture registers
proc macro_pin_leads {macro_clock_pins} {
    estimate_parasitics -placement
    sta::find_timing
    set leads {}
    foreach entry $macro_clock_pins {
        lassign $entry inst iterm
        set registers [capture_registers $inst]
        lappend leads [expr {[mean_arrival $registers] - [pin_arrival $iterm]}]
    }
    return $leads
}

# Mean slow-corner clock arrival at a list of registers or pins
proc mean_arrival {registers} {
    return [mean_arrival_pins [lmap flop $registers {$flop findITerm CLK}]]
}

proc mean_arrival_pins {iterms} {
    set total 0.0
    foreach iterm $iterms {
        set total [expr {$total + [pin_arrival $iterm]}]
    }
    return [expr {$total / [llength $iterms]}]
}

# The read capture registers behind a macro's data outputs
proc capture_registers {inst} {
    set registers {}
    foreach iterm [$inst getITerms] {
        if {![string match {[AB]_DOUT*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            set flop [$load getInst]
            if {$flop ne $inst && [[$flop getMaster] isSequential]} {
                lappend registers $flop
            }
        }
    }
    return [lsort -unique $registers]
}

# Latest slow-corner arrival of a rising clock edge at a pin, in ns
proc pin_arrival {iterm} {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set vertex [lindex [$pin vertices] 0]
    set latest ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ slow } [$path tag]]} {
            continue
        }
        set arrival [expr {[$path arrival] * 1e9}]
        if {$latest eq "" || $arrival > $latest} {
            set latest $arrival
        }
    }
    $paths finish
    if {$latest eq ""} {
        error "Clock tree: no slow-corner clock arrival at [$pin name]"
    }
    return $latest
}

# Count the hold cells and those on macro pins
proc count_hold_cells {block report} {
    set total 0
    set at_macros 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match hold* [$inst getName]] && ![string match sg13g2_dlygate* $master]} {
            continue
        }
        incr total
        set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
        foreach load [[$output getNet] getITerms] {
            if {[[[$load getInst] getMaster] isBlock]} {
                incr at_macros
                break
            }
        }
    }
    set file [open $report w]
    puts $file "hold_cells $total"
    puts $file "hold_cells_at_macros $at_macros"
    close $file
    puts "Hold repair: $total cells, $at_macros of them at macro pins"
}

# Sum worst and total negative slack per clock and corner in the functional mode
proc report_timing_summary {report} {
    set_case_analysis 0 [get_ports {test_mode scan_en}]
    report_checks -path_delay max -group_path_count $::report_paths -format full_clock_expanded > $report
    report_checks -path_delay min -group_path_count $::report_paths -format full_clock_expanded >> $report
    report_design_area >> $report
    foreach corner_name $::corner_names {
        foreach clock {det_clk hclk} {
            foreach {side label} {max setup min hold} {
                if {$side eq "max" && $corner_name eq "fast"} {
                    continue
                }
                set endpoints [file rootname $report]_${label}_${clock}_$corner_name.txt
                report_checks -path_delay $side -corner $corner_name -path_group $clock -group_path_count 1000000 -format end > $endpoints
                lassign [endpoint_slack $endpoints] worst total count
                set summary [format "Timing: %s %s %s WNS %.3f ns TNS %.3f ns, %d failing" $clock $label $corner_name $worst $total $count]
                puts $summary
                set file [open $report a]
                puts $file $summary
                close $file
            }
        }
    }
    unset_case_analysis [get_ports {test_mode scan_en}]
}

# Worst slack, total negative slack and failing count of an endpoint report
proc endpoint_slack {endpoints} {
    set file [open $endpoints]
    set worst ""
    set total 0.0
    set count 0
    foreach line [split [read $file] "\n"] {
        if {[regexp {\s(-?\d+\.\d+)\s+\((MET|VIOLATED)\)} $line - slack]} {
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr count
            }
        }
    }
    close $file
    if {$worst eq ""} {
        error "Timing: no endpoint slack in $endpoints"
    }
    return [list $worst $total $count]
}

# Routing
set antenna_cell sg13g2_antennanp
set min_clock_layer Metal3
set fill_cells {sg13g2_fill_2 sg13g2_fill_1}
set route_end_iteration 64
set extraction_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

# Tell whether a net's loads are clock pins or clock tree buffers
proc drives_clock_pins {loads} {
    foreach iterm $loads {
        if {[string match *CLK [[$iterm getMTerm] getName]]} {
            return 1
        }
        set output [[$iterm getInst] findITerm X]
        if {$output ne "NULL" && [$output getNet] ne "NULL" && [string match clknet* [[$output getNet] getName]]} {
            return 1
        }
    }
    return 0
}

# Build a buffer tree for a net with loads across the die
# Loads go in groups of at most eight by macro row and then by x, each group
# behind a buffer at its centre, and the buffers of one level are grouped the
# same way until the driver has eight loads or fewer. Left to the repair of
# fanout, run 13's BIST data net (608 macro pins) became a chain of 28 single
# buffers, 10 ns long on placement's estimate.
proc build_fanout_tree {block net_name buffer_cell} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "Fanout tree: no net $net_name"
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set level 0
    set buffers 0
    lappend ::fanout_tree_cells
    lappend ::fanout_tree_wires $net_name
    while {[llength $loads] > $::clock_cluster_size} {
        set placed {}
        foreach iterm $loads {
            lassign [$iterm getAvgXY] found x y
            lappend placed [list $iterm [expr {int($y / $::fanout_tree_band)}] $x $y]
        }
        set placed [lsort -integer -index 2 $placed]
        set placed [lsort -integer -index 1 $placed]
        set next {}
        for {set first 0} {$first < [llength $placed]} {incr first $::clock_cluster_size} {
            set members [lrange $placed $first [expr {$first + $::clock_cluster_size - 1}]]
            set x 0
            set y 0
            set pins {}
            foreach member $members {
                lassign $member iterm band member_x member_y
                set x [expr {$x + $member_x}]
                set y [expr {$y + $member_y}]
                lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            }
            # Find the buffer by the name that insert_buffer returns, since it appends a number
            set name fanout_tree_${level}_$buffers
            set buffer [insert_buffer -buffer_cell $buffer_cell -net [[[lindex $members 0 0] getNet] getName] \
                -load_pins $pins -buffer_name $name -net_name ${name}_net]
            set buffer [$block findInst [get_full_name $buffer]]
            lappend ::fanout_tree_cells [$buffer getName]
            lappend ::fanout_tree_wires [[[$buffer findITerm X] getNet] getName]
            $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
            lappend next [$buffer findITerm A]
            incr buffers
        }
        set loads $next
        incr level
    }
    puts "Fanout tree: $net_name behind $buffers buffers in $level levels"
}

# Split clock nets over the fanout limit
# The tree builder leaves small trees, such as hclk's, without leaf clusters.
# Every load of such a net moves behind a new buffer, in groups of at most
# eight by location, so that all of them keep the same depth.
proc split_clock_fanout {block} {
    set split 0
    foreach net [$block getNets] {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] <= $::clock_cluster_size || ![drives_clock_pins $loads]} {
            continue
        }
        set placed {}
        foreach iterm $loads {
            lassign [$iterm getAvgXY] found x y
            lappend placed [list $iterm $x $y]
        }
        set placed [lsort -integer -index 1 $placed]
        set groups [expr {([llength $placed] + $::clock_cluster_size - 1) / $::clock_cluster_size}]
        for {set group 0} {$group < $groups} {incr group} {
            set members [lrange $placed [expr {$group * $::clock_cluster_size}] [expr {($group + 1) * $::clock_cluster_size - 1}]]
            set pins [lmap member $members {
                set iterm [lindex $member 0]
                get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }]
            insert_buffer -buffer_cell $::clock_split_buffer -net [$net getName] -load_pins $pins \
                -buffer_name clock_split_${split}_$group -net_name clock_split_${split}_${group}_net
        }
        puts "Clock tree: split [$net getName], [llength $loads] loads behind $groups buffers"
        incr split
    }
    return $split
}

# Read an extraction of the routed database for both corners
# Nets whose pins changed are left out of it and keep the estimate.
proc read_extraction {name {changed_nets {}}} {
    set file $::build_dir/$name.spef
    if {[llength $changed_nets] > 0} {
        set file $::build_dir/${name}_unchanged.spef
        spef_without $::build_dir/$name.spef $file $changed_nets
    }
    foreach corner {slow fast} {
        read_corner_spef $file $corner
    }
}

# Copy an extraction without some nets
# A net whose pins changed keeps its old wire in the extraction, which would
# load its driver as before, so it is left out and estimated instead.
proc spef_without {source target names} {
    set dropped [dict create]
    foreach name [lsort -unique $names] {
        dict set dropped $name 1
        dict set dropped [string map {\\ ""} $name] 1
    }
    set input [open $source]
    set output [open $target w]
    set in_name_map 0
    set skip 0
    set count 0
    while {[gets $input line] >= 0} {
        if {$line eq "*NAME_MAP"} {
            set in_name_map 1
        } elseif {$in_name_map && [regexp {^(\*\d+) (\S+)$} $line -> index name]} {
            if {[dict exists $dropped $name] || [dict exists $dropped [string map {\\ ""} $name]]} {
                dict set dropped $index 1
            }
        } elseif {[regexp {^\*D_NET (\S+)} $line -> net]} {
            set in_name_map 0
            set skip [dict exists $dropped $net]
            incr count $skip
        }
        if {!$skip} {
            puts $output $line
        } elseif {$line eq "*END"} {
            set skip 0
        }
    }
    close $input
    close $output
    puts "ECO: [llength [lsort -unique $names]] changed nets estimated, $count left out of the extraction"
}

# Put a buffer between a clock net and some of its loads
# The resizer's insert_buffer stops on the extracted parasitics (EST-0104),
# so the cell and its net are made here and timed on the placement estimate.
proc buffer_clock_loads {block master_name net iterms name x y} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}
