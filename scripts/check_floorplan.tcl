# Floorplan and scan check

source flow/common.tcl
source flow/scan.tcl
read_libraries

# Read the placed database, or the one that CHECK_DB names
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
} else {
    set database $build_dir/4_place.odb
}
puts "Check: reading $database"
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set misses 0

# Report and count a miss
proc miss {message} {
    puts "MISS: $message"
    incr ::misses
}

# Convert database units to microns
proc um {value} {
    return [ord::dbu_to_microns $value]
}

# Tell whether a box overlaps an area given as a list
proc overlaps {box area} {
    lassign $area x1 y1 x2 y2
    return [expr {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]}]
}

# Read the flow's constraints, and miss each that matches nothing
# The timer only warns about an unmatched object, and drops the constraint.
tee -quiet -variable constraint_messages [list read_sdc $::env(SDC_FILE)]
foreach line [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $constraint_messages] {
    miss "$::env(SDC_FILE): $line"
}

# Check the settings against the targets
if {$core_width_um != 4494.24 || $core_row_count != 298} {
    miss "core set at $core_width_um um and $core_row_count rows, not the frozen 4494.24 um and 298 rows"
}
if {$min_routing_layer ne "Metal2" || $max_routing_layer ne "Metal5"} {
    miss "signal layers $min_routing_layer to $max_routing_layer, not Metal2 to Metal5"
}
set top_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
if {$top_layer ne $max_routing_layer} {
    miss "database routes signals up to $top_layer"
}

# Check utilisation and aspect
# The core is sized at 52% from the synthesised cells, and scan, tie cells
# and repair buffers add about five points by the end of placement.
set core [$block getCoreArea]
set aspect [expr {double([$core dx]) / [$core dy]}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilisation [expr {$used / ([um [$core dx]] * [um [$core dy]])}]
puts [format "Check: core %.1f x %.1f um, aspect %.2f, utilisation %.3f" [um [$core dx]] [um [$core dy]] $aspect $utilisation]
if {$aspect < 3.8 || $aspect > 4.2} {
    miss [format "aspect %.2f, not about 4" $aspect]
}
if {$utilisation < 0.50 || $utilisation > 0.62} {
    miss [format "utilisation %.3f outside 0.50 to 0.62" $utilisation]
}

# Check each macro's row, orientation and the channel before it
set row_y {}
set keep_outs {}
foreach {row_name spec} $macro_rows {
    lassign $spec orient row
    set last ""
    foreach {group index channel} $row {
        lassign [dict get $macro_groups $group] master pattern
        set names {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
                lappend names [$inst getName]
            }
        }
        set inst [$block findInst [lindex [lsort -dictionary $names] $index]]
        set box [$inst getBBox]
        if {[$inst getOrient] ne $orient} {
            miss "[$inst getName] is [$inst getOrient], not $orient"
        }
        if {$last ne ""} {
            if {[um [expr {[$box xMin] - [$last xMax]}]] < $last_channel - 0.5} {
                miss "channel before [$inst getName] narrower than $last_channel um"
            }
            lappend keep_outs [list [$last xMax] [$box yMin] [$box xMin] [$box yMax]]
        }
        set halo [ord::microns_to_dbu $macro_halo]
        lappend keep_outs [list [expr {[$box xMin] - $halo + 1}] [expr {[$box yMin] - $halo + 1}] \
            [expr {[$box xMax] + $halo - 1}] [expr {[$box yMax] + $halo - 1}]]
        dict lappend row_y $row_name [um [$box yMin]]
        set last $box
        set last_channel $channel
    }
}
if {!([lindex [dict get $row_y north] 0] > [lindex [dict get $row_y middle] 0] &&
      [lindex [dict get $row_y middle] 0] > [lindex [dict get $row_y south] 0])} {
    miss "macro rows out of north, middle, south order"
}

# Check that each macro lies in the core, on the grid and rows, clear of the others
set grid [$tech getManufacturingGrid]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        miss "$name reaches outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        miss "$name at ([um [$box xMin]], [um [$box yMin]]) um is off the [um $grid] um grid"
    }
    if {([$box yMin] - [$core yMin]) % $row_height != 0} {
        miss "$name at y [um [$box yMin]] um is not on a row boundary"
    }
    foreach {other area} $macro_boxes {
        if {[overlaps $box $area]} {
            miss "$name overlaps $other"
        }
    }
    lappend macro_boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Check that every supply pin is on its domain's net
set aon_group [$block findGroup AON]
set aon_boxes [[$block findRegion AON] getBoundaries]
set off_net 0
foreach inst [$block getInsts] {
    set power [expr {[$inst getGroup] eq $aon_group || [inside_fence $inst $aon_boxes] ? "VDD_AON" : "VDD_SW"}]
    foreach iterm [$inst getITerms] {
        switch [[$iterm getMTerm] getSigType] {
            POWER {set expected $power}
            GROUND {set expected VSS}
            default {continue}
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            incr off_net
            if {$off_net <= 5} {
                puts "Check: [$inst getName] pin [[$iterm getMTerm] getName] on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not $expected"
            }
        }
    }
}
if {$off_net > 0} {
    miss "$off_net supply pins off their domain's net"
}

