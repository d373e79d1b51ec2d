# Spare islands of one level against their recipe, area share, reach and connections

# The recipe is written out here again rather than read from the insertion script, so that a change
# there that breaks the plan's recipe shows as a miss
set recipe {
    flop0 sg13g2_sdfrbp_1 flop1 sg13g2_sdfrbp_1 nand0 sg13g2_nand2_1 nand1 sg13g2_nand2_1
    nor0 sg13g2_nor2_1 nor1 sg13g2_nor2_1 aoi sg13g2_a21oi_1 oai sg13g2_o21ai_1 xor sg13g2_xor2_1
    mux sg13g2_mux2_1 inv0 sg13g2_inv_2 inv1 sg13g2_inv_2 buf sg13g2_buf_2 delay sg13g2_dlygate4sd3_1
    diode sg13g2_antennanp tielo sg13g2_tielo tiehi sg13g2_tiehi
}
set tie_pins {
    lo {flop0 D flop1 D nor0 A nor0 B nor1 A nor1 B aoi A1 aoi A2 aoi B1 xor A xor B inv0 A buf A}
    hi {nand0 A nand0 B nand1 A nand1 B oai A1 oai A2 oai B1 mux A0 mux A1 mux S inv1 A delay A}
}
set tie_cells {lo {tielo L_LO} hi {tiehi L_HI}}
set share_band {0.01 0.02}
set rules {
    link_group {islands {^(k[0-3]|g\d\d|c[01])$} required {k0 k1 k2 k3} numbered g reach 200}
    tsb_top {islands {^(f[0-5]|s\d\d)$} required {f0 f1 f2 f3 f4 f5} numbered s reach 250}
}
set clock_gates {sg13g2_slgcp_1 sg13g2_lgcp_1}
set link_gate_gap 5.0

source [file join [file dirname [info script]] measures.tcl]

set misses {}
proc miss {text} { lappend ::misses $text; puts "MISS: $text" }
proc stop {text} {
    puts "SPARES CHECK FAILED: $text"
    exit 1
}

foreach name {CHECK_DEF CHECK_TOP LEFS} {
    if {![info exists ::env($name)]} { stop "$name is not set" }
}
set files [concat $::env(LEFS) $::env(CHECK_DEF)]
if {[info exists ::env(CHECK_CONFIG)]} { lappend files $::env(CHECK_CONFIG) }
foreach file $files {
    if {![file readable $file]} { stop "cannot read $file" }
}
set level $::env(CHECK_TOP)
if {![dict exists $rules $level]} { stop "no spare rules for $level" }

# After a metal-only change, the spares that its map binds are checked as used and the rest as free
set used {}
if {[info exists ::env(CHECK_MAP)] && $::env(CHECK_MAP) ne ""} {
    if {![file readable $::env(CHECK_MAP)]} { stop "cannot read $::env(CHECK_MAP)" }
    set stream [open $::env(CHECK_MAP)]
    set header ""
    while {[gets $stream line] >= 0} {
        if {[string match #* $line] || $line eq ""} continue
        set fields [split $line \t]
        if {$header eq ""} { set header $fields; set column [lsearch -exact $header spare]; continue }
        if {$column < 0} { stop "$::env(CHECK_MAP) has no spare column" }
        dict set used [lindex $fields $column] [lindex $fields 0]
    }
    close $stream
    if {![dict size $used]} { stop "$::env(CHECK_MAP) binds no spare" }
}
proc is_used {name} { dict exists $::used $name }
set rule [dict get $rules $level]

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} { stop "$::env(CHECK_DEF) does not hold $level" }

proc area_of {inst} {
    set master [$inst getMaster]
    expr {[microns $::block [$master getWidth]] * [microns $::block [$master getHeight]]}
}
proc centre_of {box} {
    list [microns $::block [expr {([$box xMin] + [$box xMax]) / 2.0}]] [microns $::block [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
proc signal_pins {inst direction} {
    lmap iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne $direction} continue
        set iterm
    }
}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}
proc is_scan_flop_pin {iterm pin} {
    expr {[[$iterm getMTerm] getName] eq $pin && [is_scan_flop [$iterm getInst]]}
}
proc is_spare {inst} { string match spare_* [$inst getName] }

# Root of a net behind buffers and inverters (and delay cells where asked): {net inversions}
proc root_of {net {passing {buf_|inv_}}} {
    set inversions 0
    for {set depth 0} {$depth < 1000} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[is_spare $inst] || ![regexp "^sg13g2_($passing)" [[$inst getMaster] getName]]} break
        if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} { incr inversions }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} break
    }
    list $net [expr {$inversions % 2}]
}
proc root_text {root} {
    lassign $root net inversions
    set driver [driver_of $net]
    set text [expr {$driver eq "NULL" ? "net [$net getName]" : "[pin_name $driver] ([[[$driver getInst] getMaster] getName])"}]
    expr {$inversions ? "$text, inverted" : $text}
}

