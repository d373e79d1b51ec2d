# Scan chains by location

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
# The flow sources hooks inside a procedure, so what the procedures below share is global
set ::buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set ::scan_cells [lsort -unique [dict values $::env(SCAN_SWAP)]]

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

proc add_buffer {name input output x y} {
    set buffer [odb::dbInst_create [ord::get_db_block] $::buffer_master $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# A synchronizer's first stage: D straight from a port, Q read by one flop's D alone
proc first_sync_stage {inst} {
    set d_net [[$inst findITerm D] getNet]
    set q_net [[$inst findITerm Q] getNet]
    if {$d_net eq "NULL" || $q_net eq "NULL"} { return 0 }
    if {[llength [$d_net getBTerms]] == 0} { return 0 }
    set loads [lmap iterm [$q_net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    if {[llength $loads] != 1} { return 0 }
    set load [lindex $loads 0]
    expr {[[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] getName] in $::scan_cells}
}

# Scan flops and their places
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::scan_cells} continue
    lappend flops [list $inst {*}[$inst getLocation]]
}
set total [llength $flops]
if {$total < $chains} {
    utl::error FLW 903 "only $total scan flops for $chains chains"
}
set flops [lsort -integer -index 2 $flops]

# Scan ports by bit: chain 0 takes the lowest band
proc ports_of {name} {
    lmap bit [lsort -integer [lmap bterm [[ord::get_db_block] getBTerms] {
        if {![regexp "^${name}\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} continue
        set bit
    }]] { [ord::get_db_block] findBTerm "$name\[$bit\]" }
}
set scan_inputs [ports_of scan_in]
set scan_outputs [ports_of scan_out]
if {[llength $scan_inputs] != $chains || [llength $scan_outputs] != $chains} {
    utl::error FLW 904 "expected $chains scan_in and scan_out bits"
}

# The flops, sorted by height, are cut into groups of equal size, one for each band of the logic. A chain runs
# west from the east edge along the upper half of its band and back east along the lower half, so both ends
# lie near the east edge, where the pin placer then puts its scan pins. Lengths differ by one flop at most.
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set band [lrange $flops $first $last]
    set half [expr {[llength $band] / 2}]
    set westward [lsort -integer -decreasing -index 1 [lrange $band $half end]]
    set eastward [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set order [lmap entry [concat $westward $eastward] { lindex $entry 0 }]

    # Never end on a synchronizer's first stage
    if {[first_sync_stage [lindex $order end]]} {
        set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
    }

    # scan_in through a port buffer into the first flop
    set input_port [lindex $scan_inputs $chain]
    set input_net [$input_port getNet]
    if {$input_net eq "NULL"} {
        set input_net [odb::dbNet_create $block [$input_port getName]]
        $input_port connect $input_net
    }
    set head_net [odb::dbNet_create $block scan_head_$chain]
    add_buffer scan_in_buffer_$chain $input_net $head_net {*}[[lindex $order 0] getLocation]
    set previous $head_net

    foreach inst $order {
        [$inst findITerm SCD] connect $previous
        set previous [net_of [$inst findITerm Q] [$inst getName]_scan_q]
    }

    # scan_out leaves its tie cell for a port buffer behind the last flop
    set output_port [lindex $scan_outputs $chain]
    set output_net [$output_port getNet]
    foreach iterm [$output_net getITerms] {
        if {[$iterm isOutputSignal]} { $iterm disconnect }
    }
    add_buffer scan_out_buffer_$chain $previous $output_net {*}[[lindex $order end] getLocation]

    puts $report "chain $chain: [$input_port getName] -> [llength $order] flops -> [$output_port getName]; first [[lindex $order 0] getName], last [[lindex $order end] getName]"
}
close $report

# Tie cells and buffers that drive nothing now, spares aside
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        set outputs [lmap iterm [$inst getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }]
        if {![llength $outputs] || [[$inst getMaster] isBlock]} continue
        set used 0
        foreach iterm $outputs {
            set net [$iterm getNet]
            if {$net ne "NULL" && ([$net getITermCount] > 1 || [$net getBTermCount] > 0)} { set used 1 }
        }
        if {!$used && [regexp {^sg13g2_(tie|buf)} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
            set nets [lmap iterm [$inst getITerms] { set net [$iterm getNet]; if {$net eq "NULL"} continue; set net }]
            odb::dbInst_destroy $inst
            foreach net $nets {
                if {[$net getITermCount] == 0 && [$net getBTermCount] == 0 && ![$net isSpecial]} { odb::dbNet_destroy $net }
            }
            set removed 1
        }
    }
}
global_connect
puts "Scan stitch: $total flops in $chains chains"
