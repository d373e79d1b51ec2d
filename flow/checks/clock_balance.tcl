# Clock arrival at gated and ungated sinks of one level in functional mode, at one corner

set failures {}
proc fail {text} { lappend ::failures $text; puts "FAIL: $text" }
proc stop {text} {
    puts "CLOCK BALANCE FAILED: $text"
    exit 1
}

foreach name {BALANCE_LEVEL BALANCE_CORNER BALANCE_LIBS BALANCE_LEFS BALANCE_DEF BALANCE_SPEF} {
    if {![info exists ::env($name)]} { stop "$name is not set" }
}
foreach name {BALANCE_LIBS BALANCE_LEFS BALANCE_DEF BALANCE_SPEF} {
    foreach file $::env($name) {
        if {![file readable $file] || [file size $file] == 0} { stop "$name names $file, which is missing or empty" }
    }
}
set level $::env(BALANCE_LEVEL)
set corner $::env(BALANCE_CORNER)
set sdc [file normalize [file join [file dirname [info script]] ../../constraints/${level}_func.sdc]]
if {![file readable $sdc]} { stop "no functional constraints for $level ($sdc)" }

# Layout and parasitics of the corner
foreach lib $::env(BALANCE_LIBS) {
    read_liberty $lib
}
foreach lef $::env(BALANCE_LEFS) {
    read_lef $lef
}
read_def $::env(BALANCE_DEF)
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} { stop "$::env(BALANCE_DEF) holds no placed cells" }

# The SPEF holds antenna diodes that the netlist leaves out, and the reader warns for each of their pins
sta::with_output_to_variable messages { read_spef $::env(BALANCE_SPEF) }
puts "parasitics read with [regexp -all -line {WARNING} $messages] warnings"

# Drivers without parasitics, judged below on the clock tree alone
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    stop "cannot read the parasitic annotation report"
}
set bare {}
foreach line [split $annotation \n] {
    dict set bare [string trim $line] 1
}
puts "drivers without parasitics: $unannotated"

set ::clock_tree_built 1
sta::with_output_to_variable messages { read_sdc $::sdc }
puts -nonewline $messages
foreach line [split $messages \n] {
    if {[regexp {WARNING|ERROR} $line]} { fail "while reading the constraints: $line" }
}
set_propagated_clock [all_clocks]
set clock [get_clocks -quiet clk]
if {$clock eq ""} { stop "the functional constraints define no clock clk" }

# Kinds of load on the tree
set gate_cells {sg13g2_slgcp_1 sg13g2_lgcp_1}
set register_clock_pins {}
foreach pin [all_registers -clock_pins] {
    dict set register_clock_pins [get_full_name $pin] 1
}
proc is_block {cell} {
    [[sta::sta_to_db_inst $cell] getMaster] isBlock
}

# Midway between early and late arrival of the edge that follows the clock's rising edge
proc arrival {pin inverted} {
    set edge [expr {$inverted ? "fall" : "rise"}]
    set early [get_property $pin arrival_min_$edge]
    set late [get_property $pin arrival_max_$edge]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
        return ""
    }
    expr {($early + $late) / 2}
}

# Walk the tree from the clock port. Each entry carries the clock gates above it and whether the clock
# is inverted there. Buffers, inverters and the scan clock multiplexers pass the clock on.
set sinks {}
set gates {}
set gate_cells_found {}
set blocks {}
set strays {}
set port_net [[$block findBTerm clk] getNet]
if {$port_net eq "NULL"} { stop "the clk port is not connected" }
set queue [list [list [get_nets [$port_net getName]] clk {} 0]]
while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net driver above inverted
    if {[dict exists $bare $driver]} { fail "no parasitics on the clock net driven by $driver" }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set name [get_full_name $load]
        set cell [get_cells -of_objects $load]
        set master [get_property $cell ref_name]
        if {$master in $gate_cells} {
            if {[get_property $load lib_pin_name] ne "CLK"} {
                lappend strays $name
                continue
            }
            set gate [get_full_name $cell]
            dict set gates $gate [list [llength $above] [arrival $load $inverted]]
            lappend gate_cells_found $cell
            set output [get_pins -of_objects $cell -filter "lib_pin_name == GCLK"]
            lappend queue [list [get_nets -of_objects $output] [get_full_name $output] [concat $above [list $gate]] $inverted]
        } elseif {[is_block $cell]} {
            if {$level eq "tsb_top" && $master eq "link_group"} {
                dict set blocks $name [list [llength $above] [arrival $load $inverted]]
            } else {
                dict set sinks $name [list macro $above [arrival $load $inverted]]
            }
        } elseif {[dict exists $register_clock_pins $name]} {
            dict set sinks $name [list register $above [arrival $load $inverted]]
        } else {
            set passed 0
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                if {![sta::is_clock $output]} continue
                set flip [get_property [get_lib_cells -of_objects $cell] is_inverter]
                lappend queue [list [get_nets -of_objects $output] [get_full_name $output] $above [expr {$inverted ^ $flip}]]
                set passed 1
            }
            if {!$passed} { lappend strays $name }
        }
    }
}

