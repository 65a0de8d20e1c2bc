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
read_db $::env(RESULTS_DIR)/3_place.odb

# CONSTRAINTS
set ::env(PHC_VIEWS) 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# VIEWS
write_timing_model -library_name ${design}_${corner} -cell_name $design $views/${design}_${corner}.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
