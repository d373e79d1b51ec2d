# Spare inventory of one level: every spare cell, its place and whether a change has used it

proc fail {text} {
    puts "SPARE INVENTORY FAILED: $text"
    exit 1
}

foreach name {HANDOFF_LEVEL HANDOFF_LEFS HANDOFF_DEF HANDOFF_OUT} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
set level $::env(HANDOFF_LEVEL)
set def $::env(HANDOFF_DEF)
foreach file [concat $::env(HANDOFF_LEFS) $def] {
    if {![file readable $file] || [file size $file] == 0} { fail "cannot read $file" }
}

foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
if {[catch {read_def $def} message]} { fail "cannot read $def: $message" }
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} { fail "$def does not hold $level" }
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# The map of a metal-only change gives what each used spare now does
set functions {}
if {[info exists ::env(HANDOFF_MAP)] && $::env(HANDOFF_MAP) ne ""} {
    if {![file readable $::env(HANDOFF_MAP)]} { fail "cannot read $::env(HANDOFF_MAP)" }
    set stream [open $::env(HANDOFF_MAP)]
    set column -1
    while {[gets $stream line] >= 0} {
        if {[string match #* $line] || $line eq ""} continue
        set fields [split $line \t]
        if {$column < 0} {
            set column [lsearch -exact $fields spare]
            if {$column < 0} { fail "$::env(HANDOFF_MAP) has no spare column" }
            continue
        }
        dict set functions [lindex $fields $column] [lindex $fields 0]
    }
    close $stream
}

# Spares by name
set spares {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {![regexp {^spare_([a-z]+[0-9]+)_([a-z]+[0-9]?)$} $name -> island role]} {
        fail "cannot read an island and a role from $name"
    }
    lappend spares [list $island $role $inst]
}
if {![llength $spares]} { fail "no spare cell in $def" }

proc pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
proc is_spare {inst} { string match spare_* [$inst getName] }
proc is_scan_flop {inst} { expr {[[$inst getMaster] findMTerm SCD] ne "NULL"} }
proc signal_pins {inst direction} {
    lmap iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne $direction} continue
        set iterm
    }
}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}
proc loads_of {net} {
    lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }
}

# Net behind buffers and inverters (and delay cells where asked), with the parity of its inversions
proc root_of {net {passing {buf_|inv_}}} {
    set inversions 0
    for {set depth 0} {$depth < 1000} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[is_spare $inst] || ![regexp "^sg13g2_($passing)" $master]} break
        if {[string match sg13g2_inv_* $master]} { incr inversions }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} break
    }
    list $net [expr {$inversions % 2}]
}
proc root_text {root} {
    lassign $root net inversions
    expr {$inversions ? "[$net getName], inverted" : [$net getName]}
}

# The root that drives this pin on the most of the level's own scan flops, tie cells aside
proc busiest_root {pin} {
    set counts {}
    foreach inst [$::block getInsts] {
        if {![is_scan_flop $inst] || [is_spare $inst]} continue
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} continue
        set root [root_of $net]
        set driver [driver_of [lindex $root 0]]
        if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
        dict incr counts $root
    }
    if {![dict size $counts]} { fail "no scan flop has its $pin pin on a driven net" }
    lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0
}

# Nets that a free spare flop sits on. The partition's clock is its clk port, the top's the busiest
# clock root, which is the output of its clock mux.
set flops [lmap spare $spares { if {![is_scan_flop [lindex $spare 2]]} continue; set spare }]
if {[llength $flops]} {
    set scan_enable [$block findBTerm scan_en]
    if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL"} { fail "scan_en is missing or not connected" }
    set scan_enable [list [$scan_enable getNet] 0]
    if {$level eq "link_group"} {
        set clock_port [$block findBTerm clk]
        if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} { fail "clk is missing or not connected" }
        set clock_root [list [$clock_port getNet] 0]
    } else {
        set clock_root [busiest_root CLK]
    }
    set reset_root [busiest_root RESET_B]
    puts "spare flops of $level: clock [root_text $clock_root], reset [root_text $reset_root], scan enable [root_text $scan_enable]"
}

# Whether SCD comes from the chain: a scan flop's Q or a scan input, behind chain buffers
proc on_chain_input {net} {
    set root [lindex [root_of $net {buf_|inv_|dlygate}] 0]
    set driver [driver_of $root]
    if {$driver eq "NULL"} {
        set ports [lmap bterm [$root getBTerms] { if {[$bterm getIoType] ne "INPUT"} continue; $bterm getName }]
        expr {[llength $ports] == 1 && [string match {scan_in\[*\]} [lindex $ports 0]]}
    } else {
        expr {[[$driver getMTerm] getName] eq "Q" && [is_scan_flop [$driver getInst]]}
    }
}

