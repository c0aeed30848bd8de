# Bad placed databases

# Read the placed database
set case $::env(CASE)
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set moved [$block findInst u_core.u_smp1.u_macro]
$moved setPlacementStatus PLACED

switch $case {
    macro_off_grid {
        # Move a macro one database unit east, off the 5 nm grid
        lassign [$moved getLocation] x y
        $moved setLocation [expr {$x + 1}] $y
    }
    macro_overlap {
        # Move a macro west onto its neighbour, 100 um deep
        set neighbour [$block findInst u_core.u_smp0.u_macro]
        lassign [$moved getLocation] x y
        $moved setLocation [expr {[[$neighbour getBBox] xMax] - 100000}] $y
    }
    supply_open {
        # Take a macro's ground pin and a switched flop's power pin off their nets
        [$moved findITerm VSS!] disconnect
        set flop ""
        foreach load [[[$moved findITerm A_DOUT\[0\]] getNet] getITerms] {
            if {[$load getInst] ne $moved && [[[$load getInst] getMaster] isSequential]} {
                set flop [$load getInst]
            }
        }
        puts "Bad database: [$flop getName] VDD left open"
        [$flop findITerm VDD] disconnect
    }
    default {
        error "Bad database: no case $case"
    }
}
$moved setPlacementStatus FIRM
puts "Bad database: $case written to $::env(OUT_DB)"
write_db $::env(OUT_DB)
