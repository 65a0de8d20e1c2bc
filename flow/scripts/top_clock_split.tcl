# LONG CLOCK NETS
# Sourced by top_after_tree.tcl before the balance. The tree builder leaves some of its upper
# nets far from what they drive: one leaf-level net spanned 232 um to ten leaf buffers, whose
# inputs read up to 267 ps of slew at the slow corner (run 16 trial, placement estimates).
# Loads more than CLOCK_SPLIT_REACH um from their driver are grouped, each group within
# CLOCK_SPLIT_RADIUS um of its farthest member, and every group of two or more gets a buffer at
# its centre, so that the long wire carries one load and each group a short one. On that trial
# the clock-tree pins over 150 ps fell from 52 to 4 and the worst slew to 170.9 ps, while the
# registers' median arrival rose by 5 ps. The trunk and strip feeders are point to point by design
# and are left alone.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set split_reach [expr {$::env(CLOCK_SPLIT_REACH) * $dbu}]
set split_radius [expr {$::env(CLOCK_SPLIT_RADIUS) * $dbu}]
set split_master [[ord::get_db] findMaster $::env(CLOCK_SPLIT_BUFFER)]
if {$split_master eq "NULL"} {
  error "top_clock_split.tcl: no cell $::env(CLOCK_SPLIT_BUFFER)"
}

proc phc_manhattan {first second} {
  lassign $first x0 y0
  lassign $second x1 y1
  return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

set candidates {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} {
    continue
  }
  if {[string match clk_trunk_* [$net getName]] || [string match clk_strip_* [$net getName]]} {
    continue
  }
  set driver [phc_net_driver $net]
  if {$driver eq ""} {
    continue
  }
  lappend candidates $net
}

set split_nets 0
set split_buffers 0
set index 0
foreach net $candidates {
  set driver [phc_net_driver $net]
  lassign [$driver getAvgXY] ok dx dy
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    if {[phc_manhattan [list $x $y] [list $dx $dy]] > $split_reach} {
      lappend far [list $iterm $x $y]
    }
  }
  if {[llength $far] < 2} {
    continue
  }

  # groups round the farthest load left
  set groups {}
  while {[llength $far]} {
    set seed ""
    set seed_distance -1
    foreach entry $far {
      set distance [phc_manhattan [lrange $entry 1 2] [list $dx $dy]]
      if {$distance > $seed_distance} {
        set seed $entry
        set seed_distance $distance
      }
    }
    set group {}
    set rest {}
    foreach entry $far {
      if {[phc_manhattan [lrange $entry 1 2] [lrange $seed 1 2]] <= $split_radius} {
        lappend group $entry
      } else {
        lappend rest $entry
      }
    }
    lappend groups $group
    set far $rest
  }

  set made 0
  foreach group $groups {
    if {[llength $group] < 2} {
      continue
    }
    set cx 0.0
    set cy 0.0
    foreach entry $group {
      set cx [expr {$cx + [lindex $entry 1] / double([llength $group])}]
      set cy [expr {$cy + [lindex $entry 2] / double([llength $group])}]
    }
    set out [odb::dbNet_create $block [format "clk_split_%d" $index]]
    $out setSigType CLOCK
    set inst [odb::dbInst_create $block $split_master [format "clksplit_%d" $index]]
    incr index
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $out
    foreach entry $group {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $out
    }
    phc_fix_place $inst [expr {int($cx)}] [expr {int($cy)}]
    incr made
  }
  if {$made} {
    incr split_nets
    incr split_buffers $made
  }
}
global_connect
puts "top_clock_split.tcl: $split_buffers buffers on $split_nets clock nets with loads over $::env(CLOCK_SPLIT_REACH) um from their driver"
