# Setup timing of the placed database at the slow corner, with placement parasitics, ideal
# clocks, the SDC's derates and uncertainty, plus the cell, Vt and area figures.

set design $::env(DESIGN_NAME)
set report $::env(REPORTS_DIR)/placed_timing.txt

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set file [open $report w]

# CELLS
set block [ord::get_db_block]
set cells 0
set macros 0
set flops 0
set area 0.0
set vt [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[string match TAPCELL* $name] || [$master isFiller]} {
    continue
  }
  incr cells
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[string match SDFH* $name]} {
    incr flops
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
    dict incr vt $flavor
  }
}
set core [$block getCoreArea]
puts $file "cells $cells (scan flops $flops), macros $macros, cell area [format %.0f $area] um2"
puts $file "core [ord::dbu_to_microns [$core dx]] x [ord::dbu_to_microns [$core dy]] um"
puts $file [format "Vt: LVT %d, RVT %d, SLVT %d (%.1f%% SLVT)" [dict get $vt L] [dict get $vt R] [dict get $vt SL] \
  [expr {100.0 * [dict get $vt SL] / max(1, $cells)}]]
close $file

# TIMING

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay max -through [get_pins */SI] -digits 1 >> $report
report_checks -path_delay max -from [get_cells -filter "ref_name =~ fakeram*" *] -digits 1 >> $report
report_tns >> $report
report_wns >> $report
report_check_types -max_slew -max_capacitance -violators >> $report
puts [exec cat $report]
