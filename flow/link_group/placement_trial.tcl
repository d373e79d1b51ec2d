# Placement trial of the partition: the paths across the band, where the units sit, and density at the SRAM seams

set platform $::env(PLATFORM_DIR)
set sram_name RM_IHPSG13_2P_512x32_c2_bm_bist
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(SRAM_VIEWS)/lib/${sram_name}_slow_1p08V_125C.lib
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set out [open $::env(REPORTS_DIR)/placement_trial.txt w]

proc um {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc centre {inst} {
    set box [$inst getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Worst setup path between two groups of registers, with its length start to end
proc worst_path {from_pattern to_pattern} {
    set from [get_cells -quiet $from_pattern]
    set to [get_cells -quiet $to_pattern]
    if {[llength $from] == 0 || [llength $to] == 0} {
        return "no registers match"
    }
    set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} {
        return "no path"
    }
    set path [lindex $paths 0]
    set block [ord::get_db_block]
    set start [[$path startpoint] instance]
    set end [[$path endpoint] instance]
    set start_inst [$block findInst [get_full_name $start]]
    set end_inst [$block findInst [get_full_name $end]]
    lassign [centre $start_inst] x0 y0
    lassign [centre $end_inst] x1 y1
    format "slack %6.3f ns  %5.0f um  %s -> %s" [expr {[$path slack] * 1e9}] [expr {abs($x1 - $x0) + abs($y1 - $y0)}] \
        [get_full_name $start] [get_full_name $end]
}

# Paths across the band
puts $out "Worst setup paths at the slow corner, placement parasitics"
set groups {
    "count look-up, writer to compactor"      "g_link[*].u_link.u_writer.*"   "u_compactor.*"
    "compactor to writer"                     "u_compactor.*"                 "g_link[*].u_link.u_writer.*"
    "gather, link to compactor"               "g_link[*].u_link.*"            "u_compactor.*"
    "read stage to packer"                    "g_link[*].u_sram.*"            "u_compactor.u_packer.*"
    "progress minimum"                        "g_link[*].u_link.*"            "u_progress.*"
}
foreach {name from to} $groups {
    puts $out [format "  %-36s %s" $name [worst_path $from $to]]
}
for {set link 0} {$link < 4} {incr link} {
    puts $out [format "  %-36s %s" "link $link to compactor" [worst_path "g_link\[$link\].u_link.*" "u_compactor.*"]]
}

# Where the units sit: the middle 80% of each unit's cells, west to east
puts $out "\nUnits, x of the 10th, 50th and 90th percentile of their cells (um)"
set units {g_link[0].u_link.u_writer g_link[1].u_link.u_writer g_link[2].u_link.u_writer g_link[3].u_link.u_writer
           g_link[0].u_link.u_hold g_link[1].u_link.u_hold g_link[2].u_link.u_hold g_link[3].u_link.u_hold
           u_compactor.u_reader u_compactor.u_packer u_compactor u_progress}
foreach unit $units {
    set xs {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[string first "$unit." $name] != 0} continue
        if {$unit eq "u_compactor" && [regexp {^u_compactor\.u_(reader|packer)\.} $name]} continue
        lappend xs [lindex [centre $inst] 0]
    }
    if {[llength $xs] == 0} {
        puts $out [format "  %-28s no cells" $unit]
        continue
    }
    set xs [lsort -real $xs]
    set count [llength $xs]
    puts $out [format "  %-28s %5d registers  %7.0f %7.0f %7.0f" $unit $count \
        [lindex $xs [expr {$count / 10}]] [lindex $xs [expr {$count / 2}]] [lindex $xs [expr {$count * 9 / 10}]]]
}

# Cell density in the band, in columns 50 um wide, and at each seam between SRAMs
set band_top [$core yMax]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set band_top [expr {min($band_top, [[$inst getBBox] yMin])}]
        lappend srams [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
}
set srams [lsort -integer -index 0 $srams]
set column [expr {50 * $dbu}]
set columns [expr {int(ceil(double([$core xMax] - [$core xMin]) / $column))}]
for {set index 0} {$index < $columns} {incr index} {
    set area($index) 0.0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [string match "*tap*" [$master getName]]} continue
    set box [$inst getBBox]
    if {[$box yMin] >= $band_top} continue
    set index [expr {([$box xMin] - [$core xMin]) / $column}]
    set area($index) [expr {$area($index) + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set band_height [um [expr {$band_top - [$core yMin]}]]
puts $out "\nDensity under the SRAM row ([format %.1f $band_height] um of band), columns of 50 um"
set seams {}
for {set index 0} {$index < [llength $srams] - 1} {incr index} {
    lappend seams [expr {([lindex $srams $index 1] + [lindex $srams [expr {$index + 1}] 0]) / 2}]
}
for {set index 0} {$index < $columns} {incr index} {
    set x0 [expr {[$core xMin] + $index * $column}]
    set mark ""
    foreach seam $seams {
        if {$seam >= $x0 && $seam < $x0 + $column} { set mark "  seam at [format %.0f [um $seam]] um" }
    }
    puts $out [format "  x %6.0f  %5.1f%%%s" [um $x0] [expr {100 * $area($index) / (50.0 * $band_height)}] $mark]
}
close $out
puts "placement trial report: $::env(REPORTS_DIR)/placement_trial.txt"
