# EXT_CLIP change file from spare cells

# The change's gates are mapped by hand onto the spare cell types, and each
# one goes to the nearest free spare of its own domain. Connection points in
# the release's netlist are found by query, and the script stops when one is
# not found exactly once. It writes the change file that eco/metal_eco.tcl
# applies, and a plan report with the spares used and those left in reach.

source flow/common.tcl
read_lef $::tech_lef
read_lef $::cell_lef
foreach lef $::macro_lefs {
    read_lef $lef
}
read_db $::env(RELEASE_DB)
set block [ord::get_db_block]
set change_path $::env(CHANGE_FILE)
set report_path $::env(PLAN_REPORT)
set max_fanout 8

# Look up objects
proc net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "EXT_CLIP: no net $name"
    }
    return $net
}

proc inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "EXT_CLIP: no cell $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "EXT_CLIP: [$inst getName]/$pin is open"
    }
    return $net
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc master {inst} {
    return [[$inst getMaster] getName]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

proc load_count {net} {
    return [expr {[llength [loads $net]] + [llength [$net getBTerms]]}]
}

proc only {what items} {
    set items [lsort -unique $items]
    if {[llength $items] != 1} {
        error "EXT_CLIP: $what found [llength $items] times: $items"
    }
    return [lindex $items 0]
}

proc flops_matching {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [$inst getName]] && [string match sg13g2_sdfrbpq* [master $inst]]} {
            lappend found $inst
        }
    }
    if {[llength $found] == 0} {
        error "EXT_CLIP: no flop matches $pattern"
    }
    return $found
}

# Pick the net among a pin's nets of some flops that has room for one more load, nearest to a point
proc net_with_room {flops pin point} {
    set best ""
    set best_distance 1e9
    foreach flop $flops {
        set net [pin_net $flop $pin]
        if {[load_count $net] >= $::max_fanout} {
            continue
        }
        set driver [$net getFirstOutput]
        set here [expr {$driver eq "NULL" ? [centre $flop] : [centre [$driver getInst]]}]
        set gap [distance $here $point]
        if {$gap < $best_distance} {
            set best $net
            set best_distance $gap
        }
    }
    if {$best eq ""} {
        error "EXT_CLIP: no $pin net of [llength $flops] flops has room for a load"
    }
    return $best
}

# Step back through buffers to the first copy of a net with room for a load
proc with_room {net} {
    while {[load_count $net] >= $::max_fanout} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [master [$driver getInst]]]} {
            error "EXT_CLIP: net [$net getName] is full and has no buffer ahead of it"
        }
        set net [pin_net [$driver getInst] A]
    }
    return $net
}

# Find the nets that the change reads
# The write enable of BM_SHIFT is the one net that every BM_SHIFT flop's
# input gate reads. It is low during a write of CFG_DET, because a high level
# keeps each flop's own value.
set shift_flops [flops_matching {u_aon.u_ahb_regs.bm_shift*}]
set common {}
foreach flop $shift_flops {
    set driver [[pin_net $flop D] getFirstOutput]
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [[$iterm getNet] getName]
        }
    }
    if {$common eq ""} {
        set common $inputs
    } else {
        set common [lmap name $common {expr {$name in $inputs ? $name : [continue]}}]
    }
}
set write_enable_n [with_room [net [only "BM_SHIFT write enable" $common]]]

# The read select of CFG_DET is the one net that pairs with each BM_SHIFT bit
# in an AND term of the read multiplexer (a21oi, a221oi or a22oi).
set partners {}
for {set bit 0} {$bit < 4} {incr bit} {
    set value [net "u_aon.cfg_data\\\[$bit\\\]"]
    set found {}
    foreach iterm [loads $value] {
        set gate [$iterm getInst]
        if {![regexp {^sg13g2_a2(1|21|2)oi} [master $gate]]} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        set pair [string map {1 2 2 1} [string index $pin end]]
        set other [$gate findITerm "[string range $pin 0 end-1]$pair"]
        if {$other ne "NULL" && [$other getNet] ne "NULL"} {
            lappend found [[$other getNet] getName]
        }
    }
    lappend partners $found
}
set common [lindex $partners 0]
foreach found [lrange $partners 1 end] {
    set common [lmap name $common {expr {$name in $found ? $name : [continue]}}]
}
set read_select [with_room [net [only "CFG_DET read select" $common]]]

