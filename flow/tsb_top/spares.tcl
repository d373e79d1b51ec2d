# Spare islands of the top, after global placement

source [file join [file dirname [info script]] .. common spares.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
::spares::start

# Islands stay out of the macros and the 40 um channels round them
set clearance $::env(SPARE_MACRO_CLEARANCE)
set ::lane_bands {}
set lane_srams [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {double([$box xMin]) / $dbu}]
    set y0 [expr {double([$box yMin]) / $dbu}]
    set x1 [expr {double([$box xMax]) / $dbu}]
    set y1 [expr {double([$box yMax]) / $dbu}]
    ::spares::forbid [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]
    if {[regexp {lane([01])_fifo} [$inst getName] -> lane]} {
        dict lappend lane_srams $lane [list $x0 $y0 $x1 $y1]
    }
}

# Each lane band lies between its two SRAMs and holds that lane's FIFO
foreach lane {0 1} {
    lassign [lsort -real -index 1 [dict get $lane_srams $lane]] lower upper
    lappend ::lane_bands [list $lane [lindex $lower 0] [lindex $lower 3] [lindex $lower 2] [lindex $upper 1]]
}
proc in_lane_band {x y} {
    foreach band $::lane_bands {
        lassign $band lane x0 y0 x1 y1
        if {$y > $y0 && $y < $y1 && $x > $x0 - $::env(SPARE_MACRO_CLEARANCE)} { return 1 }
    }
    return 0
}

# Own logic: port buffers aside, and so the buffers that repair strings along the link ports in front of
# the group stack
set ::stack_west Inf
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "link_group"} {
        set ::stack_west [expr {min($::stack_west, [[$inst getBBox] xMin])}]
    }
}
proc own_logic {inst} {
    set name [$inst getName]
    if {[regexp {^(input|output)\d+$} $name] || [string match scan_*_buffer_* $name]} { return 0 }
    expr {[[$inst getBBox] xMax] > $::stack_west}
}
set centres [::spares::logic_centres own_logic]
set strip [lmap centre $centres { if {[in_lane_band {*}$centre]} continue; set centre }]

# Three islands along each lane band, SPARE_LANE_PITCH apart from its east end: the lane's output logic
# also fills the channel east of its SRAMs, which no island may take
set pitch $::env(SPARE_LANE_PITCH)
set half_island [expr {[::spares::width] / 2.0 / $dbu}]
set island_number 0
foreach band $::lane_bands {
    lassign $band lane x0 y0 x1 y1
    foreach step {2 1 0} {
        ::spares::island f$island_number [expr {$x1 - $half_island - $step * $pitch}] [expr {($y0 + $y1) / 2}] 60
        incr island_number
    }
}

# Islands over the strip, chosen one at a time: each goes where it reaches the most cells that no island
# reaches yet within SPARE_REACH, counted in bins of SPARE_BIN. A regular grid over the strip took 44
# islands, 2.4% of the cell area, because the logic by the east ports and beside groups 0 and 3 lies
# apart from the rest. Cells that global placement left in the channels west of the strip or over a macro
# are left out, since legalization will not keep them there.
set stack_east 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "link_group"} {
        set stack_east [expr {max($stack_east, double([[$inst getBBox] xMax]) / $dbu)}]
    }
}
set reach $::env(SPARE_REACH)
set bin $::env(SPARE_BIN)

# No island stands nearer the stack than its channel
set ::strip_west [expr {$stack_east + $clearance + $half_island}]
proc reached {x y} {
    foreach island $::spares::islands {
        lassign $island name ix iy
        if {abs($x - $ix) + abs($y - $iy) <= $::reach} { return 1 }
    }
    return 0
}
set ::reach $reach
set macro_boxes [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }
}]
proc on_macro {x y boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 1 }
    }
    return 0
}
set far [lmap centre $centres {
    lassign $centre x y
    if {$x < $stack_east || [on_macro $x $y $macro_boxes] || [reached $x $y]} continue
    set centre
}]

