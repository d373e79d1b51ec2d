# Timing view of one level at one corner, with its abstract and netlists beside the slow one

set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)

# One corner a session: with several loaded, every view would carry the slow corner's clock-to-output
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# Constraints without the board-side drivers, since the model would count the clock port's driver into every
# arc. The partition's constraints leave them out by themselves; the top's are skipped here as they are read.
set ::clock_tree_built 1
set ::views_without_drivers 1
set skipped_drivers 0
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} { incr ::skipped_drivers }
read_sdc $::env(HANDOFF_SDC)
rename set_driving_cell {}
rename handoff_set_driving_cell set_driving_cell
puts "driving cells left out: $skipped_drivers"
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
puts "clocks: [lmap clock [all_clocks] { get_name $clock }]"

write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib

# The plain netlist leaves out fill, decap and antenna cells, as the signed-off one does; the one for LVS
# leaves out only the fill, which holds no device
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$level.lef
    set fill {}
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            switch [$master getType] {
                CORE_SPACER {
                    if {[string match *decap* [$master getName]]} {
                        lappend physical [$master getName]
                    } else {
                        lappend fill [$master getName]
                    }
                }
                CORE_ANTENNACELL { lappend physical [$master getName] }
            }
        }
    }
    puts "left out of the netlists: $fill; of the plain one also: $physical"
    write_verilog -remove_cells [concat $fill $physical] $out/$level.v
    write_verilog -include_pwr_gnd -remove_cells $fill $out/${level}_power.v
}
