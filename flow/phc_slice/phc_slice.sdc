# MODE
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
}
if {$mode ni {func capture shift}} {
  error "phc_slice.sdc: unknown mode $mode"
}

# CLOCK
if {$mode eq "func"} {
  set clk_period 1176
} else {
  set clk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]

# TEST MODE
# The slice has no test_mode pin. Its scan enable is held per mode, 0 in func and capture
# and 1 in shift, so each mode times only its own path into the scan flops.
# The flow (PHC_FLOW = 1) leaves it free, so that the shift paths into the scan inputs get hold
# repair alongside the functional paths; sign-off holds it in every mode.
if {![info exists ::env(PHC_FLOW)] || !$::env(PHC_FLOW)} {
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they take twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# ELECTRICAL
set_max_transition 150 [current_design]
# Clock pins: sign-off holds clock slew to 60 ps at the typical corner, about 80 ps at the slow one.
# The flow builds the tree to 60 ps at the slow corner, since 80 ps left two pins at 62.8 ps
# typical and 70 ps seven at up to 65.7 ps once routed (run 05). Sign-off keeps 70 ps at the slow
# corner, its own 60 ps at typical being the binding limit.
if {[info exists ::env(PHC_FLOW)] && $::env(PHC_FLOW)} {
  set_max_transition -clock_path 60 [get_clocks clk]
} else {
  set_max_transition -clock_path 70 [get_clocks clk]
}

# PORT ENVIRONMENT
# The abstract views are written without a driver on the ports, because write_timing_model
# would otherwise fold the clock port's buffer into every arc.
if {![info exists ::env(PHC_VIEWS)] || !$::env(PHC_VIEWS)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# PORT BUDGETS
# Inputs leave a spine register beside the slice pins, and outputs feed the spine's response select.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

if {$mode eq "func"} {
  set input_max 400
  set input_min 20
  set output_max 600
} else {
  set input_max [expr {0.4 * $clk_period}]
  set input_min 0
  set output_max [expr {0.4 * $clk_period}]
}
# The flow repairs func only, so it takes the test modes' zero input hold budget, which
# left 189 fill inputs 9.6 ps short in capture and shift when it kept the 20 ps of func.
if {[info exists ::env(PHC_FLOW)] && $::env(PHC_FLOW)} {
  set input_min 0
}
set_input_delay {*}$outside -max $input_max [all_inputs -no_clocks]
set_input_delay {*}$outside -min $input_min [all_inputs -no_clocks]
set_output_delay {*}$outside -max $output_max [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