# Busiest root of a pin of the level's own scan flops, tie cells aside: {root flops}
proc busiest_root {pin} {
    set counts {}
    foreach inst [$::block getInsts] {
        if {![is_scan_flop $inst] || [is_spare $inst]} continue
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} continue
        set root [root_of $net]
        set driver [driver_of [lindex $root 0]]
        if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
        dict incr counts $root
    }
    if {![dict size $counts]} { stop "no scan flop has its $pin pin on a driven net" }
    lrange [lsort -integer -decreasing -stride 2 -index 1 $counts] 0 1
}

# Islands by name
set islands {}
set strays 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {![regexp {^spare_([a-z]+[0-9]+)_([a-z]+[0-9]?)$} $name -> island role] ||
        ![regexp [dict get $rule islands] $island] || ![dict exists $recipe $role]} {
        miss "stray spare instance $name ([[$inst getMaster] getName])"
        incr strays
        continue
    }
    dict set islands $island $role $inst
}
if {![dict size $islands]} { stop "no spare island in $::env(CHECK_DEF)" }

# Count by island and by cell
set by_master {}
set complete {}
foreach island [lsort -dictionary [dict keys $islands]] {
    set cells [dict get $islands $island]
    set whole 1
    foreach {role master} $recipe {
        if {![dict exists $cells $role]} {
            miss "spare_${island}_$role is missing"
            set whole 0
        } elseif {[[[dict get $cells $role] getMaster] getName] ne $master} {
            miss "spare_${island}_$role is [[[dict get $cells $role] getMaster] getName], the recipe has $master"
            set whole 0
        } else {
            dict incr by_master $master
        }
    }
    if {$whole} { lappend complete $island }
}
set expected [dict get $rule required]
set numbered [lsort -dictionary [lmap island [dict keys $islands] {
    if {![string match [dict get $rule numbered]* $island]} continue
    set island
}]]
if {[llength $numbered]} {
    set last [scan [string range [lindex $numbered end] 1 end] %d]
    for {set number 0} {$number <= $last} {incr number} {
        lappend expected [format %s%02d [dict get $rule numbered] $number]
    }
}
if {[info exists ::env(CHECK_CONFIG)]} {
    set settings [read_flow_settings $::env(CHECK_CONFIG)]
    if {![dict exists $settings GROUP_SPARE_ISLANDS]} { stop "GROUP_SPARE_ISLANDS is not set in $::env(CHECK_CONFIG)" }
    set outline [dict get $settings GROUP_SPARE_ISLANDS]
    if {[dict size $islands] != $outline} { miss "[dict size $islands] islands, the outline holds $outline" }
}
foreach island $expected {
    if {![dict exists $islands $island]} { miss "island $island is missing" }
}
set kinds {}
foreach island [dict keys $islands] {
    dict incr kinds [string index $island 0]
}
puts [format "islands %s: %d (%s), %d complete, %d cells, %d strays" $level [dict size $islands] \
          [join [lmap {kind count} [lsort -stride 2 $kinds] { list $kind $count }] ", "] [llength $complete] \
          [tcl::mathop::+ {*}[dict values $by_master]] $strays]
puts "cells by master: [join [lmap {master count} [lsort -stride 2 $by_master] { list $master $count }] ", "]"

