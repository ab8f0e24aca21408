# The link period and the port budgets of each level and speed grade (ps)
#
# The constraints of both levels and both modes take every figure that
# follows the grade from here alone. SPEED_GRADE, a Tcl or environment
# variable, names the grade:
#   4g25  4.25 GBd, link clock 0.941 ns: releases 1.0 and 1.1 (the default)
#   4g5   4.5 GBd, link clock 0.888 ns: release 1.2
# The derivations are in the plan, under "Timing budgets" for 4g25 and under
# the speed grade's budgets for 4g5. What does not follow the grade stays in
# the constraints: the fabric clock, the shift mode (10 ns), and the outside
# delays of the AFE (330), the adapter (470), AHB-Lite (560) and the top's
# scan ports (250), which are the outside parts' own.
#
# Both levels
#   link_period   link clock period in functional mode, and the bound on the
#                 link reset's reach (both levels) and on every clock
#                 crossing (top, functional mode)
#   reset_share   the top's reset tree, link reset port to partition pin
# Partition pins
#   afe_input     AFE samples: outside delay plus the top's port buffer
#   afe_output    AFE symbols: outside delay plus the top's port buffer
#   north_input   north inputs: the top's share, register to partition pin
#   north_output  north outputs: the top's share, partition pin to register

namespace eval ::budgets {
    variable grades {
        4g25 {link_period 941 reset_share 350 afe_input 370 afe_output 360 north_input 565 north_output 545}
        4g5  {link_period 888 reset_share 330 afe_input 380 afe_output 380 north_input 552 north_output 513}
    }
}

# The grade's figure NAME
proc ::grade_budget {name} {
    set grade 4g25
    if {[info exists ::SPEED_GRADE] && $::SPEED_GRADE ne ""} {
        set grade $::SPEED_GRADE
    } elseif {[info exists ::env(SPEED_GRADE)] && $::env(SPEED_GRADE) ne ""} {
        set grade $::env(SPEED_GRADE)
    }
    if {![dict exists $::budgets::grades $grade]} {
        error "budgets: no speed grade '$grade'"
    }
    return [dict get $::budgets::grades $grade $name]
}