# Loads of Q past chain buffers that are not the chain's: a scan flop's SCD, a block's scan input or scan_out
proc off_chain_loads {net} {
    set found {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {![string match {scan_out\[*\]} [$bterm getName]]} { lappend found "port [$bterm getName]" }
        }
        foreach iterm [loads_of $net] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {($pin eq "SCD" && [is_scan_flop $inst]) || ([[$inst getMaster] isBlock] && [string match {scan_in\[*\]} $pin])} {
                continue
            } elseif {![is_spare $inst] && [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
                foreach output [signal_pins $inst OUTPUT] {
                    if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] }
                }
            } else {
                lappend found [pin_name $iterm]
            }
        }
    }
    return $found
}

# Why a spare counts as used, or nothing while it is free
proc use_of {inst island role} {
    set ties [list spare_${island}_lo spare_${island}_hi]

    # Tie cells: free while the net reaches spares of the island alone
    if {[string match tie* $role]} {
        foreach output [signal_pins $inst OUTPUT] {
            set net [$output getNet]
            if {$net eq "NULL"} continue
            if {[$net getBTermCount]} { return "[$net getName] reaches a port" }
            foreach load [loads_of $net] {
                if {![string match spare_${island}_* [[$load getInst] getName]]} { return "[$net getName] drives [pin_name $load]" }
            }
        }
        return ""
    }

    # The diode: free while connected to nothing
    if {$role eq "diode"} {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
            if {[$iterm getNet] ne "NULL"} { return "[pin_name $iterm] is on [[$iterm getNet] getName]" }
        }
        return ""
    }

    # Gates: inputs on the island's ties, outputs open
    if {![is_scan_flop $inst]} {
        foreach iterm [signal_pins $inst INPUT] {
            set net [$iterm getNet]
            if {$net eq "NULL"} { return "[pin_name $iterm] is open" }
            if {[$net getName] ni $ties} { return "[pin_name $iterm] is on [$net getName]" }
        }
        foreach iterm [signal_pins $inst OUTPUT] {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            if {[llength [loads_of $net]] || [$net getBTermCount]} { return "[pin_name $iterm] drives [$net getName]" }
        }
        return ""
    }

    # Flops: D on a tie, in the chain, on scan_en and on the level's clock and reset
    foreach pin {D SCD SCE CLK RESET_B Q} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return "[$inst getName]/$pin is open" }
        set $pin [$iterm getNet]
    }
    if {[$D getName] ni $ties} { return "[$inst getName]/D is on [$D getName]" }
    if {![on_chain_input $SCD]} { return "[$inst getName]/SCD is on [$SCD getName], off the scan chain" }
    set loads [off_chain_loads $Q]
    if {[llength $loads]} { return "[$inst getName]/Q drives [lindex $loads 0] off the scan chain" }
    set inverted [$inst findITerm Q_N]
    if {$inverted ne "NULL" && [$inverted getNet] ne "NULL" &&
        ([llength [loads_of [$inverted getNet]]] || [[$inverted getNet] getBTermCount])} {
        return "[$inst getName]/Q_N drives [[$inverted getNet] getName]"
    }
    foreach {pin root} [list SCE $::scan_enable CLK $::clock_root RESET_B $::reset_root] {
        if {[root_of [set $pin]] ne $root} { return "[$inst getName]/$pin is on [root_text [root_of [set $pin]]]" }
    }
    return ""
}

# Inventory, lower-left corners in um
set rows {}
set islands {}
set free 0
set used 0
foreach spare [lsort -dictionary -index 1 $spares] {
    lassign $spare island role inst
    set box [$inst getBBox]
    set reason [use_of $inst $island $role]
    if {$reason eq ""} {
        set state free
        incr free
    } else {
        set state used
        incr used
    }
    dict set islands $island 1
    set function [expr {[dict exists $functions [$inst getName]] ? [dict get $functions [$inst getName]] : "-"}]
    if {[dict size $functions] && ($state eq "used") != ($function ne "-")} {
        fail "[$inst getName] is $state, but the change's map [expr {$function eq "-" ? "does not bind it" : "binds it"}]"
    }
    lappend rows [list $island $reason [$inst getName] [[$inst getMaster] getName] $island \
        [format %.3f [expr {[$box xMin] / $dbu}]] [format %.3f [expr {[$box yMin] / $dbu}]] $state $function]
}

set stream [open $::env(HANDOFF_OUT) w]
puts $stream [join {instance cell island x_um y_um state function} \t]
foreach row [lsort -dictionary -index 0 $rows] {
    set reason [lindex $row 1]
    if {$reason ne ""} { puts "used: [lindex $row 2] ($reason)" }
    puts $stream [join [lrange $row 2 end] \t]
}
close $stream

puts "spares $level: [dict size $islands] islands, [llength $rows] cells, $free free, $used used"
