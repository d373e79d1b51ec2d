# Early SRAM clocks
# Each SRAM's clock pins must come at least MACRO_EARLY_FLOOR before the mean clock of its read-data flops at
# slow, midway between early and late arrival (specification, Release 2.0, clock tree plan). The tree builder
# spends skew on timing and usually brings them 0.65 to 0.86 ns early, but not always, and may put a macro's
# four clock pins on different leaves. The four pins get one buffer of their own, and a macro that comes short
# has that buffer moved up the tree, a level at a time, onto a net with room under the fanout limit of 8, until
# it reaches MACRO_EARLY_TARGET, which leaves room for the routed wires. A buffer left with no load goes, and
# so does the one above it if it then drives nothing.

set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
set clock_pins {A_CLK B_CLK A_BIST_CLK B_BIST_CLK}
set early_target $::env(MACRO_EARLY_TARGET)
set block [ord::get_db_block]

proc mid_arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
        error "no clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

# Earliness of a macro at the slow corner: mean arrival at its read-data flops less the arrival at B_CLK
proc earliness {name} {
    set prefix [regsub {\.u_macro$} $name {}]
    set stem "$prefix.read_data"
    set times {}
    foreach pin [all_registers -clock_pins] {
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {![string equal -length [string length $stem] $stem $cell]} continue
        lappend times [mid_arrival $pin]
    }
    if {![llength $times]} { error "no read-data flops of $name" }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    expr {$mean - [mid_arrival [get_pins $name/B_CLK]]}
}

# A clock net that nothing loads any more loses its driving buffer
proc drop_if_unloaded {net} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads == 0 && $driver ne "" && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        set gone [$driver getName]
        set above [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        puts "macro clock: removed $gone, which drove a macro's clock pins alone"
        # The net above may now drive nothing either
        if {$above ne "NULL"} { drop_if_unloaded $above }
    }
}

# The macros are listed first, since buffers go while the loop runs
set srams [lmap inst [$block getInsts] { if {[[$inst getMaster] getName] ne $sram_master} continue; set inst }]
if {[llength $srams] != 4} { error "expected four SRAMs, found [llength $srams]" }
# Loads of a net, and the driving instance of a net
proc loads_of {net} {
    llength [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}
proc is_tree_buffer {inst} {
    expr {$inst ne "" && [string match sg13g2_buf_* [[$inst getMaster] getName]]}
}
set max_fanout 8

foreach inst $srams {
    # The timer's names have no escapes
    set name [string map {\\ {}} [$inst getName]]
    # The four clock pins come at one time from one buffer of their own: a buffer is added before B_CLK
    # unless its leaf drives the four pins alone, and the other three pins join its net
    set read_net [[$inst findITerm B_CLK] getNet]
    set own [driver_of $read_net]
    set alone [expr {[loads_of $read_net] == [llength $clock_pins] && [is_tree_buffer $own]}]
    foreach pin $clock_pins {
        if {[[$inst findITerm $pin] getNet] ne $read_net} { set alone 0 }
    }
    if {!$alone} {
        set added [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $name/B_CLK] -buffer_name macro_clock]
        set own [$block findInst [get_full_name $added]]
        set own_net [[$own findITerm X] getNet]
        foreach pin $clock_pins {
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net eq $own_net} continue
            $iterm disconnect
            $iterm connect $own_net
            drop_if_unloaded $net
        }
        estimate_parasitics -placement
        puts [format "macro clock: %s has its own buffer %s, %.3f ns early" $name [$own getName] [earliness $name]]
    }
    set moves 0
    while {[set early [earliness $name]] < $early_target && $moves < 6} {
        set from [[$own findITerm A] getNet]
        set upper [driver_of $from]
        set target ""
        while {[is_tree_buffer $upper]} {
            set candidate [[$upper findITerm A] getNet]
            if {[loads_of $candidate] < $max_fanout} { set target $candidate; break }
            set upper [driver_of $candidate]
        }
        if {$target eq ""} {
            puts "macro clock: $name has no net with room further up the tree"
            break
        }
        [$own findITerm A] disconnect
        [$own findITerm A] connect $target
        drop_if_unloaded $from
        estimate_parasitics -placement
        incr moves
        puts [format "macro clock: %s moved up to %s, %.3f to %.3f ns early" $name [$target getName] $early [earliness $name]]
    }
    puts [format "macro clock: %s %.3f ns early at slow (target %.3f ns)" $name [earliness $name] $early_target]
}
