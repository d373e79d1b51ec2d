# Worst setup and hold slack at each port of tsb_top in one mode at one corner, from the routed layout or
# from its timing view in a board-side wrapper

set side $::env(CHECK_SIDE)
set sdc_file $::env(CHECK_SDC)
set out $::env(CHECK_OUT)
set arrivals_file $::env(CHECK_ARRIVALS)

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}

# Constraints as written for the chip, one command a line once continuations are joined
set stream [open $sdc_file]
set sdc_lines [split [string map [list "\\\n" " "] [read $stream]] \n]
close $stream

# A port delay line as {clock reference_pin line_without_either}, with @CLOCK@ where the clock was named
proc parse_delay {line} {
    if {![regexp {^set_(input|output)_delay } $line]} { return {} }
    if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock]} { error "a port delay without a clock: $line" }
    set pin ""
    regexp { -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin
    regsub { -reference_pin \[get_pins \{[^\}]+\}\]} $line {} line
    regsub {\-clock \[get_clocks \{[^\}]+\}\]} $line {-clock @CLOCK@} line
    return [list $clock $pin $line]
}

if {$side eq "layout"} {
    # The top and the four groups flat, each with its own parasitics
    foreach lef $::env(CHECK_LEFS) {
        read_lef $lef
    }
    read_verilog $::env(CHECK_TOP_NETLIST)
    read_verilog $::env(CHECK_GROUP_NETLIST)
    link_design -hier tsb_top
    set instances {u_group0 u_group1 u_group2 u_group3}
    foreach instance $instances {
        if {[llength [get_cells -quiet $instance/*]] == 0} { error "$instance was linked as a box, not from its netlist" }
    }
    # The parasitics also hold the antenna diodes, which the netlists leave out; the reader warns for each
    sta::with_output_to_variable messages {
        read_spef $::env(CHECK_TOP_SPEF)
        foreach instance $instances {
            read_spef -path $instance $::env(CHECK_GROUP_SPEF)
        }
    }
    # Every driver with a load has parasitics
    sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set unannotated 0
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} { set pin [get_ports -quiet $name] }
        if {$pin eq ""} { error "cannot read the annotation report line '$name'" }
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
            incr unannotated
        }
    }
    if {$unannotated > 0} { error "$unannotated loaded drivers have no parasitics" }

    sta::with_output_to_variable messages { read_sdc $sdc_file }
    foreach line [split $messages \n] {
        if {[regexp {WARNING|ERROR} $line]} { error "while reading $sdc_file: $line" }
    }

    # Clock arrival at each reference pin of the port budgets, early and late
    set arrivals [open $arrivals_file w]
    set seen {}
    foreach line $sdc_lines {
        set delay [parse_delay $line]
        if {$delay eq ""} continue
        lassign $delay clock pin
        if {$pin eq "" || [dict exists $seen "$clock $pin"]} continue
        dict set seen "$clock $pin" 1
        sta::with_output_to_variable text { report_arrival -digits 6 [get_pins $pin] }
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            error "no rising arrival of $clock at $pin: $text"
        }
        # The arrival counts from time zero, the latency from the clock's rising edge
        set rise [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
        set early [expr {$early - $rise}]
        set late [expr {$late - $rise}]
        puts $arrivals [list $clock $pin $early $late]
        puts [format "clock %-13s reaches %s %.3f to %.3f ns after its edge" $clock $pin $early $late]
    }
    close $arrivals
} else {
    # The timing view as one cell, with every port passed through a wrapper of the same name
    read_verilog $::env(CHECK_WRAPPER)
    link_design tsb_top_board

    # The budgets count from a register near the mean clock arrival, which the view does not hold. Each
    # pair of clock and reference pin becomes a virtual clock whose source latency is that register's clock
    # arrival in the layout, so that both sides start the board's paths at the same time.
    set stream [open $arrivals_file]
    set latency {}
    foreach line [split [string trim [read $stream]] \n] {
        if {$line eq ""} continue
        lassign $line clock pin early late
        dict set latency [list $clock $pin] [list $early $late]
    }
    close $stream
    set periods {}
    set uncertainty {}
    set board_clocks {}
    proc board_clock {clock pin} {
        global periods uncertainty board_clocks latency
        set key [list $clock $pin]
        if {[dict exists $board_clocks $key]} { return [dict get $board_clocks $key] }
        if {$pin eq ""} {
            set arrival {0.0 0.0}
        } elseif {[dict exists $latency $key]} {
            set arrival [dict get $latency $key]
        } else {
            error "no arrival was measured for $clock at $pin"
        }
        set name "board_[dict size $board_clocks]_$clock"
        create_clock -name $name {*}[dict get $periods $clock]
        set_clock_latency -source -early [lindex $arrival 0] [get_clocks $name]
        set_clock_latency -source -late [lindex $arrival 1] [get_clocks $name]
        foreach options [dict get $uncertainty $clock] {
            set_clock_uncertainty {*}$options [get_clocks $name]
        }
        dict set board_clocks $key $name
        return $name
    }

    set skipped 0
    foreach line $sdc_lines {
        if {[regexp {^\s*(#|$)} $line] || [string match "current_design *" $line]} continue
        if {[regexp {^create_clock -name (\S+) (-period \S+(?: -waveform \{[^\}]*\})?)} $line -> clock period]} {
            dict set periods $clock $period
            dict set uncertainty $clock {}
            eval $line
        } elseif {[regexp {^set_clock_uncertainty (.*) (\S+)$} $line -> options clock]} {
            dict lappend uncertainty $clock $options
            eval $line
        } elseif {[set delay [parse_delay $line]] ne ""} {
            lassign $delay clock pin template
            eval [string map [list @CLOCK@ "\[get_clocks \{[board_clock $clock $pin]\}\]"] $template]
        } elseif {[regexp {get_(pins|cells|nets)} $line]} {
            incr skipped
            puts "left out, it names objects inside the block: $line"
        } else {
            eval $line
        }
    }
    puts "constraint lines left out: $skipped"
}

# Worst slack of the paths through each port
set stream [open $out w]
foreach port [concat [all_inputs] [all_outputs]] {
    set setup [get_property $port slack_max]
    set hold [get_property $port slack_min]
    foreach kind {setup hold} {
        if {![string is double -strict [set $kind]] || abs([set $kind]) > 1e6} { set $kind none }
    }
    puts $stream "[get_full_name $port] [get_property $port direction] $setup $hold"
}
close $stream
