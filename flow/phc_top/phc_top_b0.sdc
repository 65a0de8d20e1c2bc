# B0 REVISION
# Read after phc_top.sdc. The revised hold margin and data transition limit.
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 120 [current_design]