# The old bit 4 of the read data, and the read phase
set read_data [net {u_aon.hrdata\[4\]}]
set read_phase [with_room [net u_aon.u_ahb_regs.read_phase]]

# The write data bit, behind its input buffer
set write_data [only "hwdata\[4\] input buffer" [lmap iterm [loads [[$block findBTerm {hwdata[4]}] getNet]] {
    [[[$iterm getInst] findITerm X] getNet] getName
}]]
set write_data [net $write_data]

# The shadow's load strobe, and the first flag one stage ahead of the push
set take [with_room [net u_aon.u_cfg_sync.take]]
set first_ahead [with_room [pin_net [inst {u_core.u_pass_ctrl.ext_flags\[13\]$_DFF_PN0_}] Q]]

# Find each LLR bit where it reaches the port and skid registers
# From the extrinsic unit's output register, follow buffers and delay cells to
# the one net whose loads lie in the port unit.
proc port_net {bit} {
    set flop [lindex [flops_matching "u_core.u_ext_unit.output_llr\\\\\\\[$bit\\\\\\\]*"] 0]
    set queue [list [pin_net $flop Q]]
    set found {}
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [loads $net] {
            set cell [$iterm getInst]
            if {[string match u_core.u_ext_port.* [$cell getName]]} {
                lappend found [$net getName]
            } elseif {[regexp {^sg13g2_(buf_|dlygate)} [master $cell]]} {
                lappend queue [[$cell findITerm X] getNet]
            }
        }
    }
    return [net [only "port net of LLR bit $bit" $found]]
}

proc port_loads {net} {
    set found {}
    foreach iterm [loads $net] {
        if {[string match u_core.u_ext_port.* [[$iterm getInst] getName]]} {
            lappend found [pin_name $iterm]
        }
    }
    return $found
}

# Describe the change's cells
# Each cell: a name, a spare type, a domain, its pins on signals, and the
# loads that move from an existing net to its output. A signal is an
# existing net or another cell's output.
set cells {}
proc cell {name type domain pins {moves {}}} {
    lappend ::cells [dict create name $name type $type domain $domain pins $pins moves $moves]
}

# Bus register, reset by the bus reset and loaded by a write of CFG_DET
set bus_reset [pin_net [lindex $shift_flops 0] RESET_B]
cell bus_load mux2 u_aon [list A0 [$write_data getName] A1 @bus_reg S [$write_enable_n getName]]
cell bus_reg dff u_aon [list D @bus_load CLK hclk RESET_B [$bus_reset getName]]

# Read-back into bit 4 of the read data
cell read_term and2 u_aon [list A [$read_select getName] B @bus_reg]
cell read_gate nand2 u_aon [list A [$read_phase getName] B @read_term]
cell read_old inv u_aon [list A [$read_data getName]]
cell read_bit nand2 u_aon [list A @read_old B @read_gate] [lmap iterm [loads $read_data] {pin_name $iterm}]

# Shadow register, loaded with the rest of the shadow and reset by the detector reset
set shadow_flops [flops_matching {u_aon.u_cfg_sync.dst_data*}]
cell shadow_load mux2 u_aon [list A0 @shadow_reg A1 @bus_reg S [$take getName]]
cell shadow_reg dff u_aon [list D @shadow_load CLK det_aon RESET_B det_reset]

# Per-block setting, taken as a pass's first beat enters the last stage
# The shadow bit sits in the always-on column, over 500 um from the switched
# cells, so a buffer halves its wire, which alone into one input broke the
# antenna ratio. The copy may take a flop of the groups along the extrinsic
# wires, where its loads are.
cell shadow_repeat buf u_core [list A @shadow_reg]
cell beat_load mux2 u_core [list A0 @beat_reg A1 @shadow_repeat S [$first_ahead getName]]
cell beat_reg dff u_core_any [list D @beat_load CLK pipe RESET_B core_reset]

