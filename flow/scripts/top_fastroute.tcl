# Over the slices the top routes north-south on M7 alone, with no pins or cells to reach there,
# so M7 keeps nearly all its tracks. M2 to M6 keep 85%: at 75% the spine rows at the mouths of
# the channel between the slices (x = 190 to 210 um), where the nets to the engine strips turn
# into the channel, held 453 gcells over capacity after 10 extra iterations and 227 after 15;
# at 85% none were left after 8 (run 08, global routing alone on the clock-tree database).
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M6 0.15
set_global_routing_layer_adjustment M7 0.05

# M7 OVER THE SLICES
# The global router takes a block's topmost obstruction to close the layer above it too, so with
# the slice's M6 obstruction it found no M7 over the slices and overflowed on their M3. For global
# routing only, the slices take a copy of their abstract without the M6 obstruction, and an M6
# obstruction of the top's own stands in for it. top_after_global_route.tcl puts both back.
set handle [open $::env(SLICE_VIEWS)/phc_slice.lef]
set lines [split [read $handle] "\n"]
close $handle
set kept {}
set section ""
set dropped 0
foreach line $lines {
  if {[regexp {^  (OBS|END)\s*$} $line -> word]} {
    set section [expr {$word eq "OBS" ? "obs" : ""}]
  } elseif {$section ne "" && [regexp {^    LAYER (\S+) ;} $line -> layer]} {
    set section [expr {$layer eq "M6" ? "m6" : "obs"}]
  }
  if {$section eq "m6"} {
    incr dropped
    continue
  }
  lappend kept [regsub -all {\mphc_slice\M} $line phc_slice_grt]
}
if {!$dropped} {
  error "top_fastroute.tcl: no M6 obstruction in the slice abstract"
}
set grt_lef $::env(OBJECTS_DIR)/phc_slice_grt.lef
set handle [open $grt_lef w]
puts $handle [join $kept "\n"]
close $handle
read_lef $grt_lef

# Timing views of the copy, one for each corner, so that the timer keeps the slices' arcs.
foreach corner $::env(CORNERS) {
  set handle [open $::env(SLICE_VIEWS)/phc_slice_$corner.lib]
  set lib [regsub -all {\mphc_slice(?=\M|_slow|_fast|_typical)} [read $handle] phc_slice_grt]
  close $handle
  set grt_lib $::env(OBJECTS_DIR)/phc_slice_grt_$corner.lib
  set handle [open $grt_lib w]
  puts -nonewline $handle $lib
  close $handle
  read_liberty -corner $corner $grt_lib
}

global phc_grt_obstructions
set phc_grt_obstructions {}
set block [ord::get_db_block]
set grt_master [[ord::get_db] findMaster phc_slice_grt]
set m6 [[[ord::get_db] getTech] findLayer M6]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "phc_slice"} {
    continue
  }
  if {![$inst swapMaster $grt_master]} {
    error "top_fastroute.tcl: [$inst getName] cannot take the routing abstract"
  }
  set box [$inst getBBox]
  lappend phc_grt_obstructions [odb::dbObstruction_create $block $m6 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "top_fastroute.tcl: [llength $phc_grt_obstructions] slices routed against their abstract without M6"

# THE SLICES' RINGS
# A slice's abstract obstructs M1 to M6 over its core only, the same rectangle on each layer, which
# leaves a ring of about 1.1 um inside its outline free; the slice's M6 supply straps run across
# that ring to the outline. Detailed routing of the run 17 top used the rings beside the channel
# between the slices and ended after 64 iterations with 5 violations there, each a wire that
# reached from a ring into the slice's obstruction or its VSS strap (M6 shorts of net39882,
# net42398 and net38351, an M4 spacing of net49681, all at x = 194.41 um). The rings are closed
# to routing on M1 to M6 by obstructions of the top's own, which stay for detailed routing. The
# core rectangle is read from the M5 obstruction, since the copy for global routing has no M6 one.
proc phc_ring_strips {inst} {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set width [$master getWidth]
  set height [$master getHeight]
  set core {}
  foreach obs [$master getObstructions] {
    if {[[$obs getTechLayer] getName] ne "M5"} {
      continue
    }
    if {[llength $core]} {
      error "top_fastroute.tcl: [$inst getName] has more than one M5 obstruction in its abstract"
    }
    set x0 [$obs xMin]
    set y0 [$obs yMin]
    set x1 [$obs xMax]
    set y1 [$obs yMax]
    switch [$inst getOrient] {
      R0 {}
      MY { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
      MX { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
      R180 {
        lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
        lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
      }
      default { error "top_fastroute.tcl: [$inst getName] has orientation [$inst getOrient]" }
    }
    set core [list [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $y0}] \
      [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}]]
  }
  if {[llength $core] != 4} {
    error "top_fastroute.tcl: [$inst getName] has no M5 obstruction in its abstract"
  }
  lassign $core cx0 cy0 cx1 cy1
  set bx0 [$box xMin]
  set by0 [$box yMin]
  set bx1 [$box xMax]
  set by1 [$box yMax]
  set strips {}
  if {$cx0 > $bx0} { lappend strips [list $bx0 $by0 $cx0 $by1] }
  if {$cx1 < $bx1} { lappend strips [list $cx1 $by0 $bx1 $by1] }
  if {$cy0 > $by0} { lappend strips [list $cx0 $by0 $cx1 $cy0] }
  if {$cy1 < $by1} { lappend strips [list $cx0 $cy1 $cx1 $by1] }
  return $strips
}

set tech [[ord::get_db] getTech]
set ring_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "phc_slice_grt"} {
    continue
  }
  foreach strip [phc_ring_strips $inst] {
    foreach layer_name {M1 M2 M3 M4 M5 M6} {
      odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}$strip
      incr ring_count
    }
  }
}
if {!$ring_count} {
  error "top_fastroute.tcl: no ring left to close around the slices"
}
puts "top_fastroute.tcl: $ring_count ring obstructions around the slices on M1 to M6"

# Every clock net at double spacing (top_clock_ndr.tcl).
source [file join [file dirname [info script]] top_clock_ndr.tcl]
