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

# Sign-off times the slow corner with 1.12 times the extracted capacitance and the fast corner with 0.88 times
# (the kit's corner spread of wire capacitance). The flow's estimates get the same spread, corner by corner, so
# that repair sees what sign-off will read: with one capacitance for both corners, the partition's repair
# stopped at +0.22 ns on a path that sign-off read at +0.05 ns and flat timing at -0.09 ns.
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_lines [split [read $rc_file] \n]
close $rc_file
set rc_layers {}
set rc_wires {}
foreach line $rc_lines {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} $line -> name r c]} {
        lappend rc_layers $name $r $c
    } elseif {[regexp {^\s*set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} $line -> kind r c]} {
        lappend rc_wires $kind $r $c
    }
}
if {[llength $rc_layers] < 15 || [llength $rc_wires] != 6} {
    error "layer_rc.tcl: the platform's setRC.tcl no longer has the expected layer and wire lines"
}
set rc_scaled 0
foreach {corner scale} {slow 1.12 fast 0.88} {
    if {[sta::find_corner $corner] eq "NULL"} continue
    foreach {name r c} $rc_layers {
        set_layer_rc -corner $corner -layer $name -resistance $r -capacitance [expr {$c * $scale}]
    }
    foreach {kind r c} $rc_wires {
        set_wire_rc -corner $corner -$kind -resistance $r -capacitance [expr {$c * $scale}]
    }
    incr rc_scaled
}
puts "layer parasitics: wire capacitance scaled by corner in $rc_scaled corners"
