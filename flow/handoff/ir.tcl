# Power and static drop of one level in one workload, with a drop map of each rail

set label $::env(IR_LABEL)
set workload $::env(IR_WORKLOAD)
set out_dir $::env(IR_OUT)
file mkdir $out_dir

proc need_file {path what} {
    if {$path eq "" || ![file readable $path]} { error "$what is missing: '$path'" }
    return $path
}

# Views and layout at the typical corner
foreach lib $::env(IR_LIBS) {
    read_liberty [need_file $lib "Liberty file"]
}
foreach lef $::env(IR_LEFS) {
    read_lef [need_file $lef "LEF file"]
}
read_def [need_file $::env(IR_DEF) "final DEF"]
read_sdc [need_file $::env(IR_SDC) "constraints of the workload's mode"]
read_spef [need_file $::env(IR_SPEF) "typical SPEF"]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Supply of the corner, from the cell library's name (typ_1p20V_25C is 1.20 V)
set cell_lib [lindex $::env(IR_LIBS) 0]
if {![regexp {_(\d+)p(\d+)V_} [file tail $cell_lib] -> volts_whole volts_fraction]} {
    error "no supply voltage in the name of $cell_lib"
}
set supply [expr {double("$volts_whole.$volts_fraction")}]
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Activity of the window
read_vcd -scope $::env(IR_SCOPE) [need_file $::env(IR_VCD) "activity dump"]
with_output_to_variable annotation { report_activity_annotation }
set pin_total 0
set pin_unannotated ""
foreach line [split $annotation \n] {
    if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
        incr pin_total $count
        if {$source eq "unannotated"} { set pin_unannotated $count }
    } elseif {[string trim $line] ne ""} {
        error "unexpected line in the activity annotation report: '$line'"
    }
}
if {$pin_total == 0 || $pin_unannotated eq ""} { error "the activity annotation report gives no pin counts" }
set annotated_pct [expr {100.0 * ($pin_total - $pin_unannotated) / $pin_total}]
if {$annotated_pct < 95.0} {
    error "the dump gives the activity of [format %.1f $annotated_pct] % of $pin_total pins, 95 % are needed"
}

# Power
# A link group in the top is an abstract here: it takes the power of its own run in place of what its
# timing view reports.
package require json
proc read_power_report {path} {
    set stream [open $path]
    set text [read $stream]
    close $stream
    return [json::json2dict $text]
}
report_power -digits 6 > [file join $out_dir power.rpt]
report_power -format json -digits 6 > [file join $out_dir power.json]
set cells_w [dict get [read_power_report [file join $out_dir power.json]] Total total]
set blocks_w 0.0
set block_insts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "link_group"} continue
    set name [$inst getName]
    set stream [open [need_file [file join $::env(IR_BLOCK_POWER) $name $name.power] "power of $name"]]
    set block_w [string trim [read $stream]]
    close $stream
    if {![string is double -strict $block_w] || $block_w <= 0.0} { error "unreadable power '$block_w' of $name" }
    set_pdnsim_inst_power -inst $name -power $block_w
    set blocks_w [expr {$blocks_w + $block_w}]
    lappend block_insts $name
}
if {[llength $block_insts] > 0} {
    report_power -instances [get_cells $block_insts] -format json -digits 6 > [file join $out_dir blocks.json]
    foreach entry [read_power_report [file join $out_dir blocks.json]] {
        set cells_w [expr {$cells_w - [dict get $entry total]}]
    }
}
set total_w [expr {$cells_w + $blocks_w}]
if {$total_w <= 0.0} { error "the power of $label is zero" }
set stream [open [file join $out_dir $label.power] w]
puts $stream $total_w
close $stream

