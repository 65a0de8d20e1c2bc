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
# Paths short of setup are then swapped the same way (below). Hold and setup are reported before
# and after; the sign-off run judges them.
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
      # At FF an SLVT driver can give a slower edge than the LVT one, so the flavor with the
      # sharpest edge at its worst corner is kept.
      set best $master
      set best_slew [get_property [get_pins $pin] slew_max]
      foreach flavor {L R} {
        set other [[ord::get_db] findMaster [regsub {_(R|L|SL)$} [$master getName] _$flavor]]
        if {$other eq "NULL" || [$other getWidth] != [$master getWidth]} {
          continue
        }
        $inst swapMaster $other
        set slew [get_property [get_pins $pin] slew_max]
        if {$slew < $best_slew} {
          set best $other
          set best_slew $slew
        }
      }
      $inst swapMaster $best
      puts "vt_eco.tcl: round $round, $name ([$master getName]) drives $pin, fastest flavor already; kept [$best getName] at [format %.1f $best_slew] ps"
      if {$best ne $master} {
        lappend ::phc_swaps [list [$inst getName] [$best getName]]
      }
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

# SETUP
# The cells on every path whose setup slack is under VT_ECO_SETUP_MARGIN (ps) take their next
# faster flavor too, the launching register among them, in up to four rounds. Clock cells keep
# theirs, so that the tree's balance stays as built. On run 15 the slice's sign-off read -5.8 ps
# of setup at SS on 4 endpoints behind the store buffer's read address.
set margin [expr {$::env(VT_ECO_SETUP_MARGIN) * 1.0}]
set setup_swaps 0
for {set round 0} {$round < 4} {incr round} {
  set cells [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 \
      -slack_max $margin -sort_by_slack] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_clock]} {
        continue
      }
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell ne ""} {
        dict set cells [get_full_name $cell] [get_full_name [get_property $path endpoint]]
      }
    }
  }
  set changed 0
  dict for {name endpoint} $cells {
    set inst [sta::sta_to_db_inst [get_cells $name]]
    set faster [phc_faster [$inst getMaster]]
    if {$faster eq ""} {
      continue
    }
    puts "vt_eco.tcl: setup round $round, $name [[$inst getMaster] getName] to [$faster getName] (path to $endpoint)"
    $inst swapMaster $faster
    lappend ::phc_swaps [list [$inst getName] [$faster getName]]
    incr changed
  }
  incr setup_swaps $changed
  if {!$changed} {
    break
  }
}
phc_vt_report "after swapping $setup_swaps cells on paths under the setup margin"

# The swaps in order, one "instance master" a line; a driver swapped twice comes twice.
set handle [open $::env(RESULTS_DIR)/5_5_vt_eco.swaps w]
foreach entry $::phc_swaps {
  puts $handle $entry
}
close $handle
