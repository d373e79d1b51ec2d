# Early SRAM clocks
# Each SRAM's clock pins must come at least MACRO_EARLY_FLOOR before the mean clock of its read-data flops at
# slow, midway between early and late arrival (specification, Release 2.0, clock tree plan). The tree builder
# spends skew on timing and usually brings them 0.65 to 0.86 ns early, but not always, and may put a macro's
# four clock pins on different leaves. The four pins first join B_CLK's net; a macro that comes short then has
# them moved to the net above their driver, one level at a time, until it reaches MACRO_EARLY_TARGET, which
# leaves room for the routed wires. A buffer left with no load goes.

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
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        puts "macro clock: removed $gone, which drove a macro's clock pins alone"
    }
}

# The macros are listed first, since buffers go while the loop runs
set srams [lmap inst [$block getInsts] { if {[[$inst getMaster] getName] ne $sram_master} continue; set inst }]
if {[llength $srams] != 4} { error "expected four SRAMs, found [llength $srams]" }
foreach inst $srams {
    # The four clock pins first join B_CLK's net, so that they come at one time
    set read_net [[$inst findITerm B_CLK] getNet]
    foreach pin $clock_pins {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq $read_net} continue
        $iterm disconnect
        $iterm connect $read_net
        puts "macro clock: [$inst getName]/$pin joins B_CLK's net"
        drop_if_unloaded $net
    }
    # The database escapes the brackets of flattened names; the timer's names have none
    set name [string map {\\ {}} [$inst getName]]
    set early [earliness $name]
    set moves 0
    while {$early < $early_target && $moves < 4} {
        set leaf [[$inst findITerm B_CLK] getNet]
        foreach pin $clock_pins {
            if {[[$inst findITerm $pin] getNet] ne $leaf} { error "the clock pins of $name are on different nets" }
        }
        set driver ""
        foreach iterm [$leaf getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            puts "macro clock: $name stays at [format %.3f $early] ns, since its clock net is not driven by a tree buffer"
            break
        }
        set parent [[$driver findITerm A] getNet]
        foreach pin $clock_pins {
            set iterm [$inst findITerm $pin]
            $iterm disconnect
            $iterm connect $parent
        }
        drop_if_unloaded $leaf
        estimate_parasitics -placement
        set before $early
        set early [earliness $name]
        incr moves
        puts [format "macro clock: %s moved up one level, %.3f to %.3f ns early" $name $before $early]
    }
    puts [format "macro clock: %s %.3f ns early at slow (target %.3f ns)" $name $early $early_target]
}
