# Frozen partition outline, checked against the synthesized netlist

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site NULL
foreach lib [$db getLibs] {
    if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} { set site [$lib findSite $::env(PLACE_SITE)] }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc um2 {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Standard-cell area with every flop counted as the scan flop it becomes
set cell_area 0.0
set flop_count 0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[dict exists $::env(SCAN_SWAP) [$master getName]]} {
        set scan_master [$db findMaster [dict get $::env(SCAN_SWAP) [$master getName]]]
        set cell_area [expr {$cell_area + [um2 $scan_master]}]
        incr flop_count
    } else {
        set cell_area [expr {$cell_area + [um2 $master]}]
    }
}

# Spare islands count as cells: two flops, fifteen small cells and the ties each
source [file join [file dirname [info script]] .. common spares.tcl]
set island_area 0.0
foreach {role master} [concat $::spares::flop_row $::spares::gate_row] {
    set island_area [expr {$island_area + [um2 [$db findMaster $master]]}]
}
set spare_area [expr {$::env(GROUP_SPARE_ISLANDS) * $island_area}]
set logic_area $cell_area

if {[llength $macros] != 4} {
    utl::error FLW 901 "expected four SRAMs in link_group, found [llength $macros]"
}

# Width from the SRAM row: four macros, their spacing and a halo at each end, with four sites to spare
# for snapping the macros to the site grid
lassign $::env(SRAM_HALO) halo_x halo_y
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]
set macro_area [expr {4 * [um2 $macro_master]}]
set row_width [expr {4 * $macro_width + 3 * $::env(SRAM_SPACING) + 2 * $halo_x}]
set core_width [expr {ceil($row_width / $site_width + 4) * $site_width}]

# Height from utilization: final cell area, after the clock tree and repair, over core area less the macros.
# The spares take no repair, so they do not grow.
set placed_area [expr {$logic_area * $::env(GROUP_LAYOUT_GROWTH) + $spare_area}]
set core_needed [expr {$macro_area + $placed_area / $::env(GROUP_UTILIZATION)}]
set rows_needed [expr {int(ceil($core_needed / $core_width / $row_height))}]

# The frozen core must still hold the SRAM row; its utilization is judged after placement
lassign $::env(GROUP_CORE_SIZE) frozen_width frozen_height
if {$core_width > $frozen_width + 1e-6} {
    utl::error FLW 902 "the SRAM row needs a core [format %.2f $core_width] um wide, more than the frozen $frozen_width um"
}
set rows [expr {int(round($frozen_height / $row_height))}]
if {abs($rows * $row_height - $frozen_height) > 1e-6} {
    utl::error FLW 903 "the frozen core height $frozen_height um is not a whole number of rows"
}
set core_width $frozen_width
set core_height $frozen_height
set utilization [expr {$placed_area / ($core_width * $core_height - $macro_area)}]

lassign $::env(GROUP_DIE_MARGIN) margin_x margin_y
set core_ux [expr {$margin_x + $core_width}]
set core_uy [expr {$margin_y + $core_height}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y $core_ux $core_uy]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {$core_ux + $margin_x}] [expr {$core_uy + $margin_y}]]

set report [open $::env(REPORTS_DIR)/outline.txt w]
puts $report "flops (counted as scan flops)         $flop_count"
puts $report "standard-cell area um2                [format %.0f $logic_area]"
puts $report "spare islands                         $::env(GROUP_SPARE_ISLANDS) of [format %.1f $island_area] um2, [format %.0f $spare_area] um2"
puts $report "core width the spares take at [format %.2f $::env(GROUP_UTILIZATION)]    [format %.2f [expr {$spare_area / $::env(GROUP_UTILIZATION) / $core_height}]] um"
puts $report "macro area um2                        [format %.0f $macro_area]"
puts $report "core um                               [format "%.2f x %.2f" $core_width $core_height] ($rows rows, frozen)"
puts $report "rows the netlist asks for at [format %.2f $::env(GROUP_UTILIZATION)]       $rows_needed"
puts $report "die area                              $::env(DIE_AREA)"
puts $report "core area                             $::env(CORE_AREA)"
puts $report "utilization foreseen after growth      [format %.4f $utilization]"
close $report
puts "Outline: frozen core [format "%.2f x %.2f" $core_width $core_height] um, utilization [format %.3f $utilization] foreseen; the netlist asks for $rows_needed rows against $rows"