# Area share
set spare_area 0.0
foreach island [dict keys $islands] {
    foreach inst [dict values [dict get $islands $island]] {
        set spare_area [expr {$spare_area + [area_of $inst]}]
    }
}
set cell_area [dict get [cell_areas $block] cells]
if {$cell_area <= $spare_area} { stop "no standard cells besides the spares" }
set share [expr {$spare_area / $cell_area}]
puts [format "area %s: spares %.0f um2 in %.0f um2 of standard cells (fill and decap aside, spares and antenna cells in), %.2f%% (band %.0f%% to %.0f%%); %.2f%% of the cells without spares" \
          $level $spare_area $cell_area [expr {100 * $share}] {*}[lmap limit $share_band { expr {100 * $limit} }] \
          [expr {100 * $spare_area / ($cell_area - $spare_area)}]]
if {$share < [lindex $share_band 0] || $share > [lindex $share_band 1]} {
    miss [format "spare area is %.2f%% of standard-cell area, outside %.0f%% to %.0f%%" [expr {100 * $share}] \
              {*}[lmap limit $share_band { expr {100 * $limit} }]]
}

# Common nets of the flops
set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL"} { stop "scan_en is missing or not connected" }
set scan_enable [$scan_enable getNet]
if {$level eq "link_group"} {
    set clock_port [$block findBTerm clk]
    if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} { stop "clk is missing or not connected" }
    set clock_root [list [$clock_port getNet] 0]
    lassign [busiest_root CLK] busiest flops
    puts "busiest clock: [root_text $busiest], $flops flops"
} else {
    lassign [busiest_root CLK] clock_root flops
    puts "busiest clock: [root_text $clock_root], $flops flops"
}
set clock_driver [driver_of [lindex $clock_root 0]]
if {$clock_driver ne "NULL" && [[[$clock_driver getInst] getMaster] getName] in $clock_gates} {
    stop "the functional clock [root_text $clock_root] comes from a clock gate"
}
lassign [busiest_root RESET_B] reset_root flops
puts "functional reset: [root_text $reset_root], $flops flops"

# What SCD of a spare flop comes from: empty if a scan flop or scan_in, else the offending driver
proc scan_source {net} {
    set root [lindex [root_of $net {buf_|inv_|dlygate}] 0]
    set driver [driver_of $root]
    if {$driver eq "NULL"} {
        set ports [lmap bterm [$root getBTerms] { if {[$bterm getIoType] ne "INPUT"} continue; $bterm getName }]
        if {[llength $ports] == 1 && [string match {scan_in\[*\]} [lindex $ports 0]]} { return "" }
        return "net [$root getName] with no scan input"
    }
    if {[is_scan_flop_pin $driver Q]} { return "" }
    return [pin_name $driver]
}

# Every load that Q of a spare flop reaches past chain buffers: {good bad}
proc scan_sinks {net} {
    set good 0
    set bad {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[string match {scan_out\[*\]} [$bterm getName]]} { incr good } else { lappend bad "port [$bterm getName]" }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[is_scan_flop_pin $iterm SCD] || ([[$inst getMaster] isBlock] && [string match {scan_in\[*\]} $pin])} {
                incr good
            } elseif {![is_spare $inst] && [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
                foreach output [signal_pins $inst OUTPUT] {
                    if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] }
                }
            } elseif {![is_spare $inst] && [[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
                # An antenna diode that the router added on a chain net is no load of the chain's logic
                continue
            } else {
                lappend bad [pin_name $iterm]
            }
        }
    }
    list $good $bad
}

