# Top-level outline of tsb_top: frozen figures, and the check that they still hold the group stack and the lane strip

namespace eval ::tsb_plan {
    variable channel 40.0

    # The link pins stand 0.84 um apart, and each takes a port buffer and an antenna diode in front of its
    # group; 60 um from the die edge leaves them 26 um of rows
    variable link_gap 60.0
    variable ring_margin 30.24

    # The band between a lane's two SRAMs holds the whole lane FIFO (about 38,000 um2) and its 67 pins; at
    # 80 um the FIFO spilled into the 40 um channel east of the SRAMs, which then overflowed in global routing
    variable lane_band 160.0
    variable site_width 0.48
    variable row_height 3.78

    # Release 1.1 outline: the stack of four 152-row partitions and an 80 um band north and south set 691
    # rows of core, and the width follows from 1.6:1 on whole sites. The die area is a locked goal (at most
    # 11,430,000 um2), so die and core stay at these figures whatever a later netlist or view gives.
    variable die {0.000 0.000 4275.840 2672.460}
    variable core {30.240 30.240 4245.600 2642.220}
}

# Faults of the frozen outline against the group and SRAM outlines, as a list of sentences.
# The core must hold the stack of four groups and three channels, with two channels of band north
# and south of it; west to east, the link gap, the stack, one channel and the lane strip (an SRAM and
# three channels); north to south, a channel, the lane 0 pair with its band, the lane 1 pair with its
# band and a channel.
proc ::tsb_plan::faults {group_width group_height sram_width sram_height} {
    variable channel
    variable link_gap
    variable ring_margin
    variable lane_band
    variable site_width
    variable row_height
    variable die
    variable core

    lassign $die die_lx die_ly die_ux die_uy
    lassign $core core_lx core_ly core_ux core_uy
    set core_width [expr {$core_ux - $core_lx}]
    set core_height [expr {$core_uy - $core_ly}]
    set faults {}

    foreach {side inner outer} [list west $core_lx $die_lx south $core_ly $die_ly] {
        if {abs($inner - $outer - $ring_margin) > 1e-6} {
            lappend faults "the core's $side edge is not $ring_margin um inside the die"
        }
    }
    foreach {side inner outer} [list east $core_ux $die_ux north $core_uy $die_uy] {
        if {abs($outer - $inner - $ring_margin) > 1e-6} {
            lappend faults "the core's $side edge is not $ring_margin um inside the die"
        }
    }
    foreach {name length step} [list width $core_width $site_width height $core_height $row_height] {
        if {abs($length / $step - round($length / $step)) > 1e-6} {
            lappend faults "the core $name $length um is not a whole number of ${step} um steps"
        }
    }

    set ratio [expr {($die_ux - $die_lx) / ($die_uy - $die_ly)}]
    if {abs($ratio - 1.6) > 0.005} {
        lappend faults [format "the die's sides are %.4f to 1, not 1.6 to 1" $ratio]
    }

    set stack_height [expr {4 * $group_height + 3 * $channel + 4 * $channel}]
    if {$stack_height > $core_height + 1e-6} {
        lappend faults [format "the group stack with its bands needs %.3f um of core height, the core has %.3f" \
            $stack_height $core_height]
    }
    set strip_width [expr {$sram_width + 3 * $channel}]
    set width [expr {$link_gap - $ring_margin + $group_width + $strip_width}]
    if {$width > $core_width + 1e-6} {
        lappend faults [format "the stack and the lane strip need %.3f um of core width, the core has %.3f" \
            $width $core_width]
    }
    set strip_height [expr {2 * (2 * $sram_height + $lane_band) + 2 * $channel}]
    if {$strip_height > $core_height + 1e-6} {
        lappend faults [format "the lane pairs need %.3f um of core height, the core has %.3f" \
            $strip_height $core_height]
    }
    return $faults
}

# SIZE of a macro in a LEF file
proc ::tsb_plan::lef_size {path macro} {
    set stream [open $path]
    set text [read $stream]
    close $stream
    if {![regexp "MACRO\\s+$macro\\M.*?SIZE\\s+(\[0-9.\]+)\\s+BY\\s+(\[0-9.\]+)" $text -> width height]} {
        error "$path has no SIZE for $macro"
    }
    list $width $height
}

# From make: print DIE_AREA and CORE_AREA for the flow, or the faults and nothing on standard output
if {[info exists argv0] && [file normalize $argv0] eq [file normalize [info script]]} {
    lassign $argv group_lef sram_lef sram_name
    set faults [::tsb_plan::faults {*}[::tsb_plan::lef_size $group_lef link_group] \
        {*}[::tsb_plan::lef_size $sram_lef $sram_name]]
    if {[llength $faults]} {
        foreach fault $faults {
            puts stderr "frozen outline: $fault"
        }
        exit 1
    }
    puts [join [lmap value [concat $::tsb_plan::die $::tsb_plan::core] {format %.3f $value}]]
}
