# Layer parasitics of both levels: the platform's wire values, with every cut layer at the technology LEF's resistance

# The platform's values leave the vias far below the LEF's resistance, which sign-off takes. With them the
# flow's estimates and its extraction carried under a third of sign-off's wire resistance, and hold that
# the flow had repaired to 0.1 ns came out at 0.04 ns in sign-off.
source $::env(PLATFORM_DIR)/setRC.tcl

set stream [open $::env(TECH_LEF)]
set layer ""
set cut 0
foreach line [split [read $stream] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
        set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
        set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        set cut 0
    }
}
close $stream
