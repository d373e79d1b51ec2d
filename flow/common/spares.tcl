# Spare-cell islands, shared by both levels

namespace eval ::spares {
    # Lower row: the two flops. Upper row: the gates, with the tie cells in the middle.
    variable flop_row {flop0 sg13g2_sdfrbp_1 flop1 sg13g2_sdfrbp_1}
    variable gate_row {
        nand0 sg13g2_nand2_1 nand1 sg13g2_nand2_1 nor0 sg13g2_nor2_1 nor1 sg13g2_nor2_1
        aoi sg13g2_a21oi_1 oai sg13g2_o21ai_1 tielo sg13g2_tielo tiehi sg13g2_tiehi
        xor sg13g2_xor2_1 mux sg13g2_mux2_1 inv0 sg13g2_inv_2 inv1 sg13g2_inv_2
        buf sg13g2_buf_2 delay sg13g2_dlygate4sd3_1 diode sg13g2_antennanp
    }

    # Each tie cell takes about half the island's inputs, so both constants are at hand for a change
    variable low_pins {flop0 D flop1 D nor0 A nor0 B nor1 A nor1 B aoi A1 aoi A2 aoi B1 xor A xor B inv0 A buf A}
    variable high_pins {nand0 A nand0 B nand1 A nand1 B oai A1 oai A2 oai B1 mux A0 mux A1 mux S inv1 A delay A}

    variable taken {}
    variable islands {}
}

proc ::spares::dbu {} {
    [ord::get_db_block] getDbUnitsPerMicron
}

proc ::spares::row_width {cells} {
    set width 0
    foreach {role master} $cells {
        incr width [[[ord::get_db] findMaster $master] getWidth]
    }
    return $width
}

proc ::spares::width {} {
    variable flop_row
    variable gate_row
    expr {max([row_width $flop_row], [row_width $gate_row])}
}

# Nets from NET back to its root through buffers and inverters, each with its inversion from NET
proc ::spares::trace_back {net} {
    set inversions 0
    set trail {}
    while {1} {
        lappend trail [list $net [expr {$inversions % 2}]]
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} break
        set master [[[$driver getInst] getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            incr inversions
        } elseif {![string match sg13g2_buf_* $master]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $trail
}

# The tree, behind buffers and inverters, that reaches the most pins PIN of the level's scan flops, and
# the net nearest its root with the pins' own polarity. Tie cells are not roots: flops without a reset
# have their reset pin tied.
proc ::spares::busiest_root {pin} {
    set counts [dict create]
    set tap [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match sg13g2_sdfrbp_* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} continue
        set trail [trace_back $net]
        set root [lindex $trail end 0]
        set tied 0
        foreach iterm [$root getITerms] {
            if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { set tied 1 }
        }
        if {$tied} continue
        dict incr counts $root
        foreach step [lreverse $trail] {
            if {[lindex $step 1] == 0} {
                dict set tap $root [lindex $step 0]
                break
            }
        }
    }
    if {![dict size $counts]} {
        utl::error FLW 930 "no scan flop has its $pin pin on a driven net"
    }
    set best [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]
    set net [dict get $tap $best]
    puts "Spares: $pin of the spare flops on [$net getName], in the tree of [$best getName] ([dict get $counts $best] flops)"
    return $net
}

# Forbidden boxes in microns: {x0 y0 x1 y1 reason}
proc ::spares::clear {box} {
    variable taken
    lassign $box x0 y0 x1 y1
    foreach entry $taken {
        lassign $entry a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} { return 0 }
    }
    return 1
}

proc ::spares::forbid {x0 y0 x1 y1} {
    variable taken
    lappend taken [list $x0 $y0 $x1 $y1]
}

# Two abutting rows that both span [x0, x1] um, as {lower upper} pairs of rows
proc ::spares::row_pairs {} {
    set by_bottom [dict create]
    foreach row [[ord::get_db_block] getRows] {
        dict lappend by_bottom [[$row getBBox] yMin] $row
    }
    set pairs {}
    dict for {bottom lowers} $by_bottom {
        foreach lower $lowers {
            set lower_box [$lower getBBox]
            if {![dict exists $by_bottom [$lower_box yMax]]} continue
            foreach upper [dict get $by_bottom [$lower_box yMax]] {
                set upper_box [$upper getBBox]
                set x0 [expr {max([$lower_box xMin], [$upper_box xMin])}]
                set x1 [expr {min([$lower_box xMax], [$upper_box xMax])}]
                if {$x1 <= $x0} continue
                lappend pairs [list $lower $upper $x0 $x1]
            }
        }
    }
    return $pairs
}

