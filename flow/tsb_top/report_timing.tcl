# Timing of the final tsb_top in one mode at one corner, on extracted parasitics, as sign-off reads it

set corner $::env(TSB_CORNER)
set mode $::env(TSB_MODE)
foreach lib [dict get [list slow $::env(TSB_SLOW_LIBS) fast $::env(TSB_FAST_LIBS)] $corner] {
    read_liberty $lib
}
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
foreach lef $::env(TSB_MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(TSB_DEF)

# Parasitics before the constraints, so that the port budgets count from the mean arrival on the real wires
read_spef $::env(TSB_SPEF)
set ::clock_tree_built 1
if {[info exists ::env(TSB_SDC)]} {
    read_sdc $::env(TSB_SDC)
} else {
    read_sdc [file join [file dirname [info script]] ../../constraints/tsb_top_$mode.sdc]
}
set_propagated_clock [all_clocks]

report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 3
report_checks -path_delay min -fields {fanout cap slew} -digits 3
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts "summary $mode $corner setup [format %.3f $setup] tns [format %.3f [sta::total_negative_slack -max]] hold [format %.3f $hold] hold_tns [format %.3f [sta::total_negative_slack -min]]"
if {$setup < 0.0 || $hold < 0.0} {
    exit 1
}
