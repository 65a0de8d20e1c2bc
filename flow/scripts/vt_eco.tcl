# FLAVOR ECO ON THE ROUTED DATABASE, THE CHOICE
# Run as a stage of its own between detailed routing and fill (flow.mk). Reads
# RESULTS_DIR/5_route.odb and writes the swaps to RESULTS_DIR/5_5_vt_eco.swaps, which
# vt_eco_apply.tcl then makes on a database read afresh: extract_parasitics rewrites the routed
# wires of the database it runs on (on the run 10 slice a DEF written after it held 717 RECT
# patches against 62,550 before), and a database written after it lost 7 M2 shapes in its GDS
# (sign-off lvs, gds/wires).
#
# Repair at global routing holds data slew to 120 ps, yet extraction reads a few pins a little
# over the SDC's 150 ps: on the run 10 slice, _53764_/ENA at 153.5 ps and _47560_/B at 151.4 ps
# at the slow corner, both behind LVT drivers (sign-off `electrical`). Buffers or larger cells
# would need new wires. A cell's threshold-voltage flavors (R, L, SL) share its footprint and its
# pins, so the driver of every data pin whose slew at any corner is over VT_ECO_SLEW_LIMIT (ps)
# is swapped to its next faster flavor in place: no cell moves and no wire changes, and only the
# GDS is written again. A second round takes the drivers still over the limit one flavor further.
# Hold and setup are reported before and after; the sign-off run judges them.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set limit [expr {$::env(VT_ECO_SLEW_LIMIT) * 1.0}]

set ::clock_tree_built 1
read_sdc $::env(PHC_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# Read once for each corner (eco.tcl).
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_5_vt_eco.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

proc phc_vt_report {label} {
  puts "vt_eco.tcl: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  puts "vt_eco.tcl: $label, [sta::max_slew_violation_count] slew violations"
  report_check_types -max_slew -violators
}

# Data input pins (no clock pins, no clock nets) whose slew at any corner is over the limit.
proc phc_slow_pins {limit} {
  set found {}
  foreach pin [get_pins -hierarchical -filter "direction == input" *] {
    if {[get_property $pin is_clock]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $limit} {
      lappend found $pin
    }
  }
  return $found
}

# The next faster flavor of a standard cell, if its master exists with the same width.
proc phc_faster {master} {
  set name [$master getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> base flavor]} {
    return ""
  }
  set next [dict get {R L L SL SL ""} $flavor]
  if {$next eq ""} {
    return ""
  }
  set faster [[ord::get_db] findMaster $base$next]
  if {$faster eq "NULL" || [$faster getWidth] != [$master getWidth] ||
      [$faster getHeight] != [$master getHeight]} {
    return ""
  }
  return $faster
}

phc_vt_report "before the swap"
set ::phc_swaps {}
set swapped 0
for {set round 0} {$round < 2} {incr round} {
  set drivers [dict create]
  foreach pin [phc_slow_pins $limit] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] [get_full_name $pin]
    }
  }
  set changed 0
  dict for {name pin} $drivers {
    set inst [sta::sta_to_db_inst [get_cells $name]]
    set master [$inst getMaster]
    set faster [phc_faster $master]
    if {$faster eq ""} {
      puts "vt_eco.tcl: round $round, $name ([$master getName]) drives $pin and has no faster flavor"
      continue
    }
    puts "vt_eco.tcl: round $round, $name [$master getName] to [$faster getName] (drives $pin)"
    $inst swapMaster $faster
    lappend ::phc_swaps [list [$inst getName] [$faster getName]]
    incr changed
  }
  incr swapped $changed
  if {!$changed} {
    break
  }
}
phc_vt_report "after swapping $swapped drivers"

# The swaps in order, one "instance master" a line; a driver swapped twice comes twice.
set handle [open $::env(RESULTS_DIR)/5_5_vt_eco.swaps w]
foreach entry $::phc_swaps {
  puts $handle $entry
}
close $handle
