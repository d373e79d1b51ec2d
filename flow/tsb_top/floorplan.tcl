# Macro and pin placement of tsb_top, derived from the abstracts in the database

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set die_lx [expr {[$die xMin] / double($dbu)}]
set die_ux [expr {[$die xMax] / double($dbu)}]
set channel $::tsb_plan::channel

proc tsb_instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }
}

proc tsb_place {inst x y orient} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu / $grid) * $grid}] [expr {round($y * $dbu / $grid) * $grid}]
    $inst setPlacementStatus FIRM
}

proc tsb_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Group stack on the west edge

set groups [tsb_instances_of link_group]
if {[lmap inst $groups { $inst getName }] ne {u_group0 u_group1 u_group2 u_group3}} {
    error "expected link_group instances u_group0 to u_group3, found [lmap inst $groups { $inst getName }]"
}
lassign [tsb_size [lindex $groups 0]] group_width group_height
set stack_height [expr {4 * $group_height + 3 * $channel}]
set stack_top [expr {($core_ly + $core_uy + $stack_height) / 2}]
set group_x [expr {$die_lx + $::tsb_plan::link_gap}]
set group_index 0
foreach inst $groups {
    set y [expr {$stack_top - ($group_index + 1) * $group_height - $group_index * $channel}]
    tsb_place $inst $group_x $y R0
    incr group_index
}

# Lane SRAM pairs in the east strip

set lane_srams {}
foreach inst [tsb_instances_of RM_IHPSG13_2P_512x32_c2_bm_bist] {
    if {[regexp {lane([01])} [$inst getName] -> lane]} {
        dict lappend lane_srams $lane $inst
    }
}
foreach lane {0 1} {
    if {![dict exists $lane_srams $lane] || [llength [dict get $lane_srams $lane]] != 2} {
        error "expected two SRAMs for lane $lane"
    }
}
lassign [tsb_size [lindex [dict get $lane_srams 0] 0]] sram_width sram_height
set sram_x [expr {$core_ux - $channel - $sram_width}]
set band $::tsb_plan::lane_band

# Each pair is R0 above MX, so both macros' pins face the band between them.
# Lane 0 sits against the north edge of the core and lane 1 against the south.
set lane_top(0) [expr {$core_uy - $channel}]
set lane_top(1) [expr {$core_ly + $channel + 2 * $sram_height + $band}]
foreach lane {0 1} {
    lassign [dict get $lane_srams $lane] upper lower
    set upper_y [expr {$lane_top($lane) - $sram_height}]
    set lower_y [expr {$upper_y - $band - $sram_height}]
    tsb_place $upper $sram_x $upper_y R0
    tsb_place $lower $sram_x $lower_y MX
    set band_centre($lane) [expr {($upper_y + $lower_y + $sram_height) / 2}]
}

# Pins

set pin_pitch 1.68

proc tsb_pin {name x y} {
    place_pin -pin_name $name -layer Metal3 -location [list $x $y] -pin_size {0.8 0.2} -force_to_die_boundary
}

# Pins of one bus or list, in order upward from y, one pitch apart
proc tsb_pin_column {names x y pitch} {
    foreach name $names {
        tsb_pin $name $x $y
        set y [expr {$y + $pitch}]
    }
}

