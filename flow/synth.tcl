# Falcon-SISO synthesis

yosys -import
source flow/common.tcl
file mkdir $build_dir

# Read kit cells and macros as black boxes
read_liberty -lib -overwrite $synth_lib
foreach lib $macro_slow_libs {
    read_liberty -lib -overwrite $lib
}

# Elaborate the RTL with its hierarchy
read_slang --top $design -G SM_W=$::env(SM_W) --keep-hierarchy {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Map register arrays to flops word by word, keeping their RTL names
# Inside synth, the memory pass merges an array's ports into wider words and
# names the flops after those words, so their names no longer match the RTL.
yosys proc
memory -nowiden

# Leave reads past the end of a short array undefined
opt_expr -undriven

# Run coarse and fine synthesis per module, with Booth multipliers
# The delay mapping also takes Kogge-Stone carry chains.
set mapping [expr {[info exists ::env(SYNTH_MAPPING)] ? $::env(SYNTH_MAPPING) : "mixed"}]
if {$mapping eq "delay"} {
    synth -top $design -booth -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v -run begin:check
} else {
    synth -top $design -booth -noabc -run begin:check
}

# Name registers after their outputs
renames -wire
opt -purge

# Map flops against the slow corner
set dont_use_args {}
foreach cell $dont_use_cells {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $synth_lib {*}$dont_use_args
opt

# Write the drive and load that ABC assumes
set constraints $build_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell sg13g2_buf_4"
puts $file "set_load 6.0"
close $file

# Map logic against the slow corner, for least delay or for area at the period
# Neither script buffers, so fanout is left to repair in placement.
# The mixed mapping takes least delay only where area mapping missed timing:
# the BMU's deep term stage, the cross-term unit's multiplier and the
# always-on logic behind the clamps.
set delay_script "+strash;dch;map,-B,0.9;topo;stime,-c;upsize,-c;dnsize,-c"
set clock_period_ps 8333
if {$mapping eq "delay"} {
    abc -liberty $synth_lib {*}$dont_use_args -constr $constraints -script $delay_script
} elseif {$mapping eq "mixed"} {
    set delay_modules {bm_unit* booth_product_sum* cross_unit* falcon_aon* ahb_regs* pwr_seq* handshake_sync* sync_2ff* reset_sync* falcon_siso}
    abc -liberty $synth_lib {*}$dont_use_args -constr $constraints -script $delay_script {*}$delay_modules
    abc -liberty $synth_lib {*}$dont_use_args -constr $constraints -D $clock_period_ps {*}$delay_modules %n
} else {
    abc -liberty $synth_lib {*}$dont_use_args -constr $constraints -D $clock_period_ps
}

# Tie constants, one cell per polarity and module
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
setundef -zero

# Flatten, giving every mapped cell its scope as a name prefix
flatten -noscopeinfo -separator .
splitnets
opt_clean -purge
yosys cd $design
foreach cell [split [string trim [tee -q -s result.string select -list c:\$flatten*]] "\n"] {
    set name [string range $cell [string length $design/] end]
    regsub {^\$flatten\\} $name {} public
    regsub -all {\.\\} $public . public
    regsub {\$.*\$(\d+)$} $public {_\1_} public
    yosys tee -q rename $name $public
}
yosys cd

# Buffer wires that join two ports
insbuf -buf {*}$min_buffer
tee -o $build_dir/synth_check.txt check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v

# Read cell areas from the liberty
set cell_area {}
set file [open $synth_lib]
foreach {- cell value} [regexp -all -inline {cell\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*area\s*:\s*([\d.]+)} [read $file]] {
    dict set cell_area $cell $value
}
close $file
foreach master $macro_masters {
    dict set cell_area $master 0
}

# Count cells and area per unit, with and without buffers and ties
foreach type [dict keys $cell_area] {
    set selection [string trim [tee -q -s result.string select -list $design/t:$type]]
    foreach cell [split $selection "\n"] {
        if {$cell eq ""} {
            continue
        }
        set name [string range $cell [string length $design/] end]
        set path [split $name .]
        if {[string index $name 0] eq "\$"} {
            set unit top
        } elseif {[lindex $path 0] eq "u_core" && [llength $path] > 2} {
            regsub -all {\[\d+\]} [join [lrange $path 0 1] .] {} unit
        } else {
            set unit [lindex $path 0]
        }
        foreach key {cells area logic_cells logic_area macros} {
            if {![info exists count($unit,$key)]} {
                set count($unit,$key) 0
            }
        }
        set size [dict get $cell_area $type]
        if {[lsearch $macro_masters $type] >= 0} {
            incr count($unit,macros)
            continue
        }
        incr count($unit,cells)
        set count($unit,area) [expr {$count($unit,area) + $size}]
        if {![regexp {^sg13g2_(buf|tie)} $type]} {
            incr count($unit,logic_cells)
            set count($unit,logic_area) [expr {$count($unit,logic_area) + $size}]
        }
    }
}

# Write the unit table
set file [open $build_dir/synth_stat.txt w]
puts $file "Cells by unit at SM_W = $::env(SM_W), $mapping mapping at the slow corner"
puts $file "Logic columns leave out buffers and tie cells.\n"
set format "%-28s %8s %12s %12s %14s %7s"
puts $file [format $format unit cells area_um2 logic_cells logic_area_um2 macros]
foreach key {cells area logic_cells logic_area macros} {
    set total($key) 0
}
foreach unit [lsort -dictionary [lsort -unique [lmap name [array names count] {lindex [split $name ,] 0}]]] {
    set row [list $unit]
    foreach key {cells area logic_cells logic_area macros} {
        lappend row [format %.0f $count($unit,$key)]
        set total($key) [expr {$total($key) + $count($unit,$key)}]
    }
    puts $file [format $format {*}$row]
}
set row [list total]
foreach key {cells area logic_cells logic_area macros} {
    lappend row [format %.0f $total($key)]
}
puts $file [format $format {*}$row]
close $file
puts [exec cat $build_dir/synth_stat.txt]
