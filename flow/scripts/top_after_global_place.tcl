# Sourced after the top's global placement (POST_GLOBAL_PLACE_TCL): the hook that both levels
# share, then the port buffers at their pins.
source [file join [file dirname [info script]] after_global_place.tcl]

# CELLS LEFT FAR FROM THEIR NETS
# Global placement can leave a cell far from everything it connects to: on the run 19 top an
# inverter on the path to eng_rsp[40] stood in the die's southeast corner, about 370 um from both
# its neighbours, and that output missed setup by 175 ps after the tree. A movable cell whose
# nearest connected pin lies more than 100 um away goes to the median of those pins.
# Nets of more than 32 pins are left out of the measure, since a cell on one is never alone.
proc phc_strays_to_nets {limit} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set moved 0
  set farthest 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst isFixed] || ![$master isCoreAutoPlaceable]} {
      continue
    }
    lassign [$inst getLocation] x y
    set cx [expr {$x + [$master getWidth] / 2}]
    set cy [expr {$y + [$master getHeight] / 2}]
    set xs {}
    set ys {}
    set nearest ""
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} {
          continue
        }
        lassign [$other getAvgXY] ok px py
        lappend xs $px
        lappend ys $py
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    foreach px $xs py $ys {
      set distance [expr {abs($px - $cx) + abs($py - $cy)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest eq "" || $nearest <= $limit} {
      continue
    }
    set middle [expr {[llength $xs] / 2}]
    set nx [expr {[lindex [lsort -integer $xs] $middle] - [$master getWidth] / 2}]
    set ny [expr {[lindex [lsort -integer $ys] $middle] - [$master getHeight] / 2}]
    set nx [expr {min(max($nx, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set ny [expr {min(max($ny, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $nx $ny
    set farthest [expr {max($farthest, $nearest)}]
    incr moved
  }
  puts "top_after_global_place.tcl: $moved cells more than [expr {$limit / 1000}] um from every pin\
    they connect to moved to their nets' median, the farthest [format %.1f [expr {$farthest / 1000.0}]] um away"
}
phc_strays_to_nets [expr {100 * [[ord::get_db_block] getDbUnitsPerMicron]}]

# PORT BUFFERS AT THEIR PINS
# Global placement pulls each port's buffer towards its logic, so the wire from the buffer to its
# pin was up to 123 um long on the run 17 top, and output ports read up to 186.7 ps of slew at SS
# against 150 ps at sign-off. The port's buffer is the one buffer on the port's net: the one that
# buffer_ports put there (input*, output*), or one that the repair in timing-driven placement put
# between it and the pin (wire*, place*; 721 of the 1,574 ports so buffered in the run 18
# trial). Each buffer moves to the core's edge beside its pin, so that the long wire lies between
# the logic and the buffer, inside the block, where the repair after placement buffers it.
# Detailed placement then legalizes them. The net from the buffer to its pin is kept from the
# later repairs (dont-touch), so that none takes a port's buffer out or puts another between it
# and the pin. The buffer itself stays free: a dont-touch load stops repair_design with RSZ-3006
# where it must buffer the net that feeds an output port's buffer.
proc phc_port_buffers_to_pins {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set moved 0
  set distance 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
      continue
    }
    set inst [[lindex $iterms 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [$bterm getBBox]
    set master [$inst getMaster]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2 - [$master getHeight] / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    lassign [$inst getLocation] x0 y0
    set distance [expr {max($distance, abs($x - $x0) + abs($y - $y0))}]
    $inst setLocation $x $y
    $net setDoNotTouch 1
    incr moved
  }
  if {!$moved} {
    error "top_after_global_place.tcl: no port buffer found"
  }
  puts "top_after_global_place.tcl: $moved port buffers moved beside their pins, their port nets\
    kept from the repairs, the farthest moved by [format %.1f [expr {$distance / 1000.0}]] um"
}
phc_port_buffers_to_pins
