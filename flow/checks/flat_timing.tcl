# Flat timing of tsb_top with the four link groups as their routed netlists, one mode at one corner

set instances {u_group0 u_group1 u_group2 u_group3}
set failures {}
proc fail {text} { lappend ::failures $text; puts "FAIL: $text" }

foreach name {FLAT_CORNER FLAT_MODE FLAT_SLOW_LIBS FLAT_FAST_LIBS FLAT_LEFS FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_GROUP_NETLIST FLAT_GROUP_SPEF} {
    if {![info exists ::env($name)]} {
        puts "FLAT TIMING FAILED: $name is not set"
        exit 1
    }
}
foreach name {FLAT_SLOW_LIBS FLAT_FAST_LIBS FLAT_LEFS FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_GROUP_NETLIST FLAT_GROUP_SPEF} {
    foreach file $::env($name) {
        if {![file readable $file]} {
            puts "FLAT TIMING FAILED: $name names $file, which cannot be read"
            exit 1
        }
    }
}
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set sdc [file normalize [file join [file dirname [info script]] ../../constraints/tsb_top_$mode.sdc]]
if {![file readable $sdc]} {
    puts "FLAT TIMING FAILED: no constraints for mode $mode ($sdc)"
    exit 1
}

# Libraries of one corner; the groups come from their netlist and never from their timing view
if {$corner ni {slow fast}} {
    puts "FLAT TIMING FAILED: no libraries for corner $corner"
    exit 1
}
foreach lib [dict get [list slow $::env(FLAT_SLOW_LIBS) fast $::env(FLAT_FAST_LIBS)] $corner] {
    read_liberty $lib
}
foreach lef $::env(FLAT_LEFS) {
    read_lef $lef
}
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_GROUP_NETLIST)
link_design -hier tsb_top