# Clip each LLR to [-8, 7]
# Bits 4 and 3 take the sign whenever the clip is on, since they equal it
# inside the range. Bits 2 to 0 take the inverted sign when bit 4 or bit 3
# differs from the sign. The sign's port loads move to a buffer, which also
# feeds bits 4 and 3 and keeps the sign net within the fanout limit.
foreach llr {0 1} {
    set base [expr {6 * $llr}]
    set sign [port_net [expr {$base + 5}]]
    set bit4 [port_net [expr {$base + 4}]]
    set bit3 [port_net [expr {$base + 3}]]
    cell sign_$llr buf u_core_wire [list A [$sign getName]] [port_loads $sign]
    cell differ4_$llr xor2 u_core_wire [list A [$sign getName] B [$bit4 getName]]
    cell differ3_$llr xor2 u_core_wire [list A [$sign getName] B [$bit3 getName]]
    cell keep_$llr o21ai u_core_wire [list A1 @differ4_$llr A2 @differ3_$llr B1 @beat_reg]
    cell fill_$llr inv u_core_wire [list A [$sign getName]]
    cell out4_$llr mux2 u_core_wire [list A0 [$bit4 getName] A1 @sign_$llr S @beat_reg] [port_loads $bit4]
    cell out3_$llr mux2 u_core_wire [list A0 [$bit3 getName] A1 @sign_$llr S @beat_reg] [port_loads $bit3]
    for {set bit 0} {$bit < 3} {incr bit} {
        set data [port_net [expr {$base + $bit}]]
        cell out${bit}_$llr mux2 u_core_wire [list A0 @fill_$llr A1 [$data getName] S @keep_$llr] [port_loads $data]
    }
}

# Output pin and new net of each spare type
set output_pin {mux2 X dff Q nand2 Y and2 X inv Y o21ai Y buf X xor2 X}
proc output_net {name} {
    return [dict get $::net_names $name]
}
set net_names [dict create \
    bus_load u_aon.ext_clip_next bus_reg u_aon.ext_clip \
    read_term u_aon.ext_clip_read read_gate u_aon.ext_clip_read_n read_old u_aon.hrdata_old_n_4 read_bit u_aon.hrdata_new_4 \
    shadow_load u_aon.shadow_ext_clip_next shadow_reg u_aon.shadow_ext_clip \
    shadow_repeat u_core.shadow_ext_clip beat_load u_core.ext_out_clip_next beat_reg u_core.ext_out_clip]
foreach llr {0 1} {
    set base [expr {6 * $llr}]
    dict set net_names sign_$llr "u_core.ext_out_[expr {$base + 5}]"
    dict set net_names differ4_$llr "u_core.ext_clip_differ4_$llr"
    dict set net_names differ3_$llr "u_core.ext_clip_differ3_$llr"
    dict set net_names keep_$llr "u_core.ext_clip_keep_n_$llr"
    dict set net_names fill_$llr "u_core.ext_clip_fill_$llr"
    for {set bit 0} {$bit < 5} {incr bit} {
        dict set net_names out${bit}_$llr "u_core.ext_out_[expr {$base + $bit}]"
    }
}

# Spares by domain and type
# The clip's cells tap the long wires from the extrinsic unit to the port
# unit, so they take the switched groups that lie along those wires, between
# the port unit and the last buffers of the wires. Off that path, a tap
# draws a long branch into one small input, which broke the antenna ratio on
# Metal3 and Metal4 in the first trials. Those groups hold ten multiplexers
# for the ten clipped bits, and the per-block copy takes another group.
proc wire_band {} {
    set xs {}
    set ys {}
    foreach cell $::cells {
        if {![string match out* [dict get $cell name]] && ![string match sign_* [dict get $cell name]]} {
            continue
        }
        foreach load [dict get $cell moves] {
            lassign [centre [inst [string range $load 0 [expr {[string last / $load] - 1}]]]] x y
            lappend xs $x
            lappend ys $y
        }
        dict for {pin signal} [dict get $cell pins] {
            if {[string index $signal 0] ne "@"} {
                set driver [[net $signal] getFirstOutput]
                lassign [centre [$driver getInst]] x y
                lappend xs $x
                lappend ys $y
            }
        }
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    return [list [expr {[lindex $xs 0] - 200.0}] [expr {[lindex $ys 0] - 80.0}] [expr {[lindex $xs end] + 50.0}] [expr {[lindex $ys end] + 20.0}]]
}
set band [wire_band]
puts "EXT_CLIP: band of the extrinsic wires: $band"

set group_places [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^u_core\.spare_g(\d+)_} [$inst getName] -> group]} {
        dict lappend group_places $group [centre $inst]
    }
}
set wire_groups {}
dict for {group points} $group_places {
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    lassign $band x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        lappend wire_groups $group
    }
}
puts "EXT_CLIP: switched groups along the extrinsic wires: [lsort -integer $wire_groups]"

