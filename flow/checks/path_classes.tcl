# Worst setup and hold path of each path class of one level, in one mode at one corner
#
# The classes are those of the specification's release 2.0 budgets: SRAM read (through a macro's DOUT), SRAM
# input (at a macro's enable pins, and at its other inputs), clock gate enables (link gates, bank gates), the
# fill-pointer loop (every endpoint of a bucket writer: its SRAM port-A registers, bucket_busy, the bucket
# table and the enables of its eight row gates), the band (between a link and the compactor or the progress
# unit), the boundary (partition ports, or the groups' pins at the top), the top's ports, and all paths.
#
# Settings (environment):
#   PC_LEVEL     link_group or tsb_top
#   PC_MODE      func, shift, capture or bist
#   PC_CORNER    slow or fast
#   PC_LIBS      Liberty files of the corner
#   PC_ODB       a database to read (in the router's shell), or PC_DEF with PC_LEFS
#   PC_SPEF      parasitics of the corner; without it, wires are estimated from placement (PC_RC)
#   PC_RC        the wire RC script for estimated parasitics
#   PC_OUT       the table to write, one row per class and check

set failures {}
proc fail {text} { lappend ::failures $text; puts "PATH CLASSES FAILED: $text" }

foreach name {PC_LEVEL PC_MODE PC_CORNER PC_LIBS PC_OUT} {
    if {![info exists ::env($name)]} {
        puts "PATH CLASSES FAILED: $name is not set"
        exit 1
    }
}
set level $::env(PC_LEVEL)
set mode $::env(PC_MODE)
# The wire RC script has a variable named corner of its own
set pc_corner $::env(PC_CORNER)
if {$level ni {link_group tsb_top}} {
    puts "PATH CLASSES FAILED: unknown level $level"
    exit 1
}
set sdc [file normalize [file join [file dirname [info script]] ../../constraints/${level}_$mode.sdc]]
if {![file readable $sdc]} {
    puts "PATH CLASSES FAILED: no constraints for mode $mode ($sdc)"
    exit 1
}

foreach lib $::env(PC_LIBS) {
    read_liberty $lib
}
if {[info exists ::env(PC_ODB)]} {
    read_db $::env(PC_ODB)
} elseif {[info exists ::env(PC_DEF)] && [info exists ::env(PC_LEFS)]} {
    foreach lef $::env(PC_LEFS) {
        read_lef $lef
    }
    read_def $::env(PC_DEF)
} else {
    puts "PATH CLASSES FAILED: give PC_ODB, or PC_DEF with PC_LEFS"
    exit 1
}

# Parasitics before the constraints, so that port budgets count from the tree's mean arrival
if {[info exists ::env(PC_SPEF)]} {
    read_spef $::env(PC_SPEF)
    set wires "extracted"
} elseif {[info exists ::env(PC_RC)]} {
    source $::env(PC_RC)
    estimate_parasitics -placement
    set wires "estimated from placement"
} else {
    puts "PATH CLASSES FAILED: give PC_SPEF or PC_RC"
    exit 1
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
puts "path classes: $level $mode $pc_corner, wires $wires"

# Cells by kind and name
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
proc cells_of_master {pattern} {
    set found {}
    foreach cell [get_cells -hierarchical *] {
        if {[string match $pattern [get_property $cell ref_name]]} {
            lappend found $cell
        }
    }
    return $found
}
proc named {cells pattern} {
    set found {}
    foreach cell $cells {
        if {[string match $pattern [get_full_name $cell]]} {
            lappend found $cell
        }
    }
    return $found
}
proc pins_named {cells pattern} {
    set found {}
    foreach cell $cells {
        foreach pin [get_pins -of_objects $cell] {
            if {[string match $pattern [get_property $pin lib_pin_name]]} {
                lappend found $pin
            }
        }
    }
    return $found
}
proc input_pins {cells skip} {
    set found {}
    foreach cell $cells {
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin direction] ne "input"} continue
            set name [get_property $pin lib_pin_name]
            set skipped 0
            foreach pattern $skip {
                if {[string match $pattern $name]} { set skipped 1 }
            }
            if {!$skipped} { lappend found $pin }
        }
    }
    return $found
}

set srams [cells_of_master $sram_master]
set gates [cells_of_master sg13g2_*lgcp*]
set registers [all_registers -cells]
set sram_enable_pins {A_MEN A_WEN A_REN B_MEN B_WEN B_REN}
set sram_outputs [pins_named $srams *DOUT*]
set sram_enables {}
foreach name $sram_enable_pins {
    set sram_enables [concat $sram_enables [pins_named $srams $name]]
}
set sram_other_inputs [input_pins $srams [concat $sram_enable_pins {*CLK* VDD* VSS*}]]
set ports_in {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ne "clk" && ![string match scan_clk* $name]} { lappend ports_in $port }
}
set ports_out [all_outputs]

