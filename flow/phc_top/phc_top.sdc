# MODE
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
}
if {$mode ni {func capture shift}} {
  error "phc_top.sdc: unknown mode $mode"
}

# CLOCKS
if {$mode eq "func"} {
  set clk_period 1176
  set reg_clk_period 8000
} else {
  set clk_period 10000
  set reg_clk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# TEST MODE
# test_mode is 0 only in func; it hands the reset pins straight to the flops in capture and shift.
set_case_analysis [expr {$mode eq "func" ? 0 : 1}] [get_ports test_mode]
# scan_en is 1 only in shift, so each mode times only its own path into the scan flops.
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

# The staging SRAMs have a typical view only, so they take twice the cell derate. The slices
# come with slow and fast views and take the common derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# ELECTRICAL
set_max_transition 150 [current_design]
# Clock pins: sign-off holds clock slew to 60 ps at the typical corner, about 80 ps at the slow one.
set_max_transition -clock_path 70 [all_clocks]

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT GROUPS
proc ports_except {ports excluded} {
  set names [lmap port $excluded {get_full_name $port}]
  return [lmap port $ports {expr {[get_full_name $port] in $names ? [continue] : $port}}]
}

# The last scan chain holds the reg_clk registers, and every other chain is clocked by clk.
set reg_chain [expr {[llength [get_ports scan_in*]] - 1}]
set reg_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]
set reg_scan_in [get_ports "scan_in\[$reg_chain\]"]
set reg_scan_out [get_ports "scan_out\[$reg_chain\]"]
set core_scan_in [ports_except [get_ports scan_in*] $reg_scan_in]
set core_scan_out [ports_except [get_ports scan_out*] $reg_scan_out]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_port [at_mean_arrival reg_clk]

if {$mode eq "func"} {

  # ENGINES, DISPATCH, PACKET BUFFER
  foreach {group budget} {eng_* 530 disp_* 470 pb_* 640} {
    set inputs [get_ports $group -filter "direction == input"]
    set outputs [get_ports $group -filter "direction == output"]
    set_input_delay {*}$core -max $budget $inputs
    set_input_delay {*}$core -min 0 $inputs
    set_output_delay {*}$core -max $budget $outputs
    set_output_delay {*}$core -min 0 $outputs
  }

  # REGISTER PORT
  set_input_delay {*}$register_port -max 4000 $reg_inputs
  set_input_delay {*}$register_port -min 0 $reg_inputs
  set_output_delay {*}$register_port -max 4000 $reg_outputs
  set_output_delay {*}$register_port -min 0 $reg_outputs

  # SCAN PORTS
  set_input_delay {*}$core -max [expr {0.4 * $clk_period}] $core_scan_in
  set_input_delay {*}$core -min 0 $core_scan_in
  set_output_delay {*}$core -max [expr {0.4 * $clk_period}] $core_scan_out
  set_output_delay {*}$core -min 0 $core_scan_out
  set_input_delay {*}$register_port -max [expr {0.4 * $reg_clk_period}] $reg_scan_in
  set_input_delay {*}$register_port -min 0 $reg_scan_in
  set_output_delay {*}$register_port -max [expr {0.4 * $reg_clk_period}] $reg_scan_out
  set_output_delay {*}$register_port -min 0 $reg_scan_out

  # RESETS
  # In func the reset pins reach only the first stage of their reset synchronizer, so they are
  # asynchronous inputs bounded to one core period. They keep the hold check that capture and
  # shift give them (the same pins drive the same first stages there, with 0 ps at the earliest):
  # the flow repairs hold in func alone, and without this check it left rst_n to
  # u_rst_sync.stage1_reg at -14.7 ps in capture and shift at FF (run 11).
  # Their latest arrival is the clock edge itself (0 ps), so that the set_max_delay alone bounds
  # the path inside the block; every input port then has both a -max and a -min input delay.
  set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
  set_input_delay {*}$core -max 0 [get_ports rst_n]
  set_input_delay {*}$core -min 0 [get_ports rst_n]
  set_input_delay {*}$register_port -max 0 [get_ports reg_rst_n]
  set_input_delay {*}$register_port -min 0 [get_ports reg_rst_n]

} else {

  # ALL PORTS IN TEST
  # Every port gets 40% of the shift period. The reset pins drive the flops directly here.
  set reg_domain [concat $reg_inputs $reg_scan_in [get_ports reg_rst_n]]
  set core_inputs [ports_except [all_inputs -no_clocks] $reg_domain]
  set core_outputs [ports_except [all_outputs] [concat $reg_outputs $reg_scan_out]]
  set_input_delay {*}$core -max [expr {0.4 * $clk_period}] $core_inputs
  set_input_delay {*}$core -min 0 $core_inputs
  set_output_delay {*}$core -max [expr {0.4 * $clk_period}] $core_outputs
  set_output_delay {*}$core -min 0 $core_outputs
  set_input_delay {*}$register_port -max [expr {0.4 * $reg_clk_period}] $reg_domain
  set_input_delay {*}$register_port -min 0 $reg_domain
  set_output_delay {*}$register_port -max [expr {0.4 * $reg_clk_period}] [concat $reg_outputs $reg_scan_out]
  set_output_delay {*}$register_port -min 0 [concat $reg_outputs $reg_scan_out]
}

# CLOCK CROSSINGS
# clk and reg_clk are asynchronous. Every crossing goes through a two-flop synchronizer or is
# data held stable by the register handshake, so each is bounded to one core period, and its
# hold check is dropped because the receiving side never samples it while it changes.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# Read data is a core register that reaches the reg_clk pins as data held by the handshake.
# Its bound is one core period inside the block on top of the 4 ns register-port budget.
set_max_delay [expr {$clk_period + 4000}] -ignore_clock_latency \
  -from [get_clocks clk] -to [get_ports reg_rdata*]
