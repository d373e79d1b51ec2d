# Placed link group against its floorplan and scan targets

set sram_name RM_IHPSG13_2P_512x32_c2_bm_bist
# The outline gives 53% to the final cells (synthesized cells with scan flops counted, grown by the tree and
# repair); the placed design lies between the synthesized area (about 48.5%) and the final one.
set utilization_target 0.53
set utilization_range {0.48 0.55}
set sram_spacing 10.0
set sram_halo {5.0 10.0}
set scan_chains 8
set chain_spread 0.10
set top_signal_layer Metal5
set supply_layers {Metal1 Metal5 TopMetal1}
set max_fanout 8

set misses {}
proc miss {text} { lappend ::misses $text; puts "MISS: $text" }
source [file join [file dirname [info script]] measures.tcl]

# Layout settings, as the flow reads them
set settings [read_flow_settings $::env(GROUP_CONFIG)]
foreach {name expected} [list MAX_ROUTING_LAYER $top_signal_layer GROUP_UTILIZATION $utilization_target \
                             SCAN_CHAINS $scan_chains SRAM_SPACING $sram_spacing SRAM_HALO $sram_halo] {
    if {![dict exists $settings $name]} {
        miss "setting $name is missing"
    } elseif {[dict get $settings $name] ne $expected && !([string is double -strict $expected] && [dict get $settings $name] == $expected)} {
        miss "setting $name is [dict get $settings $name], the target is $expected"
    }
}

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_lef $::env(SRAM_VIEWS)/lef/$sram_name.lef
read_def $::env(GROUP_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
set die [$block getDieArea]

set core [core_box $block [dict get $settings GROUP_DIE_MARGIN]]

# Macros: four SRAMs, R0, one row at the north edge, in name order west to east, SRAM_SPACING apart but for
# the compactor's column after SRAM_COLUMN_AFTER of them, with the row's last SRAM at the core's east edge
set srams [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_name} continue
    list [$inst getName] $inst
}]]
if {[llength $srams] != 4} { miss "[llength $srams] SRAMs placed, the target is 4" }
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set previous ""
set column_after [expr {[dict exists $settings SRAM_COLUMN_AFTER] ? [dict get $settings SRAM_COLUMN_AFTER] : 4}]
set placed 0
foreach entry $srams {
    set inst [lindex $entry 1]
    set box [$inst getBBox]
    if {[$inst getOrient] ne "R0"} { miss "[$inst getName] is [$inst getOrient], not R0" }
    if {[$core yMax] - [$box yMax] >= $row_height || [$box yMax] > [$core yMax]} {
        miss "[$inst getName] is not along the north edge of the core"
    }
    if {$previous ne ""} {
        set gap [um [expr {[$box xMin] - [$previous xMax]}]]
        if {$placed == $column_after} {
            puts "compactor column [format %.2f [expr {$gap - $sram_spacing}]] um wide after $previous_name"
            if {$gap < $sram_spacing} { miss "[$inst getName] is [format %.2f $gap] um from its west neighbour" }
        } elseif {$gap < $sram_spacing || $gap > $sram_spacing + 0.5} {
            miss "[$inst getName] is [format %.2f $gap] um from its west neighbour"
        }
        if {[$box yMin] != [$previous yMin]} { miss "[$inst getName] is not in the row of its neighbour" }
    }
    set previous $box
    set previous_name [$inst getName]
    incr placed
}
if {[llength $srams] == 4} {
    set east_gap [um [expr {[$core xMax] - [$previous xMax]}]]
    if {$column_after < 4 && $east_gap > [lindex $sram_halo 0] + 4 * [um [[[lindex [$block getRows] 0] getSite] getWidth]] + 0.01} {
        miss "the last SRAM ends [format %.2f $east_gap] um short of the core's east edge"
    }
}

# Keep-outs: no standard cell inside an SRAM's halo
lassign $sram_halo halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach entry $srams {
        set sram [[lindex $entry 1] getBBox]
        if {[$box xMax] > [$sram xMin] - $halo_x && [$box xMin] < [$sram xMax] + $halo_x &&
            [$box yMax] > [$sram yMin] - $halo_y && [$box yMin] < [$sram yMax] + $halo_y} {
            incr intruders
        }
    }
}
if {$intruders} { miss "$intruders standard cells inside an SRAM halo" }

# Utilization: standard cells over the core less the macros
set areas [cell_areas $block]
set cell_area [dict get $areas cells]
set macro_area [dict get $areas macros]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {$cell_area / ($core_area - $macro_area)}]
puts "utilization [format %.4f $utilization] (cells [format %.0f $cell_area] um2, core [format "%.1f x %.1f" [um [$core dx]] [um [$core dy]]] um)"
if {$utilization < [lindex $utilization_range 0] || $utilization > [lindex $utilization_range 1]} {
    miss "utilization [format %.3f $utilization] is outside [join $utilization_range " to "]"
}

