# One session a corner: with several corners loaded, every view gets the slow clock-to-output.
# The SDC is read with PHC_VIEWS set, so no driving cell is folded into the arcs.

set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)

switch $corner {
  slow { set libs $::env(SLOW_LIB_FILES) }
  fast { set libs $::env(FAST_LIB_FILES) }
  typical { set libs [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
  default { utl::error FLW 940 "write_views: unknown corner $corner" }
}

# LIBRARIES AND DATABASE
foreach lib $libs {
  read_liberty $lib
}
# The routed slice (6_final) by default, with its tree and extracted parasitics. An earlier
# stage (VIEW_STAGE) gives placement estimates, with ideal clocks before the tree (3_place).
set stage 6_final
if {[info exists ::env(VIEW_STAGE)]} {
  set stage $::env(VIEW_STAGE)
}
read_db $::env(RESULTS_DIR)/$stage.odb

# CONSTRAINTS
set ::env(PHC_VIEWS) 1
set ::env(SIGNOFF_MODE) func
source $::env(PLATFORM_DIR)/setRC.tcl
if {$stage ne "3_place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
if {$stage eq "3_place"} {
  estimate_parasitics -placement
} elseif {$stage eq "6_final"} {
  set_propagated_clock [all_clocks]
  # extract_parasitics does not annotate the timer: its SPEF must be written and read back, as
  # the platform's final report does. Without that the views were timed with pin loads alone:
  # on the run 07 slice the registers' mean clock arrival read 188.1 ps at the slow corner
  # against 267.5 ps with the SPEF read, and the worst setup slack +201.3 ps against +41.1 ps.
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/views_${corner}.spef
  write_spef $spef
  read_spef $spef
} else {
  # The tree's own wire model (cts_before.tcl). On the run 10 slice these views read the
  # registers' mean clock arrival at 271.9, 205.4 and 167.3 ps (slow, typical, fast), and the
  # routed views with their SPEF at 272.8, 206.8 and 169.2 ps.
  set_wire_rc -clock -layer M5
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

# CLOCK ARRIVAL
# The registers' mean clock arrival from the clk pin, which the top balances its own registers
# against (top_clock_branch.tcl).
if {$stage ne "3_place"} {
  lassign [::clock_arrival::measure clk] name pins means
  set handle [open $views/${design}_clock_${corner}.txt w]
  puts $handle [format "%.2f" [expr {[lindex [dict values $means] 0] * 1e12}]]
  close $handle
}

# VIEWS
write_timing_model -library_name ${design}_${corner} -cell_name $design $views/${design}_${corner}.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