proc tsb_bits {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Each link pin faces the group pin that it feeds, so link wires run straight
foreach port [concat [tsb_bits link_data 512] [tsb_bits link_valid 16]] {
    regexp {^(\w+)\[(\d+)\]$} $port -> bus bit
    set per_group [expr {$bus eq "link_data" ? 128 : 4}]
    set group [lindex $groups [expr {$bit / $per_group}]]
    set target [$group findITerm "$bus\[[expr {$bit % $per_group}]\]"]
    set box [$target getBBox]
    tsb_pin $port $die_lx [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Lane pins beside their band
foreach lane {0 1} {
    set names [concat [tsb_bits lane${lane}_data 64] lane${lane}_valid lane${lane}_ready lane${lane}_credit]
    set first [expr {$band_centre($lane) - ([llength $names] - 1) * $pin_pitch / 2}]
    tsb_pin_column $names $die_ux $first $pin_pitch
}

# Downlink, clock, reset and test pins at mid-height
set names [concat [tsb_bits dl_data 16] dl_valid clk rst_n \
    scan_clk_top scan_clk_g0 scan_clk_g1 scan_clk_g2 scan_clk_g3 test_mode scan_en \
    [tsb_bits scan_in 8] [tsb_bits scan_out 8] bist_mode bist_start bist_done [tsb_bits bist_fail 20]]
set first [expr {($core_ly + $core_uy) / 2 - ([llength $names] - 1) * $pin_pitch / 2}]
tsb_pin_column $names $die_ux $first $pin_pitch

# Shift clock muxes
# The five muxes sit side by side at the clock pins, so that everything below them is one tree that the
# core clock balances: each shift clock then reaches its group through the same buffers as clk does.
set muxes [lsort -dictionary [lmap inst [$block getInsts] {
    if {![string match {u_clock_mux_*} [$inst getName]]} continue
    set inst
}]]
if {[llength $muxes] != 5} {
    error "expected five shift clock muxes, found [llength $muxes]"
}
set site_width [expr {$::tsb_plan::site_width * $dbu}]
set clock_box [[$block findBTerm clk] getBBox]
set clock_y [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]

# The row nearest the clock pin that stays 4 um clear of every group, since the
# row cutting leaves a row that holds a fixed cell whole, rails and all
set halo [expr {round(4.0 * $dbu)}]
set mux_row ""
foreach row [$block getRows] {
    set box [$row getBBox]
    set clear 1
    foreach inst $groups {
        set group_box [$inst getBBox]
        if {[$box yMax] > [$group_box yMin] - $halo && [$box yMin] < [$group_box yMax] + $halo} { set clear 0 }
    }
    if {!$clear} continue
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $clock_y)}]
    if {$mux_row eq "" || $distance < $best_distance} {
        set mux_row $row
        set best_distance $distance
    }
}
if {$mux_row eq ""} {
    error "no row clear of the groups for the shift clock muxes"
}
set mux_y [[$mux_row getBBox] yMin]
set mux_orient [$mux_row getOrient]
set mux_x [expr {[$core xMax] - 10 * $site_width}]
foreach inst $muxes {
    set mux_x [expr {$mux_x - [[$inst getMaster] getWidth] - 2 * $site_width}]
    $inst setOrient $mux_orient
    $inst setLocation [expr {round($mux_x)}] [expr {round($mux_y)}]
    $inst setPlacementStatus FIRM
}

# Reset bypass mux
# The mux that passes rst_n in test mode drives the whole reset tree. It sits in the clock muxes' row, just
# west of them, so that the tree starts at the rst_n pin. Left to placement it went to the middle of its
# loads in the south of the strip, and rst_n reached the registers of u_group0 2 ns later than from the pin,
# beyond the one-period bound.
# Each group's reset has a bypass of its own, which the row script places by the group's rst_n pin; the
# multiplexer that drives a group's pin is one of those.
set reset_muxes {}
set group_muxes {}
foreach iterm [[[$block findBTerm rst_n] getNet] getITerms] {
    set inst [$iterm getInst]
    if {![string match {sg13g2_mux2_*} [[$inst getMaster] getName]]} continue
    set drives_group 0
    set output [[$inst findITerm X] getNet]
    if {$output ne "NULL"} {
        foreach load [$output getITerms] {
            if {[[[$load getInst] getMaster] getName] eq "link_group" && [[$load getMTerm] getName] eq "rst_n"} { set drives_group 1 }
        }
    }
    if {$drives_group} { lappend group_muxes $inst } else { lappend reset_muxes $inst }
}
# Synthesis may give the top's own reset logic more than one bypass of the same function; each goes into the row
if {[llength $reset_muxes] < 1 || [llength $reset_muxes] > 3 || [llength $group_muxes] != 4} {
    error "expected on rst_n one to three bypass muxes of the top's own and four of the groups, found [llength $reset_muxes] and [llength $group_muxes]"
}
foreach reset_mux $reset_muxes {
    set mux_x [expr {$mux_x - [[$reset_mux getMaster] getWidth] - 2 * $site_width}]
    $reset_mux setOrient $mux_orient
    $reset_mux setLocation [expr {round($mux_x)}] [expr {round($mux_y)}]
    $reset_mux setPlacementStatus FIRM
}

# Every port must have been placed above
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set placed 0
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] ne "NONE"} { set placed 1 }
    }
    if {!$placed} {
        error "port [$bterm getName] has no place in the floorplan"
    }
}