# Every register must hang on the tree
set missed [lmap pin [dict keys $register_clock_pins] { if {[dict exists $sinks $pin] || [dict exists $blocks $pin]} continue; set pin }]
puts [format "sinks %s %s: %d register clock pins, %d macro clock pins, %d clock gates" $level $corner \
          [llength [lmap {pin sink} $sinks { if {[lindex $sink 0] ne "register"} continue; set pin }]] \
          [llength [lmap {pin sink} $sinks { if {[lindex $sink 0] ne "macro"} continue; set pin }]] \
          [dict size $gates]]
if {[dict size $sinks] == 0} { stop "no sink found on the tree of clk" }
if {[llength $missed]} {
    foreach pin [lrange $missed 0 9] { puts "not on the tree of clk: $pin" }
    fail "[llength $missed] register clock pins are not reached from the clk port"
}
foreach pin $strays {
    puts "clock reaches a pin that is neither a sink nor on the tree: $pin"
}

# Spare flops are sinks of the ungated clock, so that a change can use one without a new clock buffer
set spare_pins [lmap pin [dict keys $register_clock_pins] { if {![string match spare_* $pin]} continue; set pin }]
set spare_sinks [lmap pin $spare_pins { if {![dict exists $sinks $pin]} continue; set pin }]
set spare_gated [lmap pin $spare_sinks { if {![llength [lindex [dict get $sinks $pin] 1]]} continue; set pin }]
puts [format "spares %s %s: %d spare flop clock pins, %d on the tree, %d ungated" $level $corner [llength $spare_pins] \
          [llength $spare_sinks] [expr {[llength $spare_sinks] - [llength $spare_gated]}]]
foreach pin $spare_gated {
    fail "spare flop clock pin $pin is behind [join [lindex [dict get $sinks $pin] 1] ", "]"
}

# Classes by the number of gates above the sink
set classes {}
set cones {}
foreach {pin sink} $sinks {
    lassign $sink kind above time
    if {$time eq ""} {
        fail "no propagated arrival at $pin"
        continue
    }
    dict lappend classes [llength $above] $time
    foreach gate $above {
        dict lappend cones $gate $time
    }
}
if {![dict exists $classes 0]} { stop "no ungated sink, so no class can be compared" }
set all_times [concat {*}[dict values $classes]]
set ungated_mean [expr {[tcl::mathop::+ {*}[dict get $classes 0]] / [llength [dict get $classes 0]]}]
foreach depth [lsort -integer [dict keys [dict merge {0 {} 1 {} 2 {}} $classes]]] {
    if {![dict exists $classes $depth]} {
        puts [format "class %s %s %d gates: none" $level $corner $depth]
        continue
    }
    set times [dict get $classes $depth]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "class %s %s %d gates: count %d min %.3f mean %.3f max %.3f ns, mean from ungated %+.3f ns" \
              $level $corner $depth [llength $times] [tcl::mathfunc::min {*}$times] $mean \
              [tcl::mathfunc::max {*}$times] [expr {$mean - $ungated_mean}]]
}
puts [format "spread %s %s %.3f ns, %.3f to %.3f ns over %d sinks" $level $corner \
          [expr {[tcl::mathfunc::max {*}$all_times] - [tcl::mathfunc::min {*}$all_times]}] \
          [tcl::mathfunc::min {*}$all_times] [tcl::mathfunc::max {*}$all_times] [llength $all_times]]

set register_times [lmap {pin sink} $sinks {
    if {[lindex $sink 0] ne "register" || [lindex $sink 2] eq ""} continue
    lindex $sink 2
}]
if {[llength $register_times]} {
    puts [format "spread of registers alone %s %s %.3f ns" $level $corner \
              [expr {[tcl::mathfunc::max {*}$register_times] - [tcl::mathfunc::min {*}$register_times]}]]
}

# Earliest and latest sinks
set ranked [lsort -real -index 2 [lmap {pin sink} $sinks {
    if {[lindex $sink 2] eq ""} continue
    list $pin [lindex $sink 0] [lindex $sink 2] [llength [lindex $sink 1]]
}]]
foreach {label picks} [list earliest [lrange $ranked 0 4] latest [lreverse [lrange $ranked end-4 end]]] {
    foreach pick $picks {
        lassign $pick pin kind time depth
        puts [format "%s %s %s %.3f ns %s %d gates %s" $label $level $corner $time $kind $depth $pin]
    }
}

