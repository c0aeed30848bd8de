# Hand-off read-back check

source flow/common.tcl

# Views, results and margin
set handoff $build_dir/handoff
if {[info exists ::env(HANDOFF_DIR)]} {
    set handoff $::env(HANDOFF_DIR)
}
set out $build_dir/handoff_check
if {[info exists ::env(CHECK_OUT)]} {
    set out $::env(CHECK_OUT)
}
file mkdir $out
set corners {slow fast typ}
set modes {func off shift}

# The model must give each port's setup, hold and clock-to-output within
# 20 ps of the routed block's own. That is under half the 50 ps hold
# uncertainty, so a top that meets hold on the model with its own
# uncertainty meets it on the flat netlist too.
set margin 0.020

# Time every port against each clock
# Each input gets a zero delay on every clock and each output a zero
# required time, so that the setup and hold times at an input and the
# clock-to-output of an output can be read off the worst paths. The clocks
# are asynchronous, as in the block, so only same-clock paths count.
proc measure_ports {file} {
    set clocks [lmap clock [all_clocks] {get_name $clock}]
    set sources {}
    foreach clock [all_clocks] {
        lappend sources {*}[lmap pin [get_property $clock sources] {get_full_name $pin}]
    }
    set_clock_groups -asynchronous {*}[concat {*}[lmap clock $clocks {list -group $clock}]]
    set inputs [lmap port [all_inputs] {expr {[get_full_name $port] in $sources ? [continue] : [get_full_name $port]}}]
    set outputs [lmap port [all_outputs] {get_full_name $port}]
    foreach clock $clocks {
        set_input_delay 0.0 -clock $clock -add_delay [get_ports $inputs]
        set_output_delay 0.0 -clock $clock -add_delay [get_ports $outputs]
    }

    # Setup and hold times at the inputs
    foreach port $inputs {
        foreach clock $clocks {
            set period [get_property [get_clocks $clock] period]
            foreach side {max min} quantity {setup hold} {
                set ends [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] -path_delay $side]
                foreach end $ends {
                    set slack [expr {[$end slack] * 1e9}]
                    if {[$end is_path_delay]} {
                        puts $file "limit $port $clock $quantity"
                    } elseif {$quantity eq "setup"} {
                        puts $file [format "timing %s %s setup %.4f" $port $clock [expr {$period - $slack}]]
                    } else {
                        puts $file [format "timing %s %s hold %.4f" $port $clock [expr {-$slack}]]
                    }
                }
            }
        }
    }

    # Clock-to-output at the budgets' load
    foreach port $outputs {
        set_load [dict get $::loads $port] [get_ports $port]
    }
    foreach port $outputs {
        foreach clock $clocks {
            foreach side {max min} quantity {late early} {
                foreach end [find_timing_paths -from [get_clocks $clock] -to [get_ports $port] -path_delay $side] {
                    puts $file [format "timing %s %s %s %.4f" $port $clock $quantity [expr {[$end data_arrival_time] * 1e9}]]
                }
            }
        }
    }
}

# Kit libraries of each corner
set typ_lib $cell_lib_dir/sg13g2_stdcell_typ_1p20V_25C.lib
set macro_typ_libs [lmap master $macro_masters {file join $kit sg13g2_sram lib ${master}_typ_1p20V_25C.lib}]
set corner_libraries [dict create \
    slow [list $slow_lib {*}$macro_slow_libs] \
    fast [list $fast_lib {*}$macro_fast_libs] \
    typ [list $typ_lib {*}$macro_typ_libs]]

