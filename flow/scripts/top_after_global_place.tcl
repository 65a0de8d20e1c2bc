# Sourced after the top's global placement (POST_GLOBAL_PLACE_TCL): the hook that both levels
# share, then the port buffers at their pins.
source [file join [file dirname [info script]] after_global_place.tcl]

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
