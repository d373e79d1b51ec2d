# Writer fences: each link's bucket writer registers under its own SRAM's port-A address pins

# The placer otherwise puts the four link pipelines in any order along the band, and every link whose writer
# lands under another link's SRAM sends its port-A buses and its words across the middle of the band, which
# then overflows in global routing. Only the writer's registers are fenced. A fence is a hard region for
# this placer, so it is kept small and clear of the read-stage flops at the SRAM pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(WRITER_FENCE) fence_height fence_gap fence_density
lassign $::env(SRAM_HALO) halo_x halo_y

proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

for {set link 0} {$link < 4} {incr link} {
    set sram NULL
    set registers {}
    set area 0.0
    foreach inst [$block getInsts] {
        set name [plain_name $inst]
        if {[[$inst getMaster] isBlock] && [string match "g_link\\\[$link\\\].u_sram.*" $name]} {
            set sram $inst
        } elseif {[string match "g_link\\\[$link\\\].u_link.u_writer.*" $name]} {
            lappend registers $inst
            set master [$inst getMaster]
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
    }
    if {$sram eq "NULL" || [llength $registers] == 0} {
        utl::error FLW 911 "link $link: no SRAM or no writer registers to fence"
    }

    # Centre on the port-A address pins, just below the read-stage flops under the SRAM's halo
    set x_min 1e12
    set x_max -1e12
    foreach iterm [$sram getITerms] {
        if {![string match "A_ADDR*" [[$iterm getMTerm] getName]]} continue
        set box [$iterm getBBox]
        set x_min [expr {min($x_min, [$box xMin])}]
        set x_max [expr {max($x_max, [$box xMax])}]
    }
    if {$x_min > $x_max} {
        utl::error FLW 912 "link $link: the SRAM has no A_ADDR pins"
    }
    set centre [expr {($x_min + $x_max) / 2}]
    set width [expr {round($area / $fence_density / $fence_height * $dbu)}]
    set top [expr {[[$sram getBBox] yMin] - round(($halo_y + $fence_gap) * $dbu)}]
    set bottom [expr {$top - round($fence_height * $dbu)}]
    set left [expr {$centre - $width / 2}]

    set region [odb::dbRegion_create $block writer_fence_$link]
    odb::dbBox_create $region $left $bottom [expr {$left + $width}] $top
    set group [odb::dbGroup_create $region writer_group_$link]
    foreach inst $registers {
        $group addInst $inst
    }
    puts [format "Writer fence of link %d: %d registers, %.0f um2, x %.1f to %.1f um, y %.1f to %.1f um" $link \
        [llength $registers] $area [expr {double($left) / $dbu}] [expr {double($left + $width) / $dbu}] \
        [expr {double($bottom) / $dbu}] [expr {double($top) / $dbu}]]
}