# Check the keep-outs: no cell in a macro's halo or a channel, soft blockages at the mouths
set crowded 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    foreach keep_out $keep_outs {
        if {[overlaps [$inst getBBox] $keep_out]} {
            incr crowded
        }
    }
}
if {$crowded > 0} {
    miss "$crowded cells inside macro halos or channels"
}
set soft 0
foreach blockage [$block getBlockages] {
    incr soft [$blockage isSoft]
}
if {$soft == 0} {
    miss "no soft blockages at the channel mouths"
}

# Check the domains: fenced cells inside the frame, others outside, rails matching
set group [$block findGroup AON]
set fence [$group getRegion]
set wrong 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set fenced [expr {[$inst getGroup] eq $group}]
    set inside 0
    foreach boundary [$fence getBoundaries] {
        if {[[$inst getBBox] xMin] >= [$boundary xMin] && [[$inst getBBox] xMax] <= [$boundary xMax] &&
            [[$inst getBBox] yMin] >= [$boundary yMin] && [[$inst getBBox] yMax] <= [$boundary yMax]} {
            set inside 1
        }
    }
    set power [[$inst findITerm VDD] getNet]
    set power [expr {$power eq "NULL" ? "no net" : [$power getName]}]
    set expected [expr {$fenced ? "VDD_AON" : "VDD_SW"}]
    if {$fenced != $inside || ($fenced && [string match $switched_scope.* $name]) ||
        (!$fenced && [string match $always_on_scope.* $name]) || $power ne $expected} {
        incr wrong
        if {$wrong <= 5} {
            puts "Check: $name fenced $fenced, inside $inside, on $power"
        }
    }
}
if {$wrong > 0} {
    miss "$wrong cells in the wrong domain"
}

# Check the port edges
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set edge west
    foreach {edge_name pins} [list north $pins_north south $pins_south] {
        foreach pattern [lindex $pins 0] {
            if {[string match $pattern $name]} {
                set edge $edge_name
            }
        }
    }
    set at [dict create north [expr {[$box yMax] == [$die yMax]}] south [expr {[$box yMin] == [$die yMin]}] \
        west [expr {[$box xMin] == [$die xMin]}]]
    if {![dict get $at $edge]} {
        miss "port $name is not on the $edge edge"
    }
}

# Trace each chain from its scan input to its scan output. A link can pass
# through buffers that repair added, among the functional loads of a flop.
proc next_in_chain {net} {
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq $::scan_data_pin} {
                return [list flop $inst]
            }
            if {$pin eq $::clamp_data_pin && [string match $::always_on_scope.*clamp* [$inst getName]]} {
                return [list clamp $inst]
            }
            if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm X] getNet]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                return [list port $bterm]
            }
        }
    }
    return [list end ""]
}
set stitched 0
dict for {key chains} $scan_chains {
    lassign $key scope clock
    foreach index $chains {
        set net [[$block findBTerm "scan_in\[$index\]"] getNet]
        set length 0
        set last ""
        while {1} {
            lassign [next_in_chain $net] kind object
            if {$kind eq "buffer"} {
                set net $object
            } elseif {$kind eq "flop"} {
                if {![string match $scope.* [$object getName]] || [clock_root [$object findITerm CLK]] ne $clock} {
                    miss "chain $index holds [$object getName], outside $scope on $clock"
                }
                set last $object
                set net [[$object findITerm Q] getNet]
                incr length
            } else {
                break
            }
        }
        puts "Check: chain $index ($scope $clock) $length flops, ends at $kind"
        incr stitched $length
        if {$length == 0 || $kind ni {clamp port} || ($kind eq "clamp") != ($scope eq $switched_scope)} {
            miss "chain $index does not reach its scan output"
        } elseif {[is_synchroniser_input $last $clock]} {
            miss "chain $index ends on a synchroniser's first stage"
        }
    }
}

# Check that every scan flop's enable comes from the scan enable port through buffers
proc driving_port {iterm} {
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
        if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set iterm [[$driver getInst] findITerm A]
    }
}
set scan_flops 0
set loose 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && [string match *spare_* [$inst getName]]} {
        incr spare_flops
    } elseif {[is_scan_flop $inst]} {
        incr scan_flops
        if {[driving_port [$inst findITerm $scan_enable_pin]] ne $scan_enable_port} {
            incr loose
        }
    }
}
puts "Check: $spare_flops spare flops left out of the chains"
if {$stitched != $scan_flops} {
    miss "$stitched flops in chains of $scan_flops scan flops"
}
if {$loose > 0} {
    miss "$loose scan flops with an enable not from $scan_enable_port"
}

puts "Check: $misses misses"
if {$misses > 0} {
    exit 1
}