foreach instance $instances {
    if {[llength [get_cells -quiet $instance/*]] == 0} {
        fail "$instance has no cells, so it was linked as a box and not from its netlist"
    }
}

# Parasitics of both levels at this corner, the group's file once for each instance
# Both files are the corner's, as sign-off extracts it (the LEF's via resistances, 1.12 times the capacitance
# at slow and 0.88 times at fast). The flows' own files are one nominal extraction with a quarter of the wires'
# resistance, on which the groups' registers read 50 ps early and an output's hold 38 ps better.
# The files also hold the antenna diodes, which the netlists leave out, and the reader warns once for each
# of their pins and nodes. Those warnings are counted here and not printed; the annotation report below is
# what judges the parasitics.
sta::with_output_to_variable messages {
    read_spef $::env(FLAT_TOP_SPEF)
    foreach instance $instances {
        read_spef -path $instance $::env(FLAT_GROUP_SPEF)
    }
}
puts "parasitics read with [regexp -all -line {WARNING} $messages] warnings"

# Every driver with a load has parasitics
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    if {$pin eq ""} {
        fail "cannot read the annotation report line '$name'"
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} continue
    incr unannotated
    if {$unannotated <= 10} { puts "no parasitics: $name" }
}
if {$unannotated} { fail "$unannotated loaded drivers have no parasitics or only part of them" }

# The top's constraints of this mode, written for the top with the groups as macros
set ::clock_tree_built 1
sta::with_output_to_variable messages { read_sdc $sdc }
puts -nonewline $messages
foreach line [split $messages \n] {
    if {[regexp {WARNING|ERROR} $line]} { fail "while reading the constraints: $line" }
}
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Where the port budgets count from. In the top's own run the groups are macros and their registers stay
# out of the mean clock arrival; flat, they are in it.
foreach clock [all_clocks] {
    set name [get_name $clock]
    set reference [at_mean_arrival $name]
    set pin [expr {[llength $reference] > 2 ? [get_full_name [lindex $reference 3]] : "none"}]
    set registers [lmap cell [all_registers -clock $name -edge_triggered -cells] { get_full_name $cell }]
    set inside [llength [lsearch -all -glob $registers u_group*]]
    puts [format "clock %-13s %6d registers, %6d in the groups, port budgets from %s" \
              $name [llength $registers] $inside $pin]
}

# Clock balance between the levels: mean arrival, midway between early and late, of each level's registers.
# The top's tree allows for each group's own insertion delay by its timing view, so the means should agree.
foreach clock [all_clocks] {
    set name [get_name $clock]
    set sums {}
    set counts {}
    foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] is_macro]} continue
        set level top
        regexp {^(u_group[0-9])/} [get_full_name $pin] -> level
        set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
        dict incr counts $level
        dict set sums $level [expr {[dict exists $sums $level] ? [dict get $sums $level] + $arrival : $arrival}]
    }
    if {![dict exists $sums top]} continue
    set top_mean [expr {[dict get $sums top] / [dict get $counts top]}]
    set line [format "balance %-13s %s top %.3f ns" $name $corner $top_mean]
    foreach instance $instances {
        if {![dict exists $sums $instance]} continue
        set mean [expr {[dict get $sums $instance] / [dict get $counts $instance]}]
        append line [format ", %s %+.3f" $instance [expr {$mean - $top_mean}]]
    }
    puts $line
}

sta::with_output_to_variable gaps { check_setup -verbose -unconstrained_endpoints }
set untimed [llength [regexp -all -inline -line {^\s+\S+} $gaps]]
puts "unconstrained endpoints: $untimed"
if {$untimed} {
    puts [join [lrange [split $gaps \n] 0 20] \n]
    fail "$untimed endpoints are not timed flat"
}

report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 3
report_checks -path_delay min -fields {fanout cap slew} -digits 3

# Worst path of each kind, with its ends, over all paths and over those that cross a group's boundary
proc worst_path {delay args} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args] {
        set slack [sta::time_sta_ui [$path slack]]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
    return $worst
}
set boundary [get_pins [lmap instance $instances { string cat $instance /* }]]
set summary [list $mode $corner]
foreach {kind delay} {setup max hold min} {
    set worst [worst_path $delay]
    if {$worst eq "" || abs([lindex $worst 0]) > 1e6} {
        fail "no $kind path was timed"
        lappend summary $kind none
        continue
    }
    lassign $worst slack from to
    puts [format "worst %s %s %s %.3f ns from %s to %s" $kind $mode $corner $slack $from $to]
    if {$slack < 0.0} { fail [format "%s slack %.3f ns in %s at %s" $kind $slack $mode $corner] }
    lappend summary $kind [format %.3f $slack]

    set crossing [worst_path $delay -through $boundary]
    if {$crossing eq ""} {
        fail "no $kind path crosses a group's boundary"
        continue
    }
    lassign $crossing slack from to
    puts [format "boundary %s %s %s %.3f ns from %s to %s" $kind $mode $corner $slack $from $to]
    lappend summary boundary_$kind [format %.3f $slack]
}

# Worst hold of each kind of path that meets the boundary between the levels or the ports
set group_inputs [get_pins [lmap instance $instances { string cat $instance /* }] -filter "direction == input"]
set group_outputs [get_pins [lmap instance $instances { string cat $instance /* }] -filter "direction == output"]
set top_registers [lmap cell [all_registers -edge_triggered -cells] {
    if {[string match u_group* [get_full_name $cell]] || [get_property $cell is_macro]} continue
    set cell
}]
foreach {kind ends} [list \
    port_to_group [list -from [all_inputs] -through $group_inputs] \
    top_to_group [list -from $top_registers -through $group_inputs] \
    group_to_top [list -through $group_outputs -to $top_registers] \
    group_to_port [list -through $group_outputs -to [all_outputs]] \
    port_to_top [list -from [all_inputs] -to $top_registers] \
    top_to_port [list -from $top_registers -to [all_outputs]]] {
    set worst [worst_path min {*}$ends]
    if {$worst eq "" || abs([lindex $worst 0]) > 1e6} {
        puts [format "class %-13s %s %s none" $kind $mode $corner]
        continue
    }
    lassign $worst slack from to
    puts [format "class %-13s %s %s hold %.3f ns from %s to %s" $kind $mode $corner $slack $from $to]
    lappend summary hold_$kind [format %.3f $slack]
}

# Each link gate's enable across both levels, the reset's term from the top included, against the reserve that
# the gates keep at slow for a later metal-only change (FLAT_LINK_RESERVE, 0.8 ns)
if {$mode ne "shift"} {
    set reserve [expr {[info exists ::env(FLAT_LINK_RESERVE)] ? $::env(FLAT_LINK_RESERVE) : 0.8}]
    set gates [get_pins -quiet -hierarchical *.u_link.u_clock_gate.u_cell/GATE]
    if {[llength $gates] != 16} { fail "expected the enables of 16 link gates, found [llength $gates]" }
    set least ""
    foreach gate $gates {
        set worst [worst_path max -to $gate]
        if {$worst eq "" || abs([lindex $worst 0]) > 1e6} { fail "no setup path into [get_full_name $gate]"; continue }
        if {$least eq "" || [lindex $worst 0] < [lindex $least 0]} { set least [concat $worst [list [get_full_name $gate]]] }
    }
    if {$least ne ""} {
        lassign $least slack from to
        puts [format "link gates %s %s setup %.3f ns from %s to %s" $mode $corner $slack $from $to]
        lappend summary link_gates [format %.3f $slack]
        if {$corner eq "slow" && $slack < $reserve} {
            fail [format "a link gate keeps %.3f ns in %s at slow, under the %.3f ns reserve" $slack $mode $reserve]
        }
    }
}

lappend summary tns [format %.3f [sta::total_negative_slack -max]] \
    hold_tns [format %.3f [sta::total_negative_slack -min]]
puts "summary $summary"

if {[llength $failures]} {
    puts "FLAT TIMING FAILED: [llength $failures] misses"
    exit 1
}
puts "FLAT TIMING PASSED"
