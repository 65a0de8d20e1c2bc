# Places the ports that match patterns (or equal them) along one die edge, in bus order, evenly
# between two fractions of that edge and on the layer's tracks. West and east run south to north,
# north and south run west to east. A port placed by an earlier group is left where it is.
# The pins are FIXED, so that the flow's own pin placer leaves them alone in the place stage.
set ::placed_pins {}

proc place_pin_group {patterns edge from to layer} {
  global placed_pins
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  set width [$tech_layer getWidth]
  set depth [expr {max(4 * $width, 240)}]

  set names {}
  foreach pattern $patterns {
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {$name in $names || $name in $placed_pins} {
        continue
      }
      if {$name eq $pattern || [string match $pattern $name]} {
        lappend names $name
      }
    }
  }
  set names [lsort -dictionary $names]
  if {![llength $names]} {
    utl::error FLW 910 "place_pin_group: no port matches $patterns"
  }

  if {$edge in {north south}} {
    set low [$die xMin]
    set span [$die dx]
    set tracks [$grid getGridX]
  } else {
    set low [$die yMin]
    set span [$die dy]
    set tracks [$grid getGridY]
  }
  set start [expr {$low + $from * $span}]
  set step [expr {($to - $from) * $span / [llength $names]}]

  set index 0
  set previous -1
  foreach name $names {
    set target [expr {int($start + ($index + 0.5) * $step)}]
    set track [lindex $tracks [lsearch -sorted -integer -bisect $tracks $target]]
    if {$track <= $previous} {
      utl::error FLW 911 "place_pin_group: $edge edge between $from and $to is too short for [llength $names] pins on $layer"
    }
    set previous $track
    switch $edge {
      north { set location [list $track [$die yMax]] }
      south { set location [list $track [$die yMin]] }
      west  { set location [list [$die xMin] $track] }
      east  { set location [list [$die xMax] $track] }
    }
    if {$edge in {north south}} {
      set size [list $width $depth]
    } else {
      set size [list $depth $width]
    }
    place_pin -pin_name $name -layer $layer \
      -location [lmap value $location {ord::dbu_to_microns $value}] \
      -pin_size [lmap value $size {ord::dbu_to_microns $value}] \
      -force_to_die_boundary
    lappend placed_pins $name
    incr index
  }
  return [llength $names]
}