if {[info exists ::env(CHECK_SIDE)] && $::env(CHECK_SIDE) eq "block"} {
    # Time the routed block at one corner
    set corner $::env(CORNER)
    read_lef $tech_lef
    read_lef $cell_lef
    write_macro_lefs
    foreach lef $macro_lefs {
        read_lef $lef
    }
    foreach library [dict get $corner_libraries $corner] {
        read_liberty $library
    }
    set_thread_count $num_threads
    read_db $build_dir/6_final.odb
    dict set ::corner_cap_scale default [dict get $::corner_cap_scale $corner]
    read_corner_spef $build_dir/6_final.spef default
    set block [ord::get_db_block]
    set file [open $out/block_$corner.txt w]

    # Record the ports, their pins and the supply straps
    set die [$block getDieArea]
    set core [$block getCoreArea]
    puts $file "die [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]"
    puts $file "core [lmap value [list [expr {[$core xMin] - [$die xMin]}] [expr {[$core yMin] - [$die yMin]}] \
        [expr {[$core xMax] - [$die xMin]}] [expr {[$core yMax] - [$die yMin]}]] {ord::dbu_to_microns $value}]"
    foreach bterm [$block getBTerms] {
        puts $file "port [$bterm getName] [$bterm getIoType] [$bterm getSigType]"
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set corners_um [lmap value [list [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
                    [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]] {ord::dbu_to_microns $value}]
                puts $file "shape [$bterm getName] [[$box getTechLayer] getName] $corners_um"
            }
        }
    }

    # Read the functional constraints as the model was written from them
    # The model holds neither port budgets, drivers, derates nor uncertainty,
    # so they are left out here and the clocks and exceptions kept.
    set left_out {set_driving_cell set_input_delay set_output_delay set_timing_derate set_clock_uncertainty}
    foreach command $left_out {
        rename $command kept_$command
        proc $command {args} {}
    }
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
    foreach command $left_out {
        rename $command ""
        rename kept_$command $command
    }
    set_propagated_clock [all_clocks]
    foreach clock [all_clocks] {
        puts $file "clock [get_name $clock] [get_property $clock period]"
    }
    set loads {}
    foreach port [all_outputs] {
        dict set loads [get_full_name $port] [expr {[sta::port_ext_pin_cap $port max] * 1e12}]
        puts $file "load [get_full_name $port] [dict get $loads [get_full_name $port]]"
    }
    puts "Check: timing the block's ports at the $corner corner"
    measure_ports $file
    close $file
    exit
}

if {[info exists ::env(CHECK_SIDE)] && $::env(CHECK_SIDE) eq "model"} {
    # Read the abstract and one corner's models
    # An integrator reads the late model with -max and the early one with
    # -min. Each model is also read alone, so that the arcs that the pair
    # leaves unused are timed too.
    set corner $::env(CORNER)
    set reading $::env(MODELS)
    read_lef $tech_lef
    read_lef $handoff/$design.lef
    switch $reading {
        pair {
            read_liberty -max $handoff/${design}_$corner.lib
            read_liberty -min $handoff/${design}_${corner}_min.lib
        }
        late {read_liberty $handoff/${design}_$corner.lib}
        early {read_liberty $handoff/${design}_${corner}_min.lib}
    }
    set file [open $out/model_${corner}_$reading.txt w]

    # Record the abstract's size, obstructions and pins
    set master [[ord::get_db] findMaster $design]
    puts $file "die [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]"
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "ROUTING"} {
            puts $file "layer [$layer getName]"
        }
    }
    foreach box [$master getObstructions] {
        set corners_um [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
        puts $file "obstruction [[$box getTechLayer] getName] $corners_um"
    }
    foreach mterm [$master getMTerms] {
        puts $file "port [$mterm getName] [$mterm getIoType] [$mterm getSigType]"
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set corners_um [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
                puts $file "shape [$mterm getName] [[$box getTechLayer] getName] $corners_um"
            }
        }
    }

    # Write a test top that wires every block port to a top port of its name
    set block_file [open $out/block_$corner.txt]
    set widths {}
    set directions {}
    set clocks {}
    set loads {}
    foreach line [split [read $block_file] "\n"] {
        if {[regexp {^port (\S+) (\S+) (?:SIGNAL|CLOCK)$} $line -> name direction]} {
            regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base index
            dict set directions $base [string tolower $direction]
            if {![dict exists $widths $base]} {
                dict set widths $base 0
            }
            if {$index ne "" && $index >= [dict get $widths $base]} {
                dict set widths $base [expr {$index + 1}]
            }
        }
        if {[regexp {^clock (\S+) (\S+)$} $line -> name period]} {
            dict set clocks $name $period
        }
        if {[regexp {^load (\S+) (\S+)$} $line -> name load]} {
            dict set loads $name $load
        }
    }
    close $block_file
    set top [open $out/chip_top.v w]
    puts $top "// Hand-off check top\n"
    puts $top "module chip_top ([join [dict keys $widths] {, }]);"
    dict for {base width} $widths {
        set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
        puts $top "    [dict get $directions $base] $range$base;"
    }
    puts $top "\n    $design u_block ("
    puts $top [join [lmap base [dict keys $widths] {format "        .%s(%s)" $base $base}] ",\n"]
    puts $top "    );\n\nendmodule"
    close $top

    # Time the model in the test top as an integrator would, after the tree
    read_verilog $out/chip_top.v
    link_design chip_top
    dict for {clock period} $clocks {
        create_clock -name $clock -period $period [get_ports $clock]
    }
    set_propagated_clock [all_clocks]
    puts "Check: timing the $reading models' ports at the $corner corner"
    measure_ports $file
    close $file
    exit
}

# Report and count a miss
set misses 0
proc miss {message} {
    puts "MISS: $message"
    incr ::misses
}