# Connections of each island
set flops_checked 0
set free {}
set partly {}
foreach island [lsort -dictionary [dict keys $islands]] {
    set cells [dict get $islands $island]
    set before [llength $misses]

    # Tie nets: driven by the island's tie cell, loaded by exactly the recipe's pins
    foreach {value pins} $tie_pins {
        lassign [dict get $tie_cells $value] tie output
        if {![dict exists $cells $tie]} continue
        set net [[[dict get $cells $tie] findITerm $output] getNet]
        if {$net eq "NULL"} {
            miss "spare_${island}_$tie drives no net"
            continue
        }
        if {[$net getName] ne "spare_${island}_$value"} { miss "spare_${island}_$tie drives [$net getName], not spare_${island}_$value" }
        set wanted [lsort [lmap {role pin} $pins {
            if {![dict exists $cells $role] || [is_used spare_${island}_$role]} continue
            list spare_${island}_$role $pin
        }]]
        set found [lsort [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
        foreach load $found {
            if {$load ni $wanted && ![is_used [lindex $load 0]]} { miss "[$net getName] also drives [join $load /]" }
        }
        foreach load $wanted {
            if {$load ni $found} { miss "[join $load /] is not on [$net getName]" }
        }
        if {[$net getBTermCount]} { miss "[$net getName] reaches a port" }
        if {[driver_of $net] ne [[dict get $cells $tie] findITerm $output]} { miss "[$net getName] has another driver" }
    }

    # Gates and the diode: inputs on the island's ties, outputs open
    dict for {role inst} $cells {
        if {[string match flop* $role] || [string match tie* $role]} continue
        if {[is_used [$inst getName]]} {
            foreach iterm [signal_pins $inst INPUT] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getName] in [list spare_${island}_lo spare_${island}_hi]} {
                    miss "[pin_name $iterm] of used [$inst getName] is [expr {$net eq "NULL" ? "open" : "still tied"}]"
                }
            }
            foreach iterm [signal_pins $inst OUTPUT] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getITermCount] + [$net getBTermCount] < 2} { miss "[pin_name $iterm] of used [$inst getName] drives nothing" }
            }
            continue
        }
        foreach iterm [signal_pins $inst INPUT] {
            set net [$iterm getNet]
            set pin [[$iterm getMTerm] getName]
            set value [expr {$pin in [lmap {r p} [dict get $tie_pins lo] { if {$r ne $role} continue; set p }] ? "lo" :
                             $pin in [lmap {r p} [dict get $tie_pins hi] { if {$r ne $role} continue; set p }] ? "hi" : ""}]
            if {$role eq "diode"} {
                if {$net ne "NULL"} { miss "[pin_name $iterm] is on [$net getName], the spare diode connects to nothing" }
            } elseif {$net eq "NULL"} {
                miss "[pin_name $iterm] is not connected"
            } elseif {$value eq "" || [$net getName] ne "spare_${island}_$value"} {
                miss "[pin_name $iterm] is on [$net getName], not on a tie net of its island by the recipe"
            }
        }
        foreach iterm [signal_pins $inst OUTPUT] {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            if {[$net getITermCount] > 1 || [$net getBTermCount] > 0} {
                set loads [lmap load [$net getITerms] { if {$load eq $iterm} continue; pin_name $load }]
                miss "[pin_name $iterm] drives [concat $loads [lmap bterm [$net getBTerms] { $bterm getName }]]"
            }
        }
    }

    # Flops: scan chain, scan enable, clock and reset
    foreach role {flop0 flop1} {
        if {![dict exists $cells $role]} continue
        set flop [dict get $cells $role]
        set name [$flop getName]
        incr flops_checked
        set pins {}
        foreach pin {D SCD SCE CLK RESET_B Q Q_N} {
            dict set pins $pin [[$flop findITerm $pin] getNet]
        }
        if {[dict get $pins Q_N] ne "NULL" && [[dict get $pins Q_N] getITermCount] + [[dict get $pins Q_N] getBTermCount] > 1} {
            miss "$name/Q_N drives [[dict get $pins Q_N] getName]"
        }
        foreach pin {SCD SCE CLK RESET_B Q} {
            if {[dict get $pins $pin] eq "NULL"} { miss "$name/$pin is not connected" }
        }
        if {[dict get $pins SCD] ne "NULL"} {
            set source [scan_source [dict get $pins SCD]]
            if {$source ne ""} { miss "$name/SCD comes from $source, not from a scan flop or scan_in" }
        }
        if {[is_used $name]} {
            if {[dict get $pins D] eq "NULL" || [[dict get $pins D] getName] in [list spare_${island}_lo spare_${island}_hi]} {
                miss "$name/D of a used flop is [expr {[dict get $pins D] eq "NULL" ? "open" : "still tied"}]"
            }
        }
        if {[dict get $pins Q] ne "NULL"} {
            lassign [scan_sinks [dict get $pins Q]] good bad
            if {[llength $bad] && ![is_used $name]} { miss "$name/Q drives [join [lsort -unique $bad] ", "] off the scan chain" }
            if {!$good} { miss "$name/Q reaches no scan data pin and no scan_out" }
        }
        # The scan_en tree may hold the delay cells of hold repair, as the chains' data nets do
        if {[dict get $pins SCE] ne "NULL" && [root_of [dict get $pins SCE] {buf_|inv_|dlygate}] ne [list $scan_enable 0]} {
            miss "$name/SCE is on [root_text [root_of [dict get $pins SCE] {buf_|inv_|dlygate}]], not on scan_en"
        }
        if {[dict get $pins CLK] ne "NULL" && [root_of [dict get $pins CLK]] ne $clock_root} {
            miss "$name/CLK is on [root_text [root_of [dict get $pins CLK]]], not on the ungated clock [root_text $clock_root]"
        }
        if {[dict get $pins RESET_B] ne "NULL" && [root_of [dict get $pins RESET_B]] ne $reset_root} {
            miss "$name/RESET_B is on [root_text [root_of [dict get $pins RESET_B]]], not on the functional reset [root_text $reset_root]"
        }
    }
    set touched [llength [lmap inst [dict values $cells] { if {![is_used [$inst getName]]} continue; set inst }]]
    if {$touched} { lappend partly $island }
    if {[llength $misses] == $before && $island in $complete && !$touched} { lappend free $island }
}
foreach name [dict keys $used] {
    if {[$block findInst $name] eq "NULL"} { miss "the map binds $name, which is not in the layout" }
}
puts "connections $level: [llength $free] of [dict size $islands] islands free and as the recipe ties them, $flops_checked spare flops traced"
if {[dict size $used]} {
    puts "change $level: [dict size $used] spares used as the map binds them, in [llength $partly] islands"
}

