# Delay on the top's own shift clock, ahead of its clock mux

# The lane SRAMs take the top's shift clock about 0.8 ns before its flops, while group 0's gated banks take
# theirs up to 2.4 ns after its clk pin, so group 0's latest edge came 2.95 ns before the top's earliest at
# the slow corner. Delay cells on the scan_clk_top input move only the top's shift edges: the functional clock
# enters the mux on its other input.
set block [ord::get_db_block]
set port [$block findBTerm scan_clk_top]
if {$port eq "NULL"} {
    utl::error FLW 921 "no port scan_clk_top"
}
set net [$port getNet]
set loads {}
foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
}
if {[llength $loads] != 1} {
    utl::error FLW 922 "scan_clk_top drives [llength $loads] pins, expected the top's clock mux alone"
}
set load [lindex $loads 0]
set mux [$load getInst]
lassign [$mux getLocation] x y
set dbu [$block getDbUnitsPerMicron]
set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]

set load_pin "[$mux getName]/[[$load getMTerm] getName]"
# Each cell goes in front of the mux pin, ahead of the ones before it, under a name of its own
for {set stage 0} {$stage < $::env(SHIFT_TOP_DELAY_CELLS)} {incr stage} {
    insert_buffer -load_pins [get_pins $load_pin] -buffer_cell $::env(SHIFT_TOP_DELAY_CELL) \
        -location $location -buffer_name shift_top_delay_$stage -net_name shift_top_delay_$stage
}
set inserted [llength [get_cells shift_top_delay_*]]
if {$inserted != $::env(SHIFT_TOP_DELAY_CELLS)} {
    utl::error FLW 923 "$inserted shift delay cells in place, expected $::env(SHIFT_TOP_DELAY_CELLS)"
}
detailed_placement
puts "Shift delay: $::env(SHIFT_TOP_DELAY_CELLS) x $::env(SHIFT_TOP_DELAY_CELL) ahead of $load_pin"