# Classes: name, then the arguments of the path search; an empty selection is reported as such
set classes {}
proc class {name args} {
    lappend ::classes [list $name $args]
}
if {[llength $srams] == 0} { fail "no SRAM macro found" }
if {[llength $gates] == 0} { fail "no clock gate found" }
class sram_read -through $sram_outputs
class sram_enable -to $sram_enables
class sram_input -to $sram_other_inputs
if {$level eq "link_group"} {
    set row_gates [named $gates *u_writer*g_entry*]
    set link_gates [named $gates *u_link*u_clock_gate*]
    set bank_gates {}
    foreach gate $gates {
        if {$gate ni $row_gates && $gate ni $link_gates} { lappend bank_gates $gate }
    }
    set writer_registers [named $registers *u_writer*]
    # The loop's endpoints are data pins and the row gates' enables; reset, scan data and scan enable pins of
    # the writer's registers are timed in the other classes
    set fill_ends [pins_named $row_gates GATE]
    foreach pin [get_pins -of_objects $writer_registers -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] in {D}} { lappend fill_ends $pin }
    }
    set link_registers [named $registers *g_link*]
    set band_registers [concat [named $registers *u_compactor*] [named $registers *u_progress*]]
    if {[llength $row_gates] != 32} { fail "expected 32 bucket-row gates, found [llength $row_gates]" }
    if {[llength $link_gates] != 4} { fail "expected 4 link gates, found [llength $link_gates]" }
    class gate_link -to [pins_named $link_gates GATE]
    class gate_link_internal -from $registers -to [pins_named $link_gates GATE]
    class gate_bank -to [pins_named $bank_gates GATE]
    class fill_pointer -to $fill_ends
    class band_to_link -from $band_registers -to $link_registers
    class band_from_link -from $link_registers -to $band_registers
    class boundary_in -from $ports_in
    class boundary_out -to $ports_out
} else {
    set groups [cells_of_master link_group]
    if {[llength $groups] != 4} { fail "expected 4 link groups, found [llength $groups]" }
    class gate_top -to [pins_named $gates GATE]
    class gate_top_internal -from $registers -to [pins_named $gates GATE]
    class boundary_from_group -from $groups
    class boundary_to_group -to $groups
    class port_in -from $ports_in
    class port_out -to $ports_out
}
class all

# Worst path of a class: slack, start and end, or "none" where no constrained path exists
proc worst {delay arguments} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$arguments]
    foreach path $paths {
        set slack [sta::time_sta_ui [$path slack]]
        if {![string is double -strict $slack] || abs($slack) > 1e6} continue
        return [list [format %.3f $slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    return {none - -}
}

# The worst setup path of each class in full goes beside the table, as PC_OUT with .paths added
set paths_file [open $::env(PC_OUT).paths w]
foreach entry $classes {
    lassign $entry name arguments
    puts $paths_file "==== $name, setup"
    if {[catch { sta::with_output_to_variable text { report_checks -path_delay max -fields {slew cap fanout} -digits 3 {*}$arguments } } message]} {
        fail "$name: $message"
        continue
    }
    puts $paths_file $text
}
close $paths_file

set out [open $::env(PC_OUT) w]
puts $out "level\tmode\tcorner\tclass\tcheck\tslack_ns\tstartpoint\tendpoint"
foreach entry $classes {
    lassign $entry name arguments
    foreach delay {max min} check {setup hold} {
        if {[catch { worst $delay $arguments } result]} {
            fail "$name $check: $result"
            continue
        }
        lassign $result slack start end
        puts $out "$level\t$mode\t$pc_corner\t$name\t$check\t$slack\t$start\t$end"
        puts [format "%-20s %-5s %8s  %s -> %s" $name $check $slack $start $end]
    }
}

# How early each SRAM's clock comes: the mean clock arrival at its read-data flops less the arrival at the
# macro's functional clock pins, midway between early and late, rising edge. Rows of class macro_early_A and
# macro_early_B, check "early", in ns (positive: the macro's clock comes first).
proc mid_arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
        return ""
    }
    expr {($early + $late) / 2}
}
if {$mode ne "shift"} {
    foreach sram $srams {
        set name [get_full_name $sram]
        set prefix [regsub {\.u_macro$} $name {}]
        set arrivals {}
        set stem "$prefix.read_data"
        foreach flop $registers {
            if {![string equal -length [string length $stem] $stem [get_full_name $flop]]} continue
            foreach pin [get_pins -of_objects $flop -filter "lib_pin_name == CLK"] {
                set time [mid_arrival $pin]
                if {$time ne ""} { lappend arrivals $time }
            }
        }
        if {[llength $arrivals] == 0} {
            fail "no clock arrival at the read-data flops of $name"
            continue
        }
        set flops [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        foreach port {A B} {
            set pin [get_pins $name/${port}_CLK]
            set time [mid_arrival $pin]
            if {$time eq ""} {
                fail "no clock arrival at $name/${port}_CLK"
                continue
            }
            set early [format %.3f [expr {$flops - $time}]]
            puts $out "$level\t$mode\t$pc_corner\tmacro_early_$port\tearly\t$early\t$name/${port}_CLK\t$prefix.read_data ([llength $arrivals] flops)"
            puts [format "%-20s %-5s %8s  %s against %d read-data flops" macro_early_$port early $early $name/${port}_CLK [llength $arrivals]]
        }
    }
}
close $out

if {[llength $failures]} {
    exit 1
}
puts "PATH CLASSES WRITTEN: $::env(PC_OUT)"
