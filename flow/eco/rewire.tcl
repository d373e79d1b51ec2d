# Metal-only change on the routed partition: rewire the bound spares, then route the touched nets again
# Settings come from the environment: ECO_START (routed database), ECO_CONNECTIONS (from bind_spares.py),
# ECO_OUT (database to write), ECO_REPORTS (folder), THREADS.

read_db $::env(ECO_START)
source $::env(ECO_CONNECTIONS)

set block [ord::get_db_block]
set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc instance {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "rewire: no instance $name" }
    return $inst
}

proc pin_of {name pin} {
    set iterm [[instance $name] findITerm $pin]
    if {$iterm eq "NULL"} { error "rewire: $name has no pin $pin" }
    return $iterm
}

# Nets are resolved before any pin moves, so that a point's old function is the released one
set new_nets [dict create]
proc resolve {reference} {
    global new_nets
    lassign $reference kind name pin
    switch $kind {
        q   { set net [[pin_of $name Q] getNet] }
        pin { set net [[pin_of $name $pin] getNet] }
        new {
            if {![dict exists $new_nets $name]} {
                if {[[ord::get_db_block] findNet $name] ne "NULL"} { error "rewire: net $name exists already" }
                dict set new_nets $name [odb::dbNet_create [ord::get_db_block] $name]
            }
            set net [dict get $new_nets $name]
        }
        default { error "rewire: unknown reference $reference" }
    }
    if {$net eq "NULL"} { error "rewire: $reference has no net" }
    return $net
}

set plan {}
foreach connection [concat $eco_connections $eco_moves] {
    lassign $connection name pin reference
    lappend plan [list [pin_of $name $pin] [resolve $reference]]
}

# Nets whose pins change keep no wire: the released ones lose a pin, and the new ones have none
set touched [dict create]
foreach step $plan {
    lassign $step iterm net
    set old [$iterm getNet]
    if {$old ne "NULL"} { dict set touched [$old getName] $old }
    dict set touched [$net getName] $net
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Spares are dont_touch; they are freed for their own rewiring and held again after it
foreach step $plan {
    lassign $step iterm net
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set held [list [$inst isDoNotTouch] [$net isDoNotTouch]]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    if {$old ne "NULL"} {
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
    }
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch [lindex $held 0]
    $net setDoNotTouch [lindex $held 1]
    if {$old ne "NULL"} { $old setDoNotTouch $old_held }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "rewire: [llength $plan] pins moved, [dict size $new_nets] new nets, [dict size $touched] nets to route again"

global_route -end_incremental -congestion_report_file $::env(ECO_REPORTS)/congestion.rpt

# The base layers must not move: same cells, masters, places and orientations
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]} { puts "rewire: added $name"; incr changed; continue }
    if {[dict get $masters_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        puts "rewire: moved or resized $name"
        incr changed
    }
}
if {$changed || [$block getInsts] eq "" || [llength [$block getInsts]] != [dict size $masters_before]} {
    error "rewire: the base layers changed ($changed cells)"
}

detailed_route -output_drc $::env(ECO_REPORTS)/route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(ECO_REPORTS)/antennas.log

set report [open $::env(ECO_REPORTS)/touched_nets.txt w]
foreach name [lsort [dict keys $touched]] { puts $report $name }
close $report
write_db $::env(ECO_OUT)
