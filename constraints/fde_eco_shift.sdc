# BASE CONSTRAINTS
source constraints/fde_shift.sdc

# AUTOMOTIVE TARGETS
set_clock_uncertainty -hold 0.06 [all_clocks]
set_max_transition 1.0 [current_design]