# Buffers between pins: a port or a group pin at both ends and nothing but buffers, inverters and delay
# cells between, as hold repair leaves them on the top's feedthroughs to the groups. A port's own buffering,
# from an input port to its first logic cell or from the last logic cell to an output port, counts too.
proc between_pins {inst} {
    if {![info exists ::between([$inst getName])]} { set ::between([$inst getName]) [feedthrough $inst] }
    return $::between([$inst getName])
}
proc feedthrough {inst} {
    if {[is_spare $inst] || ![regexp {^sg13g2_(buf_|inv_|dlygate)} [[$inst getMaster] getName]]} { return 0 }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return 0 }
    set source [lindex [root_of [$input getNet] {buf_|inv_|dlygate}] 0]
    set driver [driver_of $source]

    # A port's own buffering: everything between an input port and its first logic cell
    if {$driver eq "NULL" && [$source getBTermCount]} { return 1 }
    set from_pin [expr {$driver ne "NULL" && [[[$driver getInst] getMaster] isBlock]}]
    set pending [lmap iterm [signal_pins $inst OUTPUT] { $iterm getNet }]
    set ends 0
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL"} continue
        incr ends [$net getBTermCount]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            set master [$load getMaster]
            if {[$master isBlock]} {
                # From logic, only the buffering up to an output port is the port's own
                if {!$from_pin} { return 0 }
                incr ends
            } elseif {[$master getType] eq "CORE_ANTENNACELL"} {
                continue
            } elseif {![is_spare $load] && [regexp {^sg13g2_(buf_|inv_|dlygate)} [$master getName]]} {
                lappend pending {*}[lmap output [signal_pins $load OUTPUT] { $output getNet }]
            } else {
                return 0
            }
        }
    }
    expr {$ends > 0}
}

