# Rows of tsb_top: cut at every macro, and none in the channels between groups

# Rows also stop 4 um short of a macro's sides. With no side halo a cell 2 um east of a lane SRAM
# left less P-well between its NWell and the SRAM's than the 1.8 um of NW.b1.
cut_rows -halo_width_x 4.0 -halo_width_y 4.0

# Channel rows are cut back to start east of the stack, so the channels stay
# plain routing channels and hold no rail that no strap reaches
set block [ord::get_db_block]
set groups {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "link_group"} {
        lappend groups [list [[$inst getBBox] yMin] [$inst getBBox]]
    }
}
set groups [lmap pair [lsort -integer -index 0 $groups] { lindex $pair 1 }]
set cut 0
foreach lower [lrange $groups 0 end-1] upper [lrange $groups 1 end] {
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < [$lower yMax] || [$box yMax] > [$upper yMin] || [$box xMin] >= [$lower xMax]} continue
        set site [$row getSite]
        set step [$row getSpacing]
        set name [$row getName]
        set orient [$row getOrient]
        set start [expr {[$lower xMax] + $step - ([$lower xMax] - [$box xMin]) % $step}]
        set sites [expr {([$box xMax] - $start) / $step}]
        odb::dbRow_destroy $row
        if {$sites > 0} {
            odb::dbRow_create $block $name $site $start [$box yMin] $orient HORIZONTAL $sites $step
        }
        incr cut
    }
}
puts "cut $cut rows back to the east of the group stack"

# Rows beside the stack start 12 um east of it. The nets between the groups' east pins and the logic at
# mid-height run north and south along that edge, and with cells up to the 4 um halo the gcells there were
# the fullest of global routing; a strip without cell pins leaves them Metal2 and Metal4.
set keep_out [expr {round(12.0 * [$block getDbUnitsPerMicron])}]
set stack_west [[lindex $groups 0] xMin]
set stack_east [[lindex $groups 0] xMax]
set stack_low [[lindex $groups 0] yMin]
set stack_high [[lindex $groups end] yMax]
set moved 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $stack_low || [$box yMin] >= $stack_high} continue
    if {[$box xMin] < $stack_west || [$box xMin] >= $stack_east + $keep_out} continue
    set site [$row getSite]
    set step [$row getSpacing]
    set name [$row getName]
    set orient [$row getOrient]
    set start [expr {[$box xMin] + (($stack_east + $keep_out - [$box xMin] + $step - 1) / $step) * $step}]
    set sites [expr {([$box xMax] - $start) / $step}]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site $start [$box yMin] $orient HORIZONTAL $sites $step
    }
    incr moved
}
puts "moved $moved rows to start 12 um east of the group stack"

# Reset multiplexers
# Each group's rst_n comes from the reset synchronizer's last stage through a scan bypass multiplexer of its own,
# which stands on the row nearest the group's rst_n pin, at the first sites east of the stack, so that the
# reset's term in the group's link gate enables starts beside the pin. Left to placement, group 0's reset source
# went 1,334 um away, where the partition's reset budget of 2.0 ns no longer holds.
set dbu [$block getDbUnitsPerMicron]
set sites_apart 2
foreach group_inst [lsort -dictionary [lmap inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "link_group"} continue
        set inst }]] {
    set pin [$group_inst findITerm rst_n]
    set pin_box [[lindex [[$pin getMTerm] getMPins] 0] getBBox]
    lassign [$group_inst getLocation] gx gy
    set pin_y [expr {$gy + ([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set mux [lindex [lmap iterm [[$pin getNet] getITerms] {
        if {![$iterm isOutputSignal]} continue
        $iterm getInst }] 0]
    if {$mux eq "" || ![string match sg13g2_mux2_* [[$mux getMaster] getName]]} {
        error "[$group_inst getName]/rst_n is not driven by a bypass multiplexer"
    }
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] < $stack_east || [$box xMin] > $stack_east + $keep_out + 2 * [$row getSpacing]} continue
        set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $row
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no row east of the stack beside [$group_inst getName]/rst_n"
    }
    $mux setOrient [$best getOrient]
    $mux setLocation [expr {[[$best getBBox] xMin] + $sites_apart * [$best getSpacing]}] [[$best getBBox] yMin]
    $mux setPlacementStatus FIRM
    puts [format "reset multiplexer of %s: %s at y %.2f um, %.2f um from the pin" [$group_inst getName] [$mux getName] \
        [expr {[[$best getBBox] yMin] / double($dbu)}] [expr {$best_distance / double($dbu)}]]
}
