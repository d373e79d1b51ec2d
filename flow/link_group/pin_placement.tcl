# Pin sides

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set band_top [$core yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set band_top [expr {min($band_top, [[$inst getBBox] yMin])}]
    }
}
lassign $::env(SRAM_HALO) halo_x halo_y
set band_low [expr {double([$core yMin]) / $dbu}]
set band_high [expr {double($band_top) / $dbu - $halo_y}]

set west {}
set east {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {[string match link_* [$bterm getName]]} {
        lappend west [$bterm getName]
    } else {
        lappend east [$bterm getName]
    }
}

# Link words come in on the west edge and the top's interface lies east, both within the logic band under
# the SRAM row; the pin placer then orders the pins along each edge by their logic.
set_io_pin_constraint -pin_names $west -region left:$band_low-$band_high
set_io_pin_constraint -pin_names $east -region right:$band_low-$band_high
puts "Pins: [llength $west] west, [llength $east] east, between [format "%.1f and %.1f" $band_low $band_high] um"

# Pins of release 1.2
# The top faces each of its link pins to the group pin that it feeds, so a partition pin that moves moves a
# top pin, and the chip's routes end on those. Every signal pin therefore goes where release 1.2 had it, from
# the table of that release's abstract; the pin placer then has nothing left to place. A pin that a path needs
# elsewhere is changed in the table and listed in the integration notes.
if {![info exists ::env(PARTITION_PINS)]} {
    error "PARTITION_PINS is not set"
}
set table [open $::env(PARTITION_PINS)]
set placed 0
foreach line [split [read $table] \n] {
    if {$line eq "" || [string index $line 0] eq "#" || [string match "order\t*" $line]} continue
    lassign [split $line \t] order name direction use shapes
    if {$use in {POWER GROUND}} continue
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "pin table: $name is no port of the partition"
    }
    if {[llength $shapes] != 5} {
        error "pin table: $name has other than one shape ($shapes)"
    }
    lassign $shapes layer x0 y0 x1 y1
    place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] \
        -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    incr placed
}
close $table
set signals [llength [lmap bterm [$block getBTerms] { if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue; set bterm }]]
if {$placed != $signals} {
    error "pin table places $placed of the partition's $signals signal pins"
}
puts "Pins: $placed placed as release 1.2's abstract has them ($::env(PARTITION_PINS))"
