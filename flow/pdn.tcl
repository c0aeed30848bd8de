# Falcon-SISO power grid

source flow/common.tcl
read_libraries
read_db $build_dir/2_floorplan.odb
set block [ord::get_db_block]

# Note each row and whether it lies in the always-on fence
set fence [$block findRegion AON]
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set always_on 0
    foreach boundary [$fence getBoundaries] {
        if {[$box xMin] >= [$boundary xMin] && [$box xMax] <= [$boundary xMax] &&
            [$box yMin] >= [$boundary yMin] && [$box yMax] <= [$boundary yMax]} {
            set always_on 1
        }
    }
    lappend rows [list [$row getName] [$row getSite] {*}[$row getOrigin] [$row getOrient] \
        [$row getSiteCount] [$row getSpacing] $always_on]
}

# Keep only one domain's rows, or all of them. pdngen lays rails along the rows
# that exist, so each domain's grid is built with only its own rows in place.
proc keep_rows {domain} {
    set block [ord::get_db_block]
    foreach row [$block getRows] {
        odb::dbRow_destroy $row
    }
    foreach row $::rows {
        lassign $row name site x y orient count spacing always_on
        if {$domain eq "all" || ($domain eq "always_on") == $always_on} {
            odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $count $spacing
        }
    }
}

# Build the switched grid on the switched rows
keep_rows switched
set_voltage_domain -name CORE -power VDD_SW -ground VSS
define_pdn_grid -name switched_grid -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid switched_grid -layer Metal1 -width $rail_width -followpins
foreach {layer strap} $switched_straps {
    lassign $strap width spacing pitch offset
    add_pdn_stripe -grid switched_grid -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid switched_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid switched_grid -layers {TopMetal1 TopMetal2}

# Cross the macros' Metal4 supply pins with Metal5 straps
define_pdn_grid -macro -name macro_grid -cells $macro_masters -voltage_domains CORE \
    -grid_over_boundary -halo $macro_grid_halo
foreach {layer strap} $macro_straps {
    lassign $strap width spacing pitch offset
    add_pdn_stripe -grid macro_grid -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid macro_grid -layers {Metal4 Metal5}
add_pdn_connect -grid macro_grid -layers {Metal5 TopMetal1}
pdngen
pdngen -reset

# Build the always-on grid on the fence rows: TopMetal1 pairs down the column,
# and along each strip a TopMetal2 pair. Long TopMetal1 pairs join the strips
# to each other across the switched rows and feed the strips' rails where they
# cross them. A Metal5 strap along each strip's power rail, tied to it all the
# way, made a wall of via stacks that the north and south port wires had to
# cross: 89 of run 11's 487 routing violations lay on it.
keep_rows always_on
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set strip_height [expr {$aon_strip_rows * $row_height}]
set strip_pitch [expr {[ord::dbu_to_microns [[$block getCoreArea] dy]] - $strip_height}]
set_voltage_domain -name CORE -power VDD_AON -ground VSS
define_pdn_grid -name aon_grid -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid aon_grid -layer Metal1 -width $rail_width -followpins
lassign $aon_column_straps width spacing pitch offset
add_pdn_stripe -grid aon_grid -layer TopMetal1 -width $width -spacing $spacing -pitch $pitch -offset $offset \
    -number_of_straps 2
lassign $aon_long_straps width spacing pitch offset
add_pdn_stripe -grid aon_grid -layer TopMetal1 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_stripe -grid aon_grid -layer TopMetal2 -width 2.0 -spacing 2.0 \
    -pitch $strip_pitch -offset [expr {($strip_height - 6.0) / 2}]
foreach layers {{Metal1 TopMetal1} {TopMetal1 TopMetal2}} {
    add_pdn_connect -grid aon_grid -layers $layers
}
pdngen
keep_rows all

# Check that each supply net is one connected grid
foreach net {VDD_AON VDD_SW VSS} {
    check_power_grid -net $net -floorplanning
}

write_db $build_dir/3_pdn.odb