# The always-on cells all fit in the always-on group nearest the BM_SHIFT
# flops, beside the bus registers and the configuration handshake.
set aon_group ""
set aon_gap 1e9
foreach inst [$block getInsts] {
    if {[regexp {^u_aon\.spare_g(\d+)_} [$inst getName] -> group]} {
        set gap [distance [centre $inst] [centre [lindex $shift_flops 0]]]
        if {$gap < $aon_gap} {
            set aon_group $group
            set aon_gap $gap
        }
    }
}
puts "EXT_CLIP: always-on group beside the bus registers: $aon_group"

set spares [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(u_aon|u_core)\.spare_g(\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> domain group type]} {
        continue
    }
    if {$type eq "tielo" || ($domain eq "u_aon" && $group ne $aon_group)} {
        continue
    }
    if {$domain eq "u_core"} {
        set domain [expr {$group in $wire_groups ? "u_core_wire" : "u_core"}]
    }
    dict lappend spares "$domain $type" $inst
}

# Place a signal
# A cell sits at its spare. An existing net sits at its loads in the port
# unit when it has some, since the clip goes in at the end of the long wire
# from the extrinsic unit, and otherwise at its driver.
proc placed {name} {
    foreach table [list $::assigned $::previous] {
        if {[dict exists $table $name]} {
            return [list [centre [dict get $table $name]]]
        }
    }
    return {}
}

proc signal_points {signal} {
    if {[string index $signal 0] eq "@"} {
        return [placed [string range $signal 1 end]]
    }
    if {$signal in {hclk det_aon pipe det_reset core_reset}} {
        return {}
    }
    set net [net $signal]
    set points {}
    foreach iterm [loads $net] {
        if {[string match u_core.u_ext_port.* [[$iterm getInst] getName]]} {
            lappend points [centre [$iterm getInst]]
        }
    }
    if {[llength $points] > 0} {
        return $points
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        lappend points [centre [$driver getInst]]
    }
    return $points
}

