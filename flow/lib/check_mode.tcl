# Constraint check of one mode

source flow/lib/common.tcl

read_libraries SS
read_db $::env(DATABASE)
read_constraints $::env(MODE)

# Release the clock gates' test enable
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which
# leaves every gated register untimed in shift mode. The sign-off command times
# them, so only this check lifts the case analysis on test_mode.
if {$::env(MODE) eq "shift"} {
  unset_case_analysis [get_ports test_mode]
}
check_constrained
