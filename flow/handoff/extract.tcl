# Parasitics of one level at one extraction corner

set corner $::env(HANDOFF_CORNER)
foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# The kit ships one set of rules, for nominal wires. The slow and fast corners scale resistance and both
# kinds of capacitance by 11% up and down, the spread that the sign-off takes for its extreme corners.
set factor [dict get {slow 1.11 typ 1.0 fast 0.89} $corner]
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
if {$factor != 1.0} {
    adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
}
write_spef $::env(HANDOFF_SPEF)
