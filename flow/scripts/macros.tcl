proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc macro_width {name} {
  return [ord::dbu_to_microns [[[[ord::get_db_block] findInst $name] getMaster] getWidth]]
}

proc macro_height {name} {
  return [ord::dbu_to_microns [[[[ord::get_db_block] findInst $name] getMaster] getHeight]]
}

proc place_sram {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# The edge (west or east) that holds an instance's signal pins, read from the placed pins.
proc pin_edge {inst} {
  set box [$inst getBBox]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
      incr west
    } else {
      incr east
    }
  }
  return [expr {$west >= $east ? "west" : "east"}]
}

# A strip in front of the pin edge, beyond the halo, where cells may fill only part of the
# area. The rest stays free for the hold buffers that every SRAM input needs.
proc keep_pin_room {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set core [$block getCoreArea]
  set halo [ord::microns_to_dbu $::env(SRAM_HALO)]
  set room [ord::microns_to_dbu $::env(SRAM_PIN_ROOM)]

  if {[pin_edge $inst] eq "west"} {
    set x1 [expr {max([$core xMin], [$box xMin] - $halo - $room)}]
    set x2 [expr {[$box xMin] - $halo}]
  } else {
    set x1 [expr {[$box xMax] + $halo}]
    set x2 [expr {min([$core xMax], [$box xMax] + $halo + $room)}]
  }
  set y1 [expr {max([$core yMin], [$box yMin] - $halo)}]
  set y2 [expr {min([$core yMax], [$box yMax] + $halo)}]
  if {$x2 <= $x1} {
    utl::error FLW 921 "keep_pin_room: no room in front of the pins of $name"
  }
  set region [lmap value [list $x1 $y1 $x2 $y2] {ord::dbu_to_microns $value}]
  create_blockage -region $region -max_density $::env(SRAM_PIN_DENSITY)
}
