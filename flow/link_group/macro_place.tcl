# SRAM row along the north edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set core [$block getCoreArea]

# The link SRAMs go west to east in link order, R0, so that their pins on the bottom edge face south into
# the logic band. Each is snapped to the site grid at least SRAM_SPACING from its neighbour.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend srams [list [$inst getName] $inst] }
}
set srams [lsort -dictionary -index 0 $srams]

lassign $::env(SRAM_HALO) halo_x halo_y
set spacing [expr {round($::env(SRAM_SPACING) * $dbu)}]
set x [expr {[$core xMin] + round($halo_x * $dbu)}]

# The core width beyond the SRAM row becomes a full-height column after SRAM_COLUMN_AFTER SRAMs, where the
# compactor sits between the four read stages
set row_width 0
foreach entry $srams {
    set row_width [expr {$row_width + [[[lindex $entry 1] getMaster] getWidth]}]
}
set row_width [expr {$row_width + 3 * $spacing + 2 * round($halo_x * $dbu)}]
set column [expr {max(0, [$core dx] - $row_width - 4 * $site_width)}]

# A column narrower than that leaves the rest of the width as a full-height strip at the core's east or west
# edge (SRAM_COLUMN_WIDTH, SRAM_STRIP_SIDE)
if {[info exists ::env(SRAM_COLUMN_WIDTH)] && $::env(SRAM_COLUMN_WIDTH) ne ""} {
    set wanted [expr {int(round($::env(SRAM_COLUMN_WIDTH) * $dbu / $site_width)) * $site_width}]
    if {$wanted > $column} {
        utl::error FLW 905 "the core leaves a column of [expr {double($column) / $dbu}] um, less than SRAM_COLUMN_WIDTH"
    }
    if {$::env(SRAM_STRIP_SIDE) eq "west"} {
        set x [expr {$x + $column - $wanted}]
    }
    set column $wanted
}
set placed 0

foreach entry $srams {
    if {$placed == $::env(SRAM_COLUMN_AFTER)} {
        set x [expr {$x + $column}]
    }
    incr placed
    set inst [lindex $entry 1]
    set master [$inst getMaster]
    set x [expr {int(ceil(double($x - [$core xMin]) / $site_width)) * $site_width + [$core xMin]}]

    # Bottom edge on a row boundary, top edge within one row of the core's top
    set rows_covered [expr {int(ceil(double([$master getHeight]) / $row_height))}]
    set y [expr {[$core yMax] - $rows_covered * $row_height}]

    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts "SRAM [$inst getName] at [format "%.2f %.2f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] R0"
    set x [expr {$x + [$master getWidth] + $spacing}]
}

# Column mouths
# Link 1's port-A and read buses turn east into the compactor column under SRAM 1's south-east corner, and
# link 2's west under SRAM 2's south-west corner, where global routing ran short of horizontal tracks. A
# partial blockage keeps the rows there sparse (SRAM_MOUTH: half width and depth in um, density in percent).
if {[info exists ::env(SRAM_MOUTH)] && $::env(SRAM_MOUTH) ne ""} {
    lassign $::env(SRAM_MOUTH) mouth_x mouth_y mouth_density
    set west [[lindex [lindex $srams [expr {$::env(SRAM_COLUMN_AFTER) - 1}]] 1] getBBox]
    set east [[lindex [lindex $srams $::env(SRAM_COLUMN_AFTER)] 1] getBBox]
    set bottom [expr {double([$west yMin]) / $dbu}]
    foreach edge [list [$west xMax] [$east xMin]] {
        set edge [expr {double($edge) / $dbu}]
        set box [list [expr {$edge - $mouth_x}] [expr {$bottom - $mouth_y}] [expr {$edge + $mouth_x}] $bottom]
        create_blockage -region $box -max_density $mouth_density
        puts "column mouth [format "%.2f %.2f %.2f %.2f" {*}$box] at $mouth_density%"
    }
}
