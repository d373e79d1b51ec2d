# Synthesis of a metal-only change's cones with the spare islands' logic kinds alone
# Run by tools/eco.mk as: gatesyn tools/synth_eco_cones.tcl; settings come from the environment.

set platform $::env(PLATFORM_DIR)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# Every cell but the islands' logic kinds is kept out
set allowed $::env(ECO_CELLS)
set barred {}
foreach cell [get_lib_cells *] {
    set name [get_name $cell]
    if {[lsearch -exact $allowed $name] < 0} { lappend barred $name }
}
set_dont_use $barred

read_rtl -top $::env(ECO_CONES_TOP) $::env(ECO_CONES_RTL)
link_design
if {[info exists ::env(ECO_CONES_SDC)] && $::env(ECO_CONES_SDC) ne ""} { read_sdc $::env(ECO_CONES_SDC) }
synthesize
report_cell_usage -flat > $::env(ECO_CONES_OUT).cells
write_netlist $::env(ECO_CONES_OUT)
