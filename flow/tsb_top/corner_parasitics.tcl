# Parasitics of a final layout at the slow and the fast corner, as sign-off reads them

# The layout comes from its DEF and the kit's LEFs, so that vias keep the LEF's resistance, as in sign-off's
# extraction. A flow database keeps the platform's via values, far below the LEF's.
foreach lef $::env(PARASITICS_LEFS) {
    read_lef $lef
}
read_def $::env(PARASITICS_DEF)
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

set name $::env(PARASITICS_NAME)
set folder $::env(PARASITICS_DIR)
file mkdir $folder
write_spef $folder/${name}_typ.spef

# Sign-off times the slow corner with 1.12 times the extracted capacitance and the fast corner with 0.88 times
set stream [open $folder/${name}_typ.spef]
set text [read $stream]
close $stream
foreach {corner scale} {slow 1.12 fast 0.88} {
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
        error "no capacitance unit of 1 PF in $folder/${name}_typ.spef"
    }
    set stream [open $folder/${name}_$corner.spef w]
    puts -nonewline $stream $scaled
    close $stream
    puts "wrote $folder/${name}_$corner.spef"
}
