# Parasitics of one level at one extraction corner

set corner $::env(HANDOFF_CORNER)
foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# The kit ships one set of rules, for nominal wires. The slow and fast corners take the capacitance 1.12 and
# 0.88 times the extracted, with resistance as extracted, which is how the sign-off reads its extreme corners.
set factor [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
if {$factor != 1.0} {
    adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
}
write_spef $::env(HANDOFF_SPEF)
