# Hold-buffer area of one level against the specification's 10% of cell area

set limit 0.10

source [file join [file dirname [info script]] measures.tcl]

foreach name {CHECK_DEF LEFS} {
    if {![info exists ::env($name)]} {
        puts "HOLD BUFFER CHECK FAILED: $name is not set"
        exit 1
    }
}
foreach file [concat $::env(LEFS) $::env(CHECK_DEF)] {
    if {![file readable $file]} {
        puts "HOLD BUFFER CHECK FAILED: cannot read $file"
        exit 1
    }
}
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# Hold repair names every buffer it inserts holdN. Synthesis may not use delay cells at either level, so
# a delay cell under any other name is a buffer that repair resized for hold later; it is counted too.
# The spare islands' free delay cells are not hold repair and are left out; one that a metal-only change
# has wired in (its input off its island's tie) is a hold buffer and counts.
set named {0 0.0}
set used {0 0.0}
set resized {0 0.0}
set spare {0 0.0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set area [expr {[microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        set named [list [expr {[lindex $named 0] + 1}] [expr {[lindex $named 1] + $area}]]
    } elseif {[string match spare_* [$inst getName]]} {
        if {![string match sg13g2_dlygate* [$master getName]]} continue
        set input [[$inst findITerm A] getNet]
        if {$input ne "NULL" && ![regexp {^spare_[a-z]+[0-9]+_(lo|hi)$} [$input getName]]} {
            set used [list [expr {[lindex $used 0] + 1}] [expr {[lindex $used 1] + $area}]]
        } else {
            set spare [list [expr {[lindex $spare 0] + 1}] [expr {[lindex $spare 1] + $area}]]
        }
    } elseif {[string match sg13g2_dlygate* [$master getName]]} {
        set resized [list [expr {[lindex $resized 0] + 1}] [expr {[lindex $resized 1] + $area}]]
    }
}
set cells [dict get [cell_areas $block] cells]
if {$cells <= 0.0} {
    puts "HOLD BUFFER CHECK FAILED: no standard cells in $::env(CHECK_DEF)"
    exit 1
}
if {[lindex $named 0] == 0 && [lindex $resized 0] > 0} {
    puts "HOLD BUFFER CHECK FAILED: delay cells but no buffer named by hold repair, so its names have changed"
    exit 1
}

set hold_area [expr {[lindex $named 1] + [lindex $resized 1] + [lindex $used 1]}]
set share [expr {$hold_area / $cells}]
puts [format "hold repair buffers %d, %.0f um2" {*}$named]
puts [format "delay cells under other names %d, %.0f um2" {*}$resized]
puts [format "delay cells of spare islands wired in by a change %d, %.0f um2" {*}$used]
puts [format "delay cells of spare islands %d, %.0f um2 (left out)" {*}$spare]
puts [format "standard cells %.0f um2 (fill and decap left out)" $cells]
puts [format "hold buffers %.2f%% of cell area (limit %.0f%%)" [expr {100 * $share}] [expr {100 * $limit}]]
if {$share >= $limit} {
    puts "HOLD BUFFER CHECK FAILED: [format %.2f [expr {100 * $share}]]% is not under [expr {round(100 * $limit)}]%"
    exit 1
}
puts "HOLD BUFFER CHECK PASSED"