# Read one side's record
proc read_record {path} {
    if {![file exists $path]} {
        error "Check: no record $path"
    }
    set record [dict create timing {} limit {} shape {} port {} layer {} obstruction {}]
    set file [open $path]
    foreach line [split [read $file] "\n"] {
        set words [split $line]
        switch [lindex $words 0] {
            die {dict set record die [lrange $words 1 2]}
            core {dict set record core [lrange $words 1 4]}
            layer {dict lappend record layer [lindex $words 1]}
            obstruction {dict lappend record obstruction [lrange $words 1 end]}
            port {dict set record port [lindex $words 1] [lrange $words 2 3]}
            shape {
                set name [lindex $words 1]
                set shapes [expr {[dict exists $record shape $name] ? [dict get $record shape $name] : {}}]
                dict set record shape $name [linsert $shapes end [lrange $words 2 end]]
            }
            timing {dict set record timing [lrange $words 1 3] [lindex $words 4]}
            limit {dict set record limit [lindex $words 1] 1}
        }
    }
    close $file
    return $record
}

# Check that every view is there
set views [list $design.gds $design.lef $design.v ${design}_pg.v $design.spef $design.upf]
foreach mode $modes {
    lappend views ${design}_$mode.sdc
}
foreach corner $corners {
    lappend views ${design}_$corner.lib ${design}_${corner}_min.lib
}
foreach view $views {
    if {![file exists $handoff/$view] || [file size $handoff/$view] == 0} {
        miss "no view $handoff/$view"
    }
}
foreach {view source} [list $design.gds $build_dir/6_final.gds $design.spef $build_dir/6_final.spef] {
    if {[file exists $handoff/$view] && [file size $handoff/$view] != [file size $source]} {
        miss "$handoff/$view is not the final $source"
    }
}
if {$misses > 0} {
    puts "Check: $misses misses"
    exit 1
}

# Check that the logical netlist holds no physical cells and the other does
set file [open $handoff/$design.v]
set logical [read $file]
close $file
set file [open $handoff/${design}_pg.v]
set physical [read $file]
close $file
foreach pattern {sg13g2_fill_ sg13g2_decap_ sg13g2_antennanp} {
    set count [regexp -all "\n\\s*$pattern" $logical]
    if {$count > 0} {
        miss "$count $pattern* cells in $design.v"
    }
}
foreach supply {VDD_AON VDD_SW VSS} {
    if {![regexp "inout $supply;" $physical]} {
        miss "no supply port $supply in ${design}_pg.v"
    }
}
puts "Check: netlists read"

# Time the block and the models at each corner, each in a session of its own
set openroad [list openroad -exit -no_init -no_splash [info script]]
set readings {pair {setup hold late early} late {setup hold late} early {setup hold early}}
foreach corner $corners {
    foreach {side reading} {block - model pair model late model early} {
        set session [expr {$side eq "block" ? "block_$corner" : "model_${corner}_$reading"}]
        puts "Check: $session session"
        set ::env(CHECK_SIDE) $side
        set ::env(CORNER) $corner
        set ::env(MODELS) $reading
        if {[catch {exec {*}$openroad >& $out/$session.log} message]} {
            error "Check: the $session session failed, see $out/$session.log: $message"
        }
    }
}

# Compare the models' port timing with the block's at each corner
foreach corner $corners {
    set block [read_record $out/block_$corner.txt]
    dict for {reading quantities} $readings {
        set model [read_record $out/model_${corner}_$reading.txt]
        set compared 0
        set worst 0.0
        set worst_key ""
        dict for {key value} [dict get $block timing] {
            lassign $key port clock quantity
            if {[dict exists $block limit $port] || $quantity ni $quantities} {
                continue
            }
            if {![dict exists $model timing $key]} {
                miss "$corner $reading: no $quantity of $port from $clock in the model (block [format %.3f $value] ns)"
                continue
            }
            set difference [expr {[dict get $model timing $key] - $value}]
            if {abs($difference) > $worst} {
                set worst [expr {abs($difference)}]
                set worst_key $key
            }
            if {abs($difference) > $margin} {
                miss [format "%s %s: %s of %s from %s is %.3f ns in the model, %.3f ns in the block" \
                    $corner $reading $quantity $port $clock [dict get $model timing $key] $value]
            }
            incr compared
        }
        dict for {key value} [dict get $model timing] {
            lassign $key port clock quantity
            if {$quantity in $quantities && ![dict exists $block timing $key] && ![dict exists $block limit $port]} {
                miss "$corner $reading: the model has a $quantity of $port from $clock that the block does not"
            }
        }
        puts [format "Check: %s corner, %s models, %d port figures compared, worst difference %.4f ns (%s)" \
            $corner $reading $compared $worst $worst_key]
    }
}
puts "Check: inputs bounded by a delay limit, not compared: [lsort [dict keys [dict get $block limit]]]"

