# Spare islands of the partition, after the first global placement

source [file join [file dirname [info script]] .. common spares.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
::spares::start

# SRAM row and its seams
set srams [lsort -real -index 0 [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
}]]
lassign $::env(SRAM_HALO) halo_x halo_y
set band_low [expr {double([$core yMin]) / $dbu}]
set band_high [expr {[tcl::mathfunc::min {*}[lmap sram $srams { lindex $sram 1 }]] - $halo_y}]
set seams {}
foreach left [lrange $srams 0 end-1] right [lrange $srams 1 end] {
    lappend seams [lindex $left 2] [lindex $right 0]
}

# Islands stay off the SRAMs and their halos, and at least SPARE_SEAM_CLEARANCE from each SRAM edge that
# faces a neighbour or the compactor column: the partition's global routing is most crossed there.
foreach sram $srams {
    lassign $sram x0 y0 x1 y1
    ::spares::forbid [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]
}
set clearance $::env(SPARE_SEAM_CLEARANCE)
foreach seam $seams {
    ::spares::forbid [expr {$seam - $clearance}] $band_low [expr {$seam + $clearance}] [expr {double([$core yMax]) / $dbu}]
}

# Link clock gates first, each with an island beside it: a change that must act on a silent link also opens
# its gate. The final global placement moves the gates again, up to 300 um from their islands. Fixing the gates
# to their islands, before or after that placement, or moving the islands to the gates after it, left global
# routing 5 or 6 gcell edges over (runs/release_1_2.rst).
set gates [lsort -dictionary [lmap inst [$block getInsts] {
    if {![string match {g_link*u_link.u_clock_gate*} [$inst getName]]} continue
    if {![string match *lgcp* [[$inst getMaster] getName]]} continue
    set inst
}]]
if {[llength $gates] != 4} {
    utl::error FLW 933 "expected four link clock gates, found [llength $gates]"
}
foreach gate $gates {
    regexp {g_link\\?\[(\d+)\\?\]} [$gate getName] -> link
    set box [$gate getBBox]
    ::spares::island k$link [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] 150
}

# Two rows of islands a quarter of the band's height in from its edges, across the placed logic
proc own_logic {inst} {
    expr {![string match *_buffer_* [$inst getName]]}
}
set centres [::spares::logic_centres own_logic]
set band_cells [lmap centre $centres { if {[lindex $centre 1] > $band_high} continue; set centre }]
set west [tcl::mathfunc::min {*}[lmap centre $band_cells { lindex $centre 0 }]]
set east [tcl::mathfunc::max {*}[lmap centre $band_cells { lindex $centre 0 }]]

# The grid's phase puts every SRAM edge that faces a seam as near midway between two columns as it can, so
# that the seam clearance moves no island and leaves no wide gap
set pitch $::env(SPARE_PITCH)
set phase 0.0
set best -1.0
for {set trial 0.0} {$trial < $pitch} {set trial [expr {$trial + 0.48}]} {
    set margin $pitch
    foreach seam $seams {
        set offset [expr {fmod($seam - $trial, $pitch)}]
        if {$offset < 0} { set offset [expr {$offset + $pitch}] }
        set margin [expr {min($margin, $offset, $pitch - $offset)}]
    }
    if {$margin > $best} {
        set best $margin
        set phase $trial
    }
}
set first [expr {int(ceil(($west - $phase) / $pitch))}]
set last [expr {int(floor(($east - $phase) / $pitch))}]
set xs {}
for {set column $first} {$column <= $last} {incr column} {
    lappend xs [expr {$phase + $column * $pitch}]
}

# An end column more than SPARE_EDGE_GAP from the logic's edge gets another island at that edge
set half_island [expr {[::spares::width] / 2.0 / $dbu}]
if {[lindex $xs 0] - $west > $::env(SPARE_EDGE_GAP)} {
    set xs [linsert $xs 0 [expr {$west + $half_island}]]
}
if {$east - [lindex $xs end] > $::env(SPARE_EDGE_GAP)} {
    lappend xs [expr {$east - $half_island}]
}
puts [format "Spares: grid pitch %.1f um, phase %.2f um, seams at least %.1f um from a column" $pitch $phase $best]
set number 0
foreach fraction {0.25 0.75} {
    set y [expr {$band_low + $fraction * ($band_high - $band_low)}]
    foreach x $xs {
        ::spares::island [format g%02d $number] $x $y [expr {$pitch / 2}]
        incr number
    }
}

# Two islands in the compactor column, a quarter of its height in from its ends: at over 200 um wide and
# 230 um high, one island cannot reach its corners
set column_cells [lmap centre $centres { if {[lindex $centre 1] <= $band_high} continue; set centre }]
if {[llength $column_cells]} {
    set x [expr {([lindex $seams 2] + [lindex $seams 3]) / 2}]
    set top [expr {double([$core yMax]) / $dbu}]
    ::spares::island c0 $x [expr {$band_high + 0.25 * ($top - $band_high)}] 100
    ::spares::island c1 $x [expr {$band_high + 0.75 * ($top - $band_high)}] 100
}

::spares::report $::env(REPORTS_DIR)/spares.txt $::env(SPARE_DISTANCE) $centres
global_connect

# The outline was sized for GROUP_SPARE_ISLANDS
if {[llength $::spares::islands] != $::env(GROUP_SPARE_ISLANDS)} {
    utl::error FLW 934 "[llength $::spares::islands] spare islands, the outline holds $::env(GROUP_SPARE_ISLANDS)"
}
