# Feed points of each link group in the top: where the top's grid joins the group's supply pins

foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
read_def $::env(HANDOFF_DEF)
set out_dir $::env(HANDOFF_OUT)
file mkdir $out_dir

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set groups [lsearch -all -inline -exact -index 1 [lmap inst [$block getInsts] { list $inst [[$inst getMaster] getName] }] link_group]
if {[llength $groups] == 0} { error "no link_group instance in $::env(HANDOFF_DEF)" }

# The TopMetal2 straps reach the group's TopMetal1 pins through TopVia2 arrays, and the TopMetal1 joints
# across the channels end on the pins at the group's north and south edges.
foreach group $groups {
    set inst [lindex $group 0]
    set name [$inst getName]
    if {[$inst getOrient] ne "R0"} { error "$name is not placed in R0" }
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
    set stream [open [file join $out_dir $name.feeds] w]
    foreach net_name {VDD VSS} {
        set vias 0
        set joints 0
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach wire [$swire getWires] {
                set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
                if {$x < $left || $x > $right} continue
                if {[$wire isVia]} {
                    set via [$wire getBlockVia]
                    if {$via eq "NULL"} { set via [$wire getTechVia] }
                    if {[[$via getBottomLayer] getName] ne "TopMetal1"} continue
                    set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
                    if {$y < $bottom || $y > $top} continue
                    set width [expr {min([$wire getDX], [$wire getDY])}]
                    incr vias
                } elseif {[[$wire getTechLayer] getName] eq "TopMetal1"} {
                    if {[$wire yMin] <= $bottom && [$wire yMax] >= $bottom && [$wire yMax] < $top} {
                        set y $bottom
                    } elseif {[$wire yMin] <= $top && [$wire yMax] >= $top && [$wire yMin] > $bottom} {
                        set y $top
                    } else {
                        continue
                    }
                    set width [$wire getDX]
                    incr joints
                } else {
                    continue
                }
                puts $stream [format "%s %.3f %.3f %.3f" $net_name [expr {($x - $left) / $dbu}] \
                    [expr {($y - $bottom) / $dbu}] [expr {$width / $dbu}]]
            }
        }
        puts "$name $net_name: $vias TopVia2 arrays, $joints TopMetal1 joints"
        if {$vias == 0} { error "$name: the top's grid reaches no $net_name pin" }
    }
    close $stream
}