# Nearest legal place, in Manhattan distance, for an island centred at (x, y) um: on a row pair, on
# the site grid, clear of every forbidden box. Returns {lower_row upper_row x_dbu} or an empty list.
proc ::spares::find_place {x y search} {
    set dbu [dbu]
    set width [width]
    set best {}
    set best_distance $search
    foreach pair $::spares::pairs {
        lassign $pair lower upper x0 x1
        set site [[$lower getSite] getWidth]
        set origin [[$lower getBBox] xMin]
        set row_y [[$lower getBBox] yMin]
        set height [expr {[[$upper getBBox] yMax] - $row_y}]
        set dy [expr {abs(double($row_y + $height / 2) / $dbu - $y)}]
        if {$dy >= $best_distance} continue
        set want [expr {round($x * $dbu - $width / 2.0)}]
        set start [expr {$origin + int(round(double($want - $origin) / $site)) * $site}]
        set reach [expr {int(($best_distance - $dy) * $dbu / $site) + 1}]

        # Outward from the wanted place; the first clear place is this pair's best
        set found 0
        for {set step 0} {$step <= $reach && !$found} {incr step} {
            foreach sign {1 -1} {
                if {$step == 0 && $sign < 0} continue
                set left [expr {$start + $sign * $step * $site}]
                if {$left < $x0 || $left + $width > $x1} continue
                set box [list [expr {double($left) / $dbu}] [expr {double($row_y) / $dbu}] \
                    [expr {double($left + $width) / $dbu}] [expr {double($row_y + $height) / $dbu}]]
                if {![clear $box]} continue
                set found 1
                set distance [expr {$dy + abs(double($left + $width / 2.0) / $dbu - $x)}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best [list $lower $upper $left]
                }
                break
            }
        }
    }
    return $best
}

proc ::spares::place_row {island row left cells} {
    set block [ord::get_db_block]
    set x $left
    set placed {}
    foreach {role master_name} $cells {
        set master [[ord::get_db] findMaster $master_name]
        set inst [odb::dbInst_create $block $master spare_${island}_$role]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [[$row getBBox] yMin]
        $inst setPlacementStatus LOCKED
        dict set placed $role $inst
        incr x [$master getWidth]
    }
    return $placed
}

# One island named NAME near (x, y) um, within SEARCH um
proc ::spares::island {name x y search} {
    variable flop_row
    variable gate_row
    variable low_pins
    variable high_pins
    variable islands
    set block [ord::get_db_block]
    set dbu [dbu]

    set place [find_place $x $y $search]
    if {![llength $place]} {
        utl::error FLW 931 "no room for spare island $name within $search um of [format "%.1f %.1f" $x $y]"
    }
    lassign $place lower upper left
    set cells [dict merge [place_row $name $lower $left $flop_row] [place_row $name $upper $left $gate_row]]
    set x0 [expr {double($left) / $dbu}]
    set y0 [expr {double([[$lower getBBox] yMin]) / $dbu}]
    set x1 [expr {$x0 + double([width]) / $dbu}]
    set y1 [expr {double([[$upper getBBox] yMax]) / $dbu}]
    forbid $x0 $y0 $x1 $y1

    # Ties, then the flops' scan enable, reset and clock
    foreach {tie pin pins} [list tielo L_LO $low_pins tiehi L_HI $high_pins] {
        set net [odb::dbNet_create $block spare_${name}_[string range $tie 3 end]]
        [[dict get $cells $tie] findITerm $pin] connect $net
        foreach {role input} $pins {
            [[dict get $cells $role] findITerm $input] connect $net
        }
        $net setDoNotTouch 1
    }
    foreach role {flop0 flop1} {
        set flop [dict get $cells $role]
        [$flop findITerm SCE] connect $::spares::scan_enable
        [$flop findITerm RESET_B] connect $::spares::reset
        [$flop findITerm CLK] connect $::spares::clock
    }

    # Gates, ties and the diode are kept from buffer removal and repair. The flops stay free, since a
    # flop marked dont_touch stops the clock tree builder.
    dict for {role inst} $cells {
        if {![string match flop* $role]} { $inst setDoNotTouch 1 }
    }
    lappend islands [list $name [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    return [list $x0 $y0 $x1 $y1]
}

# Connections common to all islands, and the legal places
proc ::spares::start {} {
    set block [ord::get_db_block]
    set ::spares::scan_enable [[$block findBTerm scan_en] getNet]
    if {$::spares::scan_enable eq "NULL"} {
        utl::error FLW 932 "scan_en has no net"
    }
    set ::spares::reset [busiest_root RESET_B]
    set ::spares::clock [busiest_root CLK]
    set ::spares::pairs [row_pairs]
    set ::spares::taken {}
    set ::spares::islands {}
}

# Centres of the level's own standard cells, in um, with a filter proc on each instance
proc ::spares::logic_centres {keep} {
    set dbu [dbu]
    set centres {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match spare_* [$inst getName]]} continue
        if {[$master getType] ne "CORE"} continue
        if {![$keep $inst]} continue
        set box [$inst getBBox]
        lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    return $centres
}

# Largest Manhattan distance from CENTRES to the nearest island, with the cell where it occurs
proc ::spares::worst_distance {centres} {
    set worst 0
    set where {}
    foreach centre $centres {
        lassign $centre x y
        set nearest Inf
        foreach island $::spares::islands {
            lassign $island name ix iy
            set nearest [expr {min($nearest, abs($x - $ix) + abs($y - $iy))}]
        }
        if {$nearest > $worst} {
            set worst $nearest
            set where $centre
        }
    }
    list $worst $where
}

proc ::spares::report {path limit centres} {
    variable islands
    lassign [worst_distance $centres] worst where
    set stream [open $path w]
    foreach island $islands {
        puts $stream [format "%-5s %9.2f %9.2f" {*}$island]
    }
    puts $stream [format "islands %d, cells %d, worst distance %.1f um at %.1f %.1f (limit %s um)" \
        [llength $islands] [expr {17 * [llength $islands]}] $worst {*}$where $limit]
    close $stream
    puts [format "Spares: %d islands, worst distance %.1f um from a logic cell (limit %s um)" \
        [llength $islands] $worst $limit]
}
