# Utilization of the final link group against the specification's 53%

# The specification's figure counts the clock tree and repair buffers in, so the final layout is held to
# it directly. We allow two points either way, for the outline's rounding to whole rows (half a point a
# row) and for the few percent of cell area that repair moves from one run to the next. Beyond that the
# outline must be sized again, with the growth from synthesis to the final layout allowed for.
set target 0.53
set band {0.51 0.55}

source [file join [file dirname [info script]] measures.tcl]

foreach name {GROUP_DEF GROUP_CONFIG LEFS} {
    if {![info exists ::env($name)]} {
        puts "UTILIZATION CHECK FAILED: $name is not set"
        exit 1
    }
}
foreach file [concat $::env(LEFS) $::env(GROUP_DEF) $::env(GROUP_CONFIG)] {
    if {![file readable $file]} {
        puts "UTILIZATION CHECK FAILED: cannot read $file"
        exit 1
    }
}

set settings [read_flow_settings $::env(GROUP_CONFIG)]
if {![dict exists $settings GROUP_DIE_MARGIN]} {
    puts "UTILIZATION CHECK FAILED: GROUP_DIE_MARGIN is not set in $::env(GROUP_CONFIG)"
    exit 1
}
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(GROUP_DEF)
set block [ord::get_db_block]

set core [core_box $block [dict get $settings GROUP_DIE_MARGIN]]
set core_area [expr {[microns $block [$core dx]] * [microns $block [$core dy]]}]
set areas [cell_areas $block]
set free [expr {$core_area - [dict get $areas macros]}]
if {[dict get $areas cells] <= 0.0 || [dict get $areas macros] <= 0.0 || $free <= 0.0} {
    puts "UTILIZATION CHECK FAILED: no cells, no SRAMs or no free core in $::env(GROUP_DEF)"
    exit 1
}
set utilization [expr {[dict get $areas cells] / $free}]

puts [format "core %.1f x %.1f um, %.0f um2 less %.0f um2 of SRAMs" [microns $block [$core dx]] \
          [microns $block [$core dy]] $core_area [dict get $areas macros]]
puts [format "standard cells %.0f um2, fill and decap %.0f um2 (left out)" [dict get $areas cells] [dict get $areas spacers]]

# Shares of the tree, of hold repair and of the spare islands, by the names that the flow gives them
set shares {tree 0.0 hold 0.0 spares 0.0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    set kind [expr {[regexp {^clk(buf|load)} $name] ? "tree" : [regexp {^hold[0-9]+$} $name] ? "hold" : [string match spare_* $name] ? "spares" : ""}]
    if {$kind eq ""} continue
    dict set shares $kind [expr {[dict get $shares $kind] + [microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
}
puts [format "of which clock tree %.0f um2, hold repair %.0f um2, spare islands %.0f um2" [dict get $shares tree] [dict get $shares hold] [dict get $shares spares]]
puts [format "utilization %.4f (target %.2f, band %.2f to %.2f)" $utilization $target {*}$band]
if {$utilization < [lindex $band 0] || $utilization > [lindex $band 1]} {
    puts "UTILIZATION CHECK FAILED: [format %.4f $utilization] is outside [join $band " to "]"
    exit 1
}
puts "UTILIZATION CHECK PASSED"