# Feed points
# The top is fed at the core-ring taps, each of which must sit on a ring wire of its own net, or the solver
# would quietly move it to the nearest node. A group is fed where the top joins its supply pins.
set points [dict create]
if {[info exists ::env(IR_TAPS)]} {
    set stream [open [need_file $::env(IR_TAPS) "supply taps"]]
    set section ""
    foreach line [split [read $stream] \n] {
        if {[regexp {^\s*(#.*)?$} $line]} continue
        if {[regexp {^\s*\[([^\]]+)\]\s*$} $line -> section]} continue
        if {$section ne "power.sources" || ![regexp {^\s*(\w+)\s*=\s*\[(.*)\]\s*$} $line -> net_name taps]} {
            error "cannot read line of $::env(IR_TAPS): '$line'"
        }
        set tap_pattern {\[\s*"(\w+)"\s*,\s*(-?[0-9.]+)\s*,\s*(-?[0-9.]+)\s*\]}
        if {![regexp {^[\s,]*$} [regsub -all $tap_pattern $taps {}]]} { error "cannot read the taps of $net_name: '$taps'" }
        foreach {- layer x y} [regexp -all -inline $tap_pattern $taps] {
            set x_dbu [expr {round($x * $dbu)}]
            set y_dbu [expr {round($y * $dbu)}]
            set width ""
            foreach swire [[$block findNet $net_name] getSWires] {
                foreach box [$swire getWires] {
                    if {[$box isVia] || [[$box getTechLayer] getName] ne $layer || [$box getWireShapeType] ne "RING"} continue
                    if {$x_dbu < [$box xMin] || $x_dbu > [$box xMax] || $y_dbu < [$box yMin] || $y_dbu > [$box yMax]} continue
                    set width [expr {min([$box getDX], [$box getDY]) / double($dbu)}]
                }
            }
            if {$width eq ""} { error "$net_name tap at ($x, $y) on $layer is not on a $net_name ring wire" }
            dict lappend points $net_name [list $x $y $width]
        }
    }
    close $stream
    set feed_text "core-ring taps of [file tail $::env(IR_TAPS)]"
} else {
    set stream [open [need_file $::env(IR_FEEDS) "feed points"]]
    foreach line [split [string trim [read $stream]] \n] {
        if {[llength $line] != 4} { error "cannot read line of $::env(IR_FEEDS): '$line'" }
        lassign $line net_name x y width
        dict lappend points $net_name [list $x $y $width]
    }
    close $stream
    set feed_text "the points where the top's grid joins the supply pins"
}

set feeds {}
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
foreach net_name {VDD VSS} {
    if {![dict exists $points $net_name]} { error "no feed points for $net_name" }
    set net_points [dict get $points $net_name]
    if {[info exists ::env(IR_TAPS)]} {
        set north [llength [lmap point $net_points { if {[lindex $point 1] > $middle} { set point } else continue }]]
        lappend feeds [format "%s %d (%d north, %d south)" $net_name [llength $net_points] $north \
            [expr {[llength $net_points] - $north}]]
    } else {
        lappend feeds "$net_name [llength $net_points]"
    }
    set vsrc [open [file join $out_dir $net_name.vsrc] w]
    foreach point $net_points {
        lassign $point x y width
        puts $vsrc [format "%.3f, %.3f, %.3f, %.3f" $x $y $width [expr {$net_name eq "VDD" ? $supply : 0.0}]]
    }
    close $vsrc
}

# Static drop and its map, one rail at a time
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($dbu)} }]
set results {}
set figures [list power_mw [format %.3f [expr {1000 * $total_w}]] cells_mw [format %.3f [expr {1000 * $cells_w}]] \
    groups_mw [format %.3f [expr {1000 * $blocks_w}]] annotated_pct [format %.1f $annotated_pct]]
foreach net_name {VDD VSS} {
    set voltages [file join $out_dir $net_name.voltage.csv]
    file delete $voltages
    analyze_power_grid -net $net_name -vsrc [file join $out_dir $net_name.vsrc] -voltage_file $voltages

    set worst_mv -1.0
    set worst_where ""
    set rows 0
    set stream [open [need_file $voltages "voltages of $net_name"]]
    gets $stream header
    while {[gets $stream line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
            error "cannot read line of $voltages: '$line'"
        }
        lassign $fields inst - - x y volts
        set drop_mv [expr {1000.0 * ($net_name eq "VDD" ? $supply - $volts : $volts)}]
        if {$drop_mv > $worst_mv} {
            set worst_mv $drop_mv
            set worst_where [format "%s (%.1f, %.1f)" $inst $x $y]
        }
        incr rows
    }
    close $stream
    if {$rows == 0} { error "no instance pins on $net_name" }
    set worst_pct [expr {100.0 * $worst_mv / 1000.0 / $supply}]
    lappend results [format "%-4s %6.3f %%  %6.2f mV  at %s" $net_name $worst_pct $worst_mv $worst_where]
    lappend figures ${net_name}_pct [format %.3f $worst_pct] ${net_name}_mv [format %.2f $worst_mv] ${net_name}_at $worst_where

    gui::set_heatmap IRDrop Net $net_name
    gui::set_heatmap IRDrop Layer Metal1
    gui::set_heatmap IRDrop ShowLegend 1
    gui::set_heatmap IRDrop GridX $::env(IR_GRID_UM)
    gui::set_heatmap IRDrop GridY $::env(IR_GRID_UM)
    gui::set_heatmap IRDrop rebuild
    gui::fit
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/*" visible false
    gui::set_display_controls "Heat Maps/IR Drop" visible true
    set picture [file join $out_dir ${label}_${workload}_$net_name.png]
    file delete $picture
    save_image -area $area -width $::env(IR_PICTURE_WIDTH) $picture
    need_file $picture "drop map of $net_name"
}

# Report
set lines [list "$label, $workload, typical corner at $supply V" \
    "activity   $::env(IR_WINDOW), [format %.1f $annotated_pct] % of $pin_total pins from the dump" \
    [format "power      %.2f mW (cells %.2f mW, link groups %.2f mW)" [expr {1000 * $total_w}] \
        [expr {1000 * $cells_w}] [expr {1000 * $blocks_w}]] \
    "fed at     $feed_text: [join $feeds {, }]"]
foreach result $results {
    lappend lines "drop       $result"
}
set stream [open [file join $out_dir ir.figures] w]
foreach {key value} $figures {
    puts $stream "$key $value"
}
close $stream
set stream [open [file join $out_dir ir.rpt] w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
