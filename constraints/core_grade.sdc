# Core clock grade
# The same layouts serve two speed grades: 140 MHz, which the layout flow builds for, and 120 MHz. The grade
# comes from the global Tcl variable CORE_GRADE, else from the environment variable of that name; a missing or
# unknown grade stops the session, so no constraint falls back to a grade silently.
#
#   core_period             the core clock's period (ns)
#   core_setup_uncertainty  3% of the period (ns); hold uncertainty is 50 ps in both grades
#   registered_budget       ports registered on both sides of a boundary (top and partition, the chip's test
#                           controller and the top): half the period outside, rounded up to 0.05 ns
#   reset_budget            the partition's rst_n: the top drives it from the reset synchronizer's last stage
#                           through a bypass multiplexer beside each group's pin (about 1.3 ns at slow), and its
#                           term in the link gates' enables ends at gates whose clock comes early; the top's side
#                           does not scale with the period, so both grades take the same
#
# The same layouts meet both grades only if no budget of the 120 MHz grade leaves the partition less time
# inside than the 140 MHz grade does; flow/common/grade_budgets.py checks that in CI.
#   group_output_budget     partition outputs: the partition keeps 2.7 ns after its registers' clock, since group
#                           0's functional outputs reach the top's registers 5 ns after its shift edge

if {[info exists ::CORE_GRADE]} {
    set core_grade $::CORE_GRADE
} elseif {[info exists ::env(CORE_GRADE)]} {
    set core_grade $::env(CORE_GRADE)
} else {
    error "core_grade.sdc: no grade given (Tcl variable or environment variable CORE_GRADE)"
}
switch -- $core_grade {
    140 {
        set core_period 7.143
        set core_setup_uncertainty 0.214
        set registered_budget 3.6
        set reset_budget 2.0
        set group_output_budget 4.44
    }
    120 {
        set core_period 8.333
        set core_setup_uncertainty 0.25
        set registered_budget 4.2
        set reset_budget 2.0
        set group_output_budget 5.59
    }
    default {
        error "core_grade.sdc: unknown grade '$core_grade' (140 or 120)"
    }
}
