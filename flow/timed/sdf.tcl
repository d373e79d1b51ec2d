# SDF of one level at one corner, from the final netlists and the corner's extracted parasitics

set level $::env(SDF_LEVEL)
set corner $::env(SDF_CORNER)
set output $::env(SDF_OUTPUT)
if {$level ni {link_group tsb_top_hier tsb_top} || $corner ni {slow fast}} {
    puts "SDF FAILED: no level $level or corner $corner"
    exit 1
}

# Libraries of the corner; the top alone is timed on the partition's timing view
foreach lib $::env(SDF_LIBS) {
    read_liberty $lib
}
if {$level eq "tsb_top"} {
    read_liberty $::env(SDF_GROUP_VIEW)
}

# Netlists
set instances {u_group0 u_group1 u_group2 u_group3}
switch $level {
    link_group {
        read_verilog $::env(SDF_GROUP_NETLIST)
        link_design link_group
    }
    tsb_top_hier {
        read_verilog $::env(SDF_TOP_NETLIST)
        read_verilog $::env(SDF_GROUP_NETLIST)
        link_design -hier tsb_top
        foreach instance $instances {
            if {[llength [get_cells -quiet $instance/*]] == 0} {
                puts "SDF FAILED: $instance was linked as a box and not from its netlist"
                exit 1
            }
        }
    }
    tsb_top {
        read_verilog $::env(SDF_TOP_NETLIST)
        link_design tsb_top
    }
}

# Parasitics, the partition's file once for each instance in the hierarchical session
# The files hold the antenna diodes, which the netlists leave out. The reader's warnings about their pins are
# counted and not printed, and it stops printing them after its message limit, so the annotation report
# below is what judges the parasitics.
sta::with_output_to_variable messages {
    switch $level {
        link_group {
            read_spef $::env(SDF_GROUP_SPEF)
        }
        tsb_top_hier {
            read_spef $::env(SDF_TOP_SPEF)
            foreach instance $instances {
                read_spef -path $instance $::env(SDF_GROUP_SPEF)
            }
        }
        tsb_top {
            read_spef $::env(SDF_TOP_SPEF)
        }
    }
}
set antenna 0
set limited ""
set others {}
foreach line [split $messages \n] {
    if {[regexp {STA-16(47|54)\].* (ANTENNA_[0-9]+|group_diode_\S+):A\.} $line]} {
        incr antenna
    } elseif {[regexp {STA-16(47|54)\] message limit} $line]} {
        set limited "at least "
    } elseif {[regexp {WARNING|ERROR} $line]} {
        lappend others $line
    }
}
puts "parasitics read with $limited$antenna warnings on the pins of antenna diodes"
if {[llength $others]} {
    puts [join [lrange $others 0 9] \n]
    puts "SDF FAILED: [llength $others] other warnings while reading the parasitics"
    exit 1
}

# Every driver with a load has parasitics
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    if {$pin eq ""} {
        puts "SDF FAILED: cannot read the annotation report line '$name'"
        exit 1
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} continue
    incr unannotated
    if {$unannotated <= 10} { puts "no parasitics: $name" }
}
if {$unannotated} {
    puts "SDF FAILED: $unannotated loaded drivers have no parasitics or only part of them"
    exit 1
}

# Clocks, drive and loads, without case analysis unless a mode's constraints are asked for
set sdc [file normalize [file join [file dirname [info script]] ../../constraints/[string map {_hier {}} $level]_sdf.sdc]]
if {[info exists ::env(SDF_CASE_SDC)] && $::env(SDF_CASE_SDC) ne ""} {
    set sdc $::env(SDF_CASE_SDC)
}
set ::clock_tree_built 1
sta::with_output_to_variable messages { read_sdc $sdc }
puts -nonewline $messages
if {[regexp -line {^.*(WARNING|ERROR).*$} $messages line]} {
    puts "SDF FAILED: while reading $sdc: $line"
    exit 1
}
set_propagated_clock [all_clocks]
puts "constraints: $sdc, clocks [lmap clock [all_clocks] { get_name $clock }]"

# The writer's own options come from the make include
write_sdf -digits 4 {*}$::env(SDF_WRITE_OPTIONS) $output.tmp

# The top's own SDF is for the hand-off: the partition netlist in simulation has none of its abstract's arcs,
# so the abstract's cells are taken out and every line dropped is counted
if {$level eq "tsb_top"} {
    set in [open $output.tmp]
    set out [open $output.cut w]
    set block {}
    set depth 0
    set dropped 0
    set cells 0
    while {[gets $in line] >= 0} {
        if {$depth == 0 && [regexp {^\s*\(CELL\s*$} $line]} {
            set block [list $line]
            set depth 1
            continue
        }
        if {$depth == 0} {
            puts $out $line
            continue
        }
        lappend block $line
        incr depth [expr {[regexp -all {\(} $line] - [regexp -all {\)} $line]}]
        if {$depth > 0} continue
        if {[regexp {\(CELLTYPE "link_group"\)} [lindex $block 1]]} {
            incr dropped [llength $block]
            incr cells
        } else {
            puts $out [join $block \n]
        }
    }
    close $in
    close $out
    puts "abstract taken out: $cells link_group cells, $dropped lines"
    if {$cells != [llength $instances]} {
        puts "SDF FAILED: expected [llength $instances] link_group cells, found $cells"
        exit 1
    }
    file rename -force $output.cut $output.tmp
}
file rename -force $output.tmp $output
puts "SDF of $level at $corner written: $output"
