# Timing view of the routed partition at one corner, and its abstract

set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set platform $::env(PLATFORM_DIR)
set sram_name RM_IHPSG13_2P_512x32_c2_bm_bist
set cell_lib [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_lib [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

# One corner a session: with several loaded, every view would carry the slow corner's clock-to-output and
# hide hold misses at the top.
read_liberty $platform/lib/sg13g2_stdcell_$cell_lib.lib
read_liberty $::env(SRAM_VIEWS)/lib/${sram_name}_$sram_lib.lib

# The layout comes from its DEF and the kit's LEFs, not from the flow's database, which keeps the
# platform's via resistances, far below the LEF's, and gave the wires a quarter of the resistance that
# sign-off extracts.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(SRAM_VIEWS)/lef/$sram_name.lef
read_def $::env(RESULTS_DIR)/6_final.def

# Parasitics of this corner as sign-off reads them: extracted with the kit's rules, the capacitance
# 1.12 times the extracted at slow and 0.88 times at fast
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
set spef $views/link_group_$corner.spef
write_spef $spef
set stream [open $spef]
set text [read $stream]
close $stream
set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text]} {
    error "no capacitance unit of 1 PF in $spef"
}
set stream [open $spef w]
puts -nonewline $stream $text
close $stream
unset text
read_spef $spef

# No driving cells on the ports, since the model would count the clock port's driver into every arc
set ::clock_tree_built 1
set ::views_without_drivers 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name link_group_$corner $views/link_group_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/link_group.lef
}