# Pin sides: link words west, everything else east, all within the logic band under the SRAM row
set band_high [[[lindex $srams 0 1] getBBox] yMin]
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    set side [expr {[string match link_* [$bterm getName]] ? "west" : "east"}]
    set edge [expr {$side eq "west" ? [$box xMin] == [$die xMin] : [$box xMax] == [$die xMax]}]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    if {!$edge || $centre > $band_high || $centre < [$core yMin]} {
        miss "pin [$bterm getName] is not on the $side edge within the logic band"
    }
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            if {[[$shape getTechLayer] getRoutingLevel] > [[$tech findLayer $top_signal_layer] getRoutingLevel]} {
                miss "pin [$bterm getName] is above $top_signal_layer"
            }
        }
    }
}

# Pins of release 1.2: every signal pin in the place, layer and shape of the table (CHECK_PINS)
if {[info exists ::env(CHECK_PINS)]} {
    set table [open $::env(CHECK_PINS)]
    set listed 0
    foreach line [split [read $table] \n] {
        if {$line eq "" || [string index $line 0] eq "#" || [string match "order\t*" $line]} continue
        lassign [split $line \t] order name direction use shapes
        if {$use in {POWER GROUND}} continue
        incr listed
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} { miss "pin $name of the table is no port"; continue }
        set found {}
        foreach pin [$bterm getBPins] {
            foreach shape [$pin getBoxes] {
                lappend found [format "%s %.3f %.3f %.3f %.3f" [[$shape getTechLayer] getName] \
                    [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]]
            }
        }
        if {[join $found "; "] ne $shapes} { miss "pin $name is at $found, not at $shapes as in release 1.2" }
    }
    close $table
    puts "pins against release 1.2: $listed signal pins compared"
} else {
    miss "CHECK_PINS is not set"
}

# Supply: straps only on the grid's layers, and pins on TopMetal1
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set pin_layers {}
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] { foreach shape [$pin getBoxes] { lappend pin_layers [[$shape getTechLayer] getName] } }
    }
    if {[lsort -unique $pin_layers] ne "TopMetal1"} { miss "supply pins of $name are on [lsort -unique $pin_layers]" }
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} continue
            # Two-cut via stacks leave small metal patches on the layers between Metal1 and TopMetal1
            if {max([$shape getDX], [$shape getDY]) < 2 * $dbu} continue
            if {[[$shape getTechLayer] getName] ni $supply_layers} { miss "$name has a strap on [[$shape getTechLayer] getName]"; break }
        }
    }
}

# Scan chains: from each scan_in through SCD and Q to scan_out, every scan flop in one chain
set lengths {}
set chained 0
set spares_chained 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lassign [trace_chain [[$block findBTerm "scan_in\[$chain\]"] getNet] [list port "scan_out\[$chain\]"]] reached flops
    if {!$reached} { miss "scan chain $chain does not reach scan_out\[$chain\]" }
    lappend lengths [llength $flops]
    incr chained [llength $flops]
    incr spares_chained [llength [lmap flop $flops { if {![string match spare_* [$flop getName]]} continue; set flop }]]
}
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    incr scan_flops
    if {[string match spare_* [$inst getName]]} { incr spare_flops }
}
puts "scan chains: $lengths ($scan_flops scan flops, $spare_flops of them spare flops, $spares_chained spares chained)"
if {$spares_chained != $spare_flops} { miss "$spares_chained spare flops in the chains, $spare_flops in the design" }
if {$chained != $scan_flops} { miss "$chained flops in the chains, $scan_flops scan flops in the design" }
set spread [chain_spread_miss $lengths $chain_spread]
if {$spread ne ""} { miss $spread }

# scan_en reaches the scan flops through a buffer tree within the fanout limit
set enable_net [[$block findBTerm scan_en] getNet]
set pending [list $enable_net]
set reached 0
set spares_reached 0
set widest 0
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads [loads_of $net]
    set widest [expr {max($widest, [llength $loads])}]
    foreach iterm $loads {
        set master [[[$iterm getInst] getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SCE" && [is_scan_flop [$iterm getInst]]} {
            incr reached
            if {[string match spare_* [[$iterm getInst] getName]]} { incr spares_reached }
        } elseif {[regexp {^sg13g2_(buf|inv)} $master]} {
            lappend pending [driven_net [$iterm getInst]]
        }
    }
}
puts "scan_en: $reached scan flops ($spares_reached spare flops), widest fanout $widest"
if {$reached != $scan_flops} { miss "scan_en reaches $reached of $scan_flops scan flops" }
if {$widest > $max_fanout} { miss "scan_en tree has a fanout of $widest, over $max_fanout" }

if {[llength $misses]} {
    puts "FLOORPLAN CHECK FAILED: [llength $misses] misses"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