# Compare the abstract's pins with the database's ports
set block [read_record $out/block_slow.txt]
set model [read_record $out/model_slow_pair.txt]
foreach axis {0 1} {
    if {abs([lindex [dict get $model die] $axis] - [lindex [dict get $block die] $axis]) > 0.001} {
        miss "abstract size [dict get $model die], database die [dict get $block die]"
    }
}
lassign [dict get $block die] width height
dict for {port kind} [dict get $block port] {
    lassign $kind direction type
    if {![dict exists $model port $port]} {
        miss "no pin $port in the abstract"
        continue
    }
    if {[dict get $model port $port] ne $kind} {
        miss "pin $port is [dict get $model port $port] in the abstract, $kind in the database"
    }
    if {$type in {POWER GROUND}} {
        continue
    }
    set shapes [expr {[dict exists $model shape $port] ? [dict get $model shape $port] : {}}]
    if {[lsort $shapes] ne [lsort [dict get $block shape $port]]} {
        miss "pin $port is {$shapes} in the abstract, {[dict get $block shape $port]} in the database"
        continue
    }

    # Check the edge and the layer of the ports' floorplan
    set edge west
    set layer $pin_layer_horizontal
    foreach {edge_name pins} [list north $pins_north south $pins_south] {
        foreach pattern [lindex $pins 0] {
            if {[string match $pattern $port]} {
                set edge $edge_name
                set layer $pin_layer_vertical
            }
        }
    }
    foreach shape $shapes {
        lassign $shape shape_layer x1 y1 x2 y2
        set at [dict create north [expr {abs($y2 - $height) < 0.001}] south [expr {abs($y1) < 0.001}] west [expr {abs($x1) < 0.001}]]
        if {![dict get $at $edge] || $shape_layer ne $layer} {
            miss "pin $port is on $shape_layer at $x1 $y1 $x2 $y2, not on the $edge edge in $layer"
        }
    }
}
dict for {port kind} [dict get $model port] {
    if {![dict exists $block port $port]} {
        miss "the abstract has a pin $port that the database does not"
    }
}
puts "Check: [dict size [dict get $model port]] abstract pins compared"

# Check that the abstract blocks every routing layer over the core
lassign [dict get $block core] core_x1 core_y1 core_x2 core_y2
foreach layer [dict get $model layer] {
    set covered 0
    foreach obstruction [dict get $model obstruction] {
        lassign $obstruction obstruction_layer x1 y1 x2 y2
        if {$obstruction_layer eq $layer && $x1 <= $core_x1 && $y1 <= $core_y1 && $core_x2 <= $x2 && $core_y2 <= $y2} {
            set covered 1
        }
    }
    if {!$covered} {
        miss "the abstract has no $layer obstruction over the core"
    }
}
puts "Check: obstructions of [llength [dict get $model layer]] routing layers compared"

# Check that each supply pin is a square at a tap, on its net's strap
set file [open signoff/$design.toml]
set configuration [read $file]
close $file
set tapped 0
foreach {line net points} [regexp -all -inline -line {^sources\.(\w+) = (.*)$} $configuration] {
    set taps [lmap {point layer x y} [regexp -all -inline {\["(\w+)", ([0-9.]+), ([0-9.]+)\]} $points] {list $layer $x $y}]
    set pins [expr {[dict exists $model shape $net] ? [dict get $model shape $net] : {}}]
    if {[llength $pins] != [llength $taps]} {
        miss "$net has [llength $pins] pin shapes in the abstract for [llength $taps] taps"
    }
    foreach tap $taps {
        lassign $tap layer x y
        set found 0
        foreach pin $pins {
            lassign $pin pin_layer x1 y1 x2 y2
            if {$pin_layer eq $layer && $x1 <= $x && $x <= $x2 && $y1 <= $y && $y <= $y2} {
                set found 1
            }
        }
        if {!$found} {
            miss "$net tap at $x $y on $layer has no pin in the abstract"
        }
        incr tapped
    }
    foreach pin $pins {
        lassign $pin pin_layer x1 y1 x2 y2
        set on_strap 0
        foreach strap [dict get $block shape $net] {
            lassign $strap strap_layer sx1 sy1 sx2 sy2
            if {$strap_layer eq $pin_layer && $sx1 <= $x1 && $x2 <= $sx2 && $sy1 <= $y1 && $y2 <= $sy2} {
                set on_strap 1
            }
        }
        if {!$on_strap} {
            miss "$net pin $pin_layer $x1 $y1 $x2 $y2 lies on no strap of $net in the database"
        }
    }
}
if {$tapped == 0} {
    miss "no power sources in signoff/$design.toml"
}
puts "Check: $tapped supply taps compared"

puts "Check: $misses misses"
if {$misses > 0} {
    exit 1
}
