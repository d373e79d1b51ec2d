# Each group's reset multiplexer: the scan bypass multiplexer that drives a group's rst_n pin stands within a
# reach of that pin and takes the reset synchronizer's last stage

set failures {}
proc fail {text} { lappend ::failures $text; puts "FAIL: $text" }
foreach name {RESET_DEF RESET_LEFS} {
    if {![info exists ::env($name)]} {
        puts "RESET MULTIPLEXERS FAILED: $name is not set"
        exit 1
    }
}
set reach [expr {[info exists ::env(RESET_REACH)] ? $::env(RESET_REACH) : 200.0}]
foreach lef $::env(RESET_LEFS) {
    read_lef $lef
}
read_def $::env(RESET_DEF)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    expr {(abs($ax - $bx) + abs($ay - $by)) / $::dbu}
}

# Walk back from a group's rst_n pin through buffers to the multiplexer, then to the copy
foreach group {0 1 2 3} {
    set inst [$block findInst u_group$group]
    if {$inst eq "NULL"} { fail "no u_group$group"; continue }
    set pin [$inst findITerm rst_n]
    if {$pin eq "NULL"} { fail "u_group$group has no rst_n pin"; continue }
    set pin_place [centre [[lindex [[$pin getMTerm] getMPins] 0] getBBox]]
    lassign [$inst getLocation] ox oy
    lassign $pin_place px py
    set pin_place [list [expr {$ox + $px}] [expr {$oy + $py}]]
    set net [$pin getNet]
    set mux ""
    for {set step 0} {$step < 8 && $mux eq ""} {incr step} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { break }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_mux2_* $master]} {
            set mux $driver
        } elseif {[string match sg13g2_buf_* $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    if {$mux eq ""} { fail "no bypass multiplexer behind u_group$group/rst_n"; continue }
    # Back from each data input through buffers and inverter pairs to the register that drives it
    set source ""
    foreach input {A0 A1} {
        set net [[$mux findITerm $input] getNet]
        set inverted 0
        for {set step 0} {$step < 16 && $net ne "NULL"} {incr step} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq ""} break
            if {[string match {u_reset_sync.stage2$*} [$driver getName]]} {
                if {!$inverted} { set source $driver }
                break
            }
            set master [[$driver getMaster] getName]
            if {[string match sg13g2_inv_* $master]} {
                set inverted [expr {!$inverted}]
            } elseif {![string match sg13g2_buf_* $master]} {
                break
            }
            set net [[$driver findITerm A] getNet]
        }
    }
    if {$source eq ""} { fail "the multiplexer [$mux getName] behind u_group$group/rst_n takes no synchronizer stage"; continue }
    set mux_distance [distance [centre [$mux getBBox]] $pin_place]
    puts [format "group %d: multiplexer %s %.0f um from the rst_n pin" $group [$mux getName] $mux_distance]
    if {$mux_distance > $reach} { fail [format "u_group%d's multiplexer is %.0f um from its rst_n pin, over %.0f um" $group $mux_distance $reach] }
}

if {[llength $failures]} {
    puts "RESET MULTIPLEXERS FAILED: [llength $failures] misses"
    exit 1
}
puts "RESET MULTIPLEXERS PASSED"
