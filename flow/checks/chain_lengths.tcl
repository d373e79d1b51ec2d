# Scan chain lengths of one level, traced in its final netlist, within the specification's 10% of each other

set chains 8
set spread 0.10
set groups {u_group0 u_group1 u_group2 u_group3}

source [file join [file dirname [info script]] measures.tcl]

foreach name {CHECK_NETLIST CHECK_TOP LEFS} {
    if {![info exists ::env($name)]} {
        puts "CHAIN CHECK FAILED: $name is not set"
        exit 1
    }
}
foreach file [concat $::env(LEFS) $::env(CHECK_NETLIST)] {
    if {![file readable $file]} {
        puts "CHAIN CHECK FAILED: cannot read $file"
        exit 1
    }
}
set top $::env(CHECK_TOP)
if {$top ni {link_group tsb_top}} {
    puts "CHAIN CHECK FAILED: no chain rules for $top"
    exit 1
}

# Connectivity alone, so the cells need no timing library
suppress_message ORD 2011
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_verilog $::env(CHECK_NETLIST)
link_design $top
set block [ord::get_db_block]

set misses {}
proc miss {text} { lappend ::misses $text; puts "MISS: $text" }
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { return NULL }
    return [$bterm getNet]
}
proc pin_net {instance pin} {
    set inst [[ord::get_db_block] findInst $instance]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} { return NULL }
    return [[$inst findITerm $pin] getNet]
}

# In the partition a chain runs from scan_in[i] to scan_out[i]. At the top, segment i runs from scan_in[i]
# to u_group0/scan_in[i], and the channel goes on through the groups' chain i to scan_out[i].
set lengths {}
set chained 0
set spares_chained 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set start [port_net "scan_in\[$chain\]"]
    set end [expr {$top eq "link_group" ? [list port "scan_out\[$chain\]"] : [list pin u_group0 "scan_in\[$chain\]"]}]
    if {$start eq "NULL"} {
        miss "scan_in\[$chain\] is missing or not connected"
        lappend lengths 0
        continue
    }
    lassign [trace_chain $start $end] reached flops
    if {!$reached} { miss "chain $chain does not reach [lrange $end 1 end]" }
    lappend lengths [llength $flops]
    incr chained [llength $flops]
    incr spares_chained [llength [lmap flop $flops { if {![string match spare_* [$flop getName]]} continue; set flop }]]
}

if {$top eq "tsb_top"} {
    for {set chain 0} {$chain < $chains} {incr chain} {
        foreach from $groups to [concat [lrange $groups 1 end] port] {
            set net [pin_net $from "scan_out\[$chain\]"]
            set end [expr {$to eq "port" ? [list port "scan_out\[$chain\]"] : [list pin $to "scan_in\[$chain\]"]}]
            if {$net eq "NULL"} {
                miss "$from/scan_out\[$chain\] is missing or not connected"
                continue
            }
            lassign [trace_chain $net $end] reached flops
            if {!$reached || [llength $flops]} {
                miss "$from/scan_out\[$chain\] does not go straight to [join [lrange $end 1 end] /]"
            }
        }
    }
}

# Spare flops are scan flops like the rest and must be stitched
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    incr scan_flops
    if {[string match spare_* [$inst getName]]} { incr spare_flops }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "chains $top: $lengths ($scan_flops scan flops)"
puts "spares $top: $spares_chained of the $chained chained flops are spare flops, $spare_flops spare flops in the netlist"
puts [format "spread %s %d to %d flops, %.1f%% over the shortest (limit %.0f%%)" $top $shortest $longest \
          [expr {$shortest ? 100.0 * ($longest - $shortest) / $shortest : 100.0}] [expr {100 * $spread}]]
if {$chained != $scan_flops} { miss "$chained flops in the chains, $scan_flops scan flops in the netlist" }
if {$spares_chained != $spare_flops} { miss "$spares_chained spare flops in the chains, $spare_flops in the netlist" }
set problem [chain_spread_miss $lengths $spread]
if {$problem ne ""} { miss $problem }

if {[llength $misses]} {
    puts "CHAIN CHECK FAILED: [llength $misses] misses"
    exit 1
}
puts "CHAIN CHECK PASSED"