proc anchor {cell} {
    set points {}
    dict for {pin signal} [dict get $cell pins] {
        lappend points {*}[signal_points $signal]
    }
    foreach load [dict get $cell moves] {
        set split [string last / $load]
        lappend points [centre [inst [string range $load 0 [expr {$split - 1}]]]]
    }
    set name [dict get $cell name]
    foreach other $::cells {
        if {"@$name" in [dict values [dict get $other pins]]} {
            lappend points {*}[placed [dict get $other name]]
        }
    }
    if {[llength $points] == 0} {
        return ""
    }
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Give each cell the nearest free spare of its type
# Multiplexers go first, since a group has only two. Three rounds let each
# cell move toward the spares that its neighbours took.
proc assign_all {} {
    set ::assigned [dict create]
    set order [concat [lmap cell $::cells {expr {[dict get $cell type] eq "mux2" ? $cell : [continue]}}] \
        [lmap cell $::cells {expr {[dict get $cell type] ne "mux2" ? $cell : [continue]}}]]
    set taken {}
    foreach cell $order {
        set point [anchor $cell]
        if {$point eq ""} {
            error "EXT_CLIP: cell [dict get $cell name] has nothing placed to go by"
        }
        set best ""
        set best_distance 1e9
        set pool [dict get $cell domain]
        if {$pool eq "u_core_any"} {
            set candidates [concat [dict get $::spares "u_core [dict get $cell type]"] [dict get $::spares "u_core_wire [dict get $cell type]"]]
        } else {
            set candidates [dict get $::spares "$pool [dict get $cell type]"]
        }
        foreach spare $candidates {
            if {[$spare getName] in $taken} {
                continue
            }
            set gap [distance [centre $spare] $point]
            if {$gap < $best_distance} {
                set best $spare
                set best_distance $gap
            }
        }
        if {$best eq ""} {
            error "EXT_CLIP: no free [dict get $cell type] spare in [dict get $cell domain]"
        }
        lappend taken [$best getName]
        dict set ::assigned [dict get $cell name] $best
    }
}
set assigned [dict create]
for {set round 0} {$round < 3} {incr round} {
    set previous $assigned
    assign_all
    set previous [dict create]
    puts "EXT_CLIP: assignment round $round done"
}

# Pick clock, reset and scan nets near each new flop
proc near_flop {name} {
    return [centre [dict get $::assigned $name]]
}
set clock_nets [dict create \
    hclk [net_with_room [flops_matching {u_aon.u_ahb_regs.*}] CLK [near_flop bus_reg]] \
    det_aon [net_with_room [concat $shadow_flops [flops_matching {u_aon.u_pwr_seq.*}]] CLK [near_flop shadow_reg]] \
    pipe [net_with_room [flops_matching {u_core.u_pass_ctrl.ext_flags*}] CLK [near_flop beat_reg]]]
set reset_nets [dict create \
    det_reset [net_with_room [concat $shadow_flops [flops_matching {u_aon.u_pwr_seq.*}]] RESET_B [near_flop shadow_reg]] \
    core_reset [net_with_room [flops_matching {u_core.u_pass_ctrl.ext_flags*}] RESET_B [near_flop beat_reg]]]

# Put each new flop into a chain of its domain and clock
# It goes ahead of the nearest flop of the same clock that is not a
# synchroniser stage, whose scan input it takes over.
proc chain_slot {flop_name clock_net} {
    set spare [dict get $::assigned $flop_name]
    set here [centre $spare]
    set domain [lindex [split [$spare getName] .] 0]
    set root [clock_root_name $clock_net]
    set best ""
    set best_distance 1e9
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![string match sg13g2_sdfrbpq* [master $inst]] || [string match *spare_g* $name] || [string match *sync_*_stage* $name]} {
            continue
        }
        if {[lindex [split $name .] 0] ne $domain} {
            continue
        }
        set gap [distance [centre $inst] $here]
        if {$gap >= $best_distance || [clock_root_name [pin_net $inst CLK]] ne $root} {
            continue
        }
        set enable [pin_net $inst SCE]
        if {[load_count $enable] >= $::max_fanout} {
            continue
        }
        set best $inst
        set best_distance $gap
    }
    if {$best eq ""} {
        error "EXT_CLIP: no chain slot for $flop_name"
    }
    return $best
}

proc clock_root_name {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set cell [$driver getInst]
        if {[master $cell] eq "sg13g2_slgcp_1"} {
            return [$cell getName]
        }
        set net [pin_net $cell A]
    }
}

set chain_next [dict create]
foreach {flop clock} {bus_reg hclk shadow_reg det_aon beat_reg pipe} {
    dict set chain_next $flop [chain_slot $flop [dict get $clock_nets $clock]]
}

# Write the change file
# The new nets come first, since a cell's inputs can name a later cell's output.
proc resolve {signal} {
    if {[string index $signal 0] eq "@"} {
        return [output_net [string range $signal 1 end]]
    } elseif {[dict exists $::clock_nets $signal]} {
        return [[dict get $::clock_nets $signal] getName]
    } elseif {[dict exists $::reset_nets $signal]} {
        return [[dict get $::reset_nets $signal] getName]
    }
    return $signal
}