proc choose {far reach bin} {
    set counts [dict create]
    foreach centre $far {
        lassign $centre x y
        dict incr counts [list [expr {int(floor($x / $bin))}] [expr {int(floor($y / $bin))}]]
    }
    set steps [expr {int($reach / $bin)}]
    set best_count 0
    set best {}
    dict for {key count} $counts {
        lassign $key cx cy
        set total 0
        for {set dx -$steps} {$dx <= $steps} {incr dx} {
            set span [expr {$steps - abs($dx)}]
            for {set dy -$span} {$dy <= $span} {incr dy} {
                set other [list [expr {$cx + $dx}] [expr {$cy + $dy}]]
                if {[dict exists $counts $other]} { incr total [dict get $counts $other] }
            }
        }
        if {$total > $best_count} {
            set best_count $total
            set best [list [expr {max(($cx + 0.5) * $bin, $::strip_west)}] [expr {($cy + 0.5) * $bin}]]
        }
    }
    list $best $best_count
}

# Places first, then the islands: a place whose every cell another place also reaches is dropped, the
# latest first, and the islands that legalization moves away from some cell are made up for after
set places {}
set left $far
while {[llength $left] && [llength $places] < 60} {
    lassign [choose $left $reach $bin] place count
    lappend places $place
    lassign $place px py
    set left [lmap centre $left {
        if {abs([lindex $centre 0] - $px) + abs([lindex $centre 1] - $py) <= $reach} continue
        set centre
    }]
}
set covers [lmap place $places {
    lassign $place px py
    set indices {}
    set index 0
    foreach centre $far {
        if {abs([lindex $centre 0] - $px) + abs([lindex $centre 1] - $py) <= $reach} { lappend indices $index }
        incr index
    }
    set indices
}]
set times [lrepeat [llength $far] 0]
foreach indices $covers {
    foreach index $indices { lset times $index [expr {[lindex $times $index] + 1}] }
}
set kept {}
for {set which [expr {[llength $places] - 1}]} {$which >= 0} {incr which -1} {
    set needed 0
    foreach index [lindex $covers $which] {
        if {[lindex $times $index] < 2} { set needed 1; break }
    }
    if {$needed} {
        set kept [linsert $kept 0 [lindex $places $which]]
    } else {
        foreach index [lindex $covers $which] { lset times $index [expr {[lindex $times $index] - 1}] }
    }
}
puts "Spares: [llength $places] places over the strip, [llength $kept] kept"

# The islands may take at most SPARE_SHARE_MAX of the cell area, counted now, before the tree and repair add
# cells; where reach asks for more, the places that reach the fewest cells go, and the reach miss is reported
set island_area 0.0
foreach {role master} [concat $::spares::flop_row $::spares::gate_row] {
    set cell [[ord::get_db] findMaster $master]
    set island_area [expr {$island_area + double([$cell getWidth]) * [$cell getHeight] / $dbu / $dbu}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [$inst getName]]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set most [expr {int(floor($::env(SPARE_SHARE_MAX) * $cell_area / $island_area))}]
set room [expr {$most - $island_number}]
puts [format "Spares: at most %d islands of %.1f um2 in %.0f um2 of cells, %d of them over the strip" $most $island_area $cell_area $room]
if {[llength $kept] > $room} {
    set counts [lmap place $kept {
        lassign $place px py
        set count 0
        foreach centre $far {
            if {abs([lindex $centre 0] - $px) + abs([lindex $centre 1] - $py) <= $reach} { incr count }
        }
        list $count $place
    }]
    set kept [lmap entry [lrange [lsort -integer -decreasing -index 0 $counts] 0 [expr {$room - 1}]] { lindex $entry 1 }]
    puts "Spares: [llength $kept] places kept under the share"
}

set number 0
foreach place $kept {
    ::spares::island [format s%02d $number] {*}$place [expr {2 * $reach}]
    incr number
}
set far [lmap centre $far { if {[reached {*}$centre]} continue; set centre }]
while {[llength $far] && $number < 60 && $number < $room} {
    lassign [choose $far $reach $bin] place count
    ::spares::island [format s%02d $number] {*}$place [expr {2 * $reach}]
    incr number
    set far [lmap centre $far { if {[reached {*}$centre]} continue; set centre }]
    puts [format "Spares: island s%02d at %.1f %.1f after legalization reaches %d cells, %d left" [expr {$number - 1}] {*}$place $count [llength $far]]
}

::spares::report $::env(REPORTS_DIR)/spares.txt $::env(SPARE_DISTANCE) $centres
global_connect