# Reach: the level's own cells to the nearest free island. Fill, port buffers, buffers between pins and
# the antenna diodes at pins (on a net that reaches a port, a group pin or a buffer between pins) are left
# out; other diodes count as logic.
set centres {}
foreach island $free {
    set boxes [lmap inst [dict values [dict get $islands $island]] { $inst getBBox }]
    set box [odb::Rect]
    $box init [tcl::mathfunc::min {*}[lmap b $boxes { $b xMin }]] [tcl::mathfunc::min {*}[lmap b $boxes { $b yMin }]] \
        [tcl::mathfunc::max {*}[lmap b $boxes { $b xMax }]] [tcl::mathfunc::max {*}[lmap b $boxes { $b yMax }]]
    dict set centres $island [centre_of $box]
}
set counted 0
set passing 0
set diodes {pin 0 logic 0}
set worst {-1 {} {}}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock] || [is_spare $inst] || [regexp {^(input|output)[0-9]+$|^scan_(in|out)_buffer_} $name]} continue
    if {[$master getType] eq "CORE_ANTENNACELL"} {
        set net [lindex [lmap iterm [signal_pins $inst INPUT] { $iterm getNet }] 0]
        set at_pin [expr {$net ne "" && $net ne "NULL" && ([$net getBTermCount] ||
                          [llength [lmap iterm [$net getITerms] {
                              if {![[[$iterm getInst] getMaster] isBlock] && ![between_pins [$iterm getInst]]} continue
                              set iterm
                          }]])}]
        dict incr diodes [expr {$at_pin ? "pin" : "logic"}]
        if {$at_pin} continue
    } elseif {[$master getType] ne "CORE"} {
        continue
    } elseif {[between_pins $inst]} {
        incr passing
        continue
    }
    lassign [centre_of [$inst getBBox]] x y
    set nearest {Inf {}}
    dict for {island centre} $centres {
        set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
        if {$distance < [lindex $nearest 0]} { set nearest [list $distance $island] }
    }
    incr counted
    if {[lindex $nearest 0] > [lindex $worst 0]} { set worst [list {*}$nearest $name] }
}
set reach [dict get $rule reach]
if {!$counted} { stop "no cell of the level's own logic found" }
if {![dict size $centres]} {
    miss "no free island to reach"
} else {
    puts [format "reach %s: %d cells (left out %d buffers between pins and %d antenna diodes at pins, %d other diodes counted), farthest %s %.1f um from island %s (limit %d um)" \
              $level $counted $passing [dict get $diodes pin] [dict get $diodes logic] [lindex $worst 2] [lindex $worst 0] [lindex $worst 1] $reach]
    if {[dict size $used]} {
        puts "reach $level: not judged after a change, whose used spares leave islands partly taken; the limit applies to the islands as placed"
    } elseif {[lindex $worst 0] > $reach} {
        miss [format "%s is %.1f um from the nearest free island, over %d um" [lindex $worst 2] [lindex $worst 0] $reach]
    }
}

# Partition: each link clock gate against its own island kN
if {$level eq "link_group"} {
    set gaps {}
    foreach link {0 1 2 3} {
        set gate NULL
        foreach inst [$block getInsts] {
            if {[regexp "^g_link\\\\?\\\[$link\\\\?\\\]\\.u_link\\.u_clock_gate" [$inst getName]] &&
                [lsearch -exact $clock_gates [[$inst getMaster] getName]] >= 0} { set gate $inst }
        }
        if {$gate eq "NULL" || ![dict exists $islands k$link]} {
            miss "no clock gate of link $link or no island k$link"
            continue
        }
        set gate_box [$gate getBBox]
        set gap Inf
        foreach inst [dict values [dict get $islands k$link]] {
            set box [$inst getBBox]
            set dx [expr {max(0, max([$box xMin] - [$gate_box xMax], [$gate_box xMin] - [$box xMax]))}]
            set dy [expr {max(0, max([$box yMin] - [$gate_box yMax], [$gate_box yMin] - [$box yMax]))}]
            set gap [expr {min($gap, double($dx + $dy) / [$block getDbUnitsPerMicron])}]
        }
        lappend gaps [format "k%d %.1f um" $link $gap]
        if {$gap > $link_gate_gap} {
            miss [format "link %d's clock gate is %.1f um from island k%d, over %.1f um" $link $gap $link $link_gate_gap]
        }
    }
    puts "gates $level: link clock gates to their islands [join $gaps {, }] (limit $link_gate_gap um)"
}

puts [format "spares %s: %d islands, %.2f%% of cell area, farthest cell %.0f um (limit %d um)" $level [dict size $islands] \
          [expr {100 * $share}] [expr {[dict size $centres] ? [lindex $worst 0] : -1}] $reach]
if {[llength $misses]} {
    puts "SPARES CHECK FAILED: [llength $misses] misses"
    exit 1
}
puts "SPARES CHECK PASSED"
