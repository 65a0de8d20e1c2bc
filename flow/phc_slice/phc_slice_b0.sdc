# B0 REVISION
# Read after phc_slice.sdc. The revised hold margin and data transition limit.
set_clock_uncertainty -hold 10 [get_clocks clk]
set_max_transition 120 [current_design]