set file [open $change_path w]
puts $file "# EXT_CLIP on spare cells"
puts $file "# Written by eco/make_ext_clip_change.tcl from the release's final database; do not edit."
puts $file ""
puts $file "# Spares and their output nets"
foreach cell $cells {
    set name [dict get $cell name]
    set spare [dict get $assigned $name]
    puts $file [list spare_use [$spare getName]]
    puts $file [list new_net [output_net $name]]
    puts $file [list connect [$spare getName]/[dict get $output_pin [dict get $cell type]] [output_net $name]]
}
foreach cell $cells {
    set name [dict get $cell name]
    set spare [dict get $assigned $name]
    puts $file ""
    puts $file "# [string map {_ { }} $name]"
    dict for {pin signal} [dict get $cell pins] {
        puts $file [list connect [$spare getName]/$pin [resolve $signal]]
    }
    foreach load [dict get $cell moves] {
        puts $file [list connect $load [output_net $name]]
    }
    if {[dict get $cell type] eq "dff"} {
        set next [dict get $chain_next $name]
        puts $file [list connect [$spare getName]/SCD [[pin_net $next SCD] getName]]
        puts $file [list connect [$spare getName]/SCE [[pin_net $next SCE] getName]]
        puts $file [list connect [$next getName]/SCD [output_net $name]]
    }
}
close $file

# Check the fanout of every net that gains loads
set gained [dict create]
foreach cell $cells {
    dict for {pin signal} [dict get $cell pins] {
        dict incr gained $signal
    }
}
dict for {signal count} $gained {
    if {[string index $signal 0] eq "@"} {
        continue
    }
    if {[dict exists $clock_nets $signal]} {
        set signal [[dict get $clock_nets $signal] getName]
    } elseif {[dict exists $reset_nets $signal]} {
        set signal [[dict get $reset_nets $signal] getName]
    }
    set net [net $signal]
    set moved 0
    foreach cell $cells {
        foreach load [dict get $cell moves] {
            if {[[[inst [string range $load 0 [expr {[string last / $load] - 1}]]] findITerm [string range $load [expr {[string last / $load] + 1}] end]] getNet] eq $net} {
                incr moved
            }
        }
    }
    set total [expr {[load_count $net] + $count - $moved}]
    if {$total > $max_fanout} {
        error "EXT_CLIP: net $signal would have $total loads"
    }
}

# Write the plan report
set file [open $report_path w]
puts $file "EXT_CLIP change on the release's final database"
puts $file ""
puts $file [format "%-14s %-6s %-28s %-10s %8s %8s %8s" cell type spare domain x_um y_um from_um]
set used {}
foreach cell $cells {
    set name [dict get $cell name]
    set spare [dict get $assigned $name]
    lappend used [$spare getName]
    set point [anchor $cell]
    lassign [centre $spare] x y
    puts $file [format "%-14s %-6s %-28s %-10s %8.1f %8.1f %8.1f" $name [dict get $cell type] [$spare getName] \
        [dict get $cell domain] $x $y [distance [centre $spare] $point]]
}
puts $file ""
puts $file "Connection points"
foreach {label net} [list "BM_SHIFT write enable (low)" $write_enable_n "CFG_DET read select" $read_select \
        "read phase" $read_phase "write data bit 4" $write_data "shadow load" $take \
        "first flag ahead of the push" $first_ahead] {
    puts $file [format "  %-30s %s (%d loads)" $label [$net getName] [load_count $net]]
}
dict for {label net} [dict merge $clock_nets $reset_nets] {
    puts $file [format "  %-30s %s (%d loads)" $label [$net getName] [load_count $net]]
}
dict for {flop next} $chain_next {
    puts $file [format "  %-30s ahead of %s" "scan slot of $flop" [$next getName]]
}
puts $file ""
puts $file "Free spares within 200 um of each new register"
foreach flop {bus_reg shadow_reg beat_reg} {
    set here [near_flop $flop]
    set spare [dict get $assigned $flop]
    set domain [lindex [split [$spare getName] .] 0]
    set counts [dict create]
    dict for {key list} $spares {
        lassign $key key_domain type
        if {![string match $domain* $key_domain]} {
            continue
        }
        foreach inst $list {
            if {[$inst getName] ni $used && [distance [centre $inst] $here] <= 200.0} {
                dict incr counts $type
            }
        }
    }
    puts $file "  $flop ([$spare getName]): [lsort -stride 2 $counts]"
}
close $file
puts "EXT_CLIP: wrote $change_path and $report_path"