# The partition's own tree starts at each group's clk pin, so those pins are shown but not classed
foreach {pin block} $blocks {
    lassign $block depth time
    puts [format "group clock pin %s %s %s gates %d arrival %s" $level $corner $pin $depth \
              [expr {$time eq "" ? "none" : [format "%.3f ns" $time]}]]
}

# Enable checks of every gate. An enable held constant by the mode's case analysis is not timed.
set enables [get_pins -quiet -of_objects $gate_cells_found -filter "lib_pin_name == GATE"]
set constants {}
foreach pin $enables {
    set value [sta::pin_case_logic_value $pin]
    if {$value in {0 1}} { dict set constants [get_full_name $pin] $value }
}
set slacks {}
foreach {kind delay} {setup max hold min} {
    if {![llength $enables]} break
    foreach path [find_timing_paths -path_delay $delay -to $enables -group_path_count [llength $enables] -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {![string is double -strict $slack] || abs($slack) > 1e6} continue
        dict set slacks $kind [get_full_name [get_property $path endpoint]] \
            [list $slack [get_full_name [get_property $path startpoint]]]
    }
}

# Each gate's clock arrival against the mean of every sink below it
foreach gate [lsort -dictionary [dict keys $gates]] {
    lassign [dict get $gates $gate] depth time
    set enable $gate/GATE
    if {$time eq ""} {
        fail "no propagated arrival at $gate/CLK"
        continue
    }
    if {![dict exists $cones $gate]} {
        fail "clock gate $gate drives no sink"
        continue
    }
    set below [dict get $cones $gate]
    set mean [expr {[tcl::mathop::+ {*}$below] / [llength $below]}]
    set line [format "gate %s %s %s above %d clk %.3f sinks %d mean %.3f early %.3f ns" $level $corner $gate \
                  $depth $time [llength $below] $mean [expr {$mean - $time}]]
    if {[dict exists $constants $enable]} {
        append line ", enable constant [dict get $constants $enable]"
    } else {
        foreach kind {setup hold} {
            if {![dict exists $slacks $kind $enable]} {
                fail "no $kind check at $enable"
                append line ", $kind untimed"
                continue
            }
            append line [format ", %s %.3f" $kind [lindex [dict get $slacks $kind $enable] 0]]
        }
    }
    puts $line
}

# Worst enable slack of each kind at this corner
foreach kind {setup hold} {
    if {![dict exists $slacks $kind]} {
        puts "enables $level $corner $kind none"
        if {[dict size $gates] > [dict size $constants]} { fail "no $kind path into a gate enable" }
        continue
    }
    set ranked [lsort -real -index 1 [lmap {pin record} [dict get $slacks $kind] { list $pin {*}$record }]]
    lassign [lindex $ranked 0] to slack from
    puts [format "enables %s %s %s %.3f ns from %s to %s" $level $corner $kind $slack $from $to]
    if {$slack < 0.0} { fail [format "gate enable %s slack %.3f ns at %s" $kind $slack $to] }
}

# Link gates keep a setup reserve at slow for one more term in a later metal-only change (0.8 ns at 140 MHz;
# BALANCE_LINK_RESERVE sets another)
set reserve [expr {[info exists ::env(BALANCE_LINK_RESERVE)] ? $::env(BALANCE_LINK_RESERVE) : 0.8}]
if {$level eq "link_group" && $corner eq "slow"} {
    set link_gates [lsort -dictionary [lsearch -all -inline -glob [dict keys $gates] {g_link\[*\].u_link.u_clock_gate.*}]]
    if {[llength $link_gates] != 4} { fail "expected 4 link clock gates, found [llength $link_gates]" }
    foreach gate $link_gates {
        if {![dict exists $slacks setup $gate/GATE]} {
            fail "no setup path into $gate/GATE"
            continue
        }
        lassign [dict get $slacks setup $gate/GATE] slack from
        puts [format "link gate %s %s setup %.3f ns from %s, reserve %.3f ns" $level $gate $slack $from $reserve]
        if {$slack < $reserve} { fail [format "link gate %s keeps %.3f ns of setup slack, under the %.3f ns reserve" $gate $slack $reserve] }
    }
}

if {[llength $failures]} {
    puts "CLOCK BALANCE FAILED: [llength $failures] misses"
    exit 1
}
puts "CLOCK BALANCE PASSED"
