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
set sram_enable_pins {A_MEN A_WEN A_REN B_MEN B_WEN B_REN A_BIST_MEN A_BIST_WEN A_BIST_REN B_BIST_MEN B_BIST_WEN B_BIST_REN}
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
set paths_name $::env(PC_OUT).paths
close [open $paths_name w]
foreach entry $classes {
    lassign $entry name arguments
    set stream [open $paths_name a]
    puts $stream "==== $name, setup"
    close $stream
    sta::redirect_file_append_begin $paths_name
    set status [catch { report_checks -path_delay max -fields {slew cap fanout} -digits 3 {*}$arguments } message]
    sta::redirect_file_end
    if {$status} { fail "$name: $message" }
}
set stream [open $paths_name]
set reports [regexp -all -line {^\s*-?[0-9.]+\s+slack \((MET|VIOLATED)\)} [read $stream]]
close $stream
if {$reports < [llength $classes] - 2} {
    fail "only $reports of [llength $classes] classes have a path report in $paths_name"
}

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

# How early each SRAM's clock comes, against its read-data flops, at each of the macro's four clock pins
# (A_CLK, B_CLK and the BIST port's two), rising edge, in ns (positive: the macro comes first):
#   macro_early_PIN          the flops' mean arrival less the pin's, each midway between early and late
#   macro_early_strict_PIN   the earliest flop's early arrival less the pin's late arrival, with no credit for
#                            the shared part of the tree (the SRAM read class times the path itself)
# At slow the midway figure must reach PC_EARLY_FLOOR (0.65 ns: the worst clock to DOUT with OCV, the flops'
# setup, the uncertainty and the wire need 0.50 ns, and the spread of the flops and the tree's OCV take the
# rest); at every corner a macro's four pins must lie within PC_PIN_SPREAD of each other (0.02 ns), since the
# Liberty times DOUT from B_CLK alone while BIST reads on B_BIST_CLK.
set early_floor [expr {[info exists ::env(PC_EARLY_FLOOR)] ? $::env(PC_EARLY_FLOOR) : 0.65}]
set pin_spread [expr {[info exists ::env(PC_PIN_SPREAD)] ? $::env(PC_PIN_SPREAD) : 0.02}]
proc pin_arrival {pin kind} {
    set time [get_property $pin arrival_${kind}_rise]
    if {![string is double -strict $time] || abs($time) > 1e6} {
        return ""
    }
    return $time
}
if {$mode ne "shift"} {
    foreach sram $srams {
        set name [get_full_name $sram]
        set prefix [regsub {\.u_macro$} $name {}]
        set stem "$prefix.read_data"
        set first ""
        set mids {}
        foreach flop $registers {
            if {![string equal -length [string length $stem] $stem [get_full_name $flop]]} continue
            foreach pin [get_pins -of_objects $flop -filter "lib_pin_name == CLK"] {
                set early [pin_arrival $pin min]
                set late [pin_arrival $pin max]
                if {$early eq "" || $late eq ""} continue
                lappend mids [expr {($early + $late) / 2}]
                if {$first eq "" || $early < $first} { set first $early }
            }
        }
        if {[llength $mids] == 0} {
            fail "no clock arrival at the read-data flops of $name"
            continue
        }
        set mean [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]
        set lates {}
        foreach port {A_CLK B_CLK A_BIST_CLK B_BIST_CLK} {
            set pin [get_pins $name/$port]
            set early [pin_arrival $pin min]
            set late [pin_arrival $pin max]
            if {$early eq "" || $late eq ""} {
                fail "no clock arrival at $name/$port"
                continue
            }
            lappend lates $late
            set midway [format %.3f [expr {$mean - ($early + $late) / 2}]]
            set strict [format %.3f [expr {$first - $late}]]
            puts $out "$level\t$mode\t$pc_corner\tmacro_early_$port\tearly\t$midway\t$name/$port\t$stem ([llength $mids] flops, mean)"
            puts $out "$level\t$mode\t$pc_corner\tmacro_early_strict_$port\tearly\t$strict\t$name/$port\t$stem ([llength $mids] flops, earliest)"
            puts [format "%-26s %-5s %8s  strict %8s  %s" macro_early_$port early $midway $strict $name/$port]
            if {$pc_corner eq "slow" && $midway < $early_floor} {
                fail "$name/$port comes $midway ns before its read-data flops at slow, under the $early_floor ns floor"
            }
        }
        if {[llength $lates] == 4} {
            set spread [expr {[tcl::mathfunc::max {*}$lates] - [tcl::mathfunc::min {*}$lates]}]
            if {$spread > $pin_spread} {
                fail [format "the clock pins of %s lie %.3f ns apart, over %.3f ns" $name $spread $pin_spread]
            }
        }
    }
}
close $out

if {[llength $failures]} {
    exit 1
}
puts "PATH CLASSES WRITTEN: $::env(PC_OUT)"
