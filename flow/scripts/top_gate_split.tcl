# CLOCK GATE SPLIT AT THE TOP
# Sourced by top_cts_before.tcl ahead of the tree. A clock gate with more than GATE_SPLIT_SIZE
# registers is cloned into gates of at most that many, each driving registers that lie together
# (in the order of a Hilbert curve over their clock pins) and placed at their centre. A clone
# shares the gate's clock, enable and test enable, so it passes the same edges. The tree builder
# builds each gated net on its own below its gate, so a gate of 256 or 280 registers spread over
# 100 um took a deep subtree: the packet-buffer interface's four large gates came 50 to 80 ps
# after the registers' mean (run 08).

set block [ord::get_db_block]
set limit $::env(GATE_SPLIT_SIZE)

proc phc_split_key {x y} {
  set n 4096
  set x [expr {min($n - 1, max(0, int($x)))}]
  set y [expr {min($n - 1, max(0, int($y)))}]
  set d 0
  for {set s [expr {$n / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    set d [expr {$d + $s * $s * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$n - 1 - $x}]
        set y [expr {$n - 1 - $y}]
      }
      set t $x
      set x $y
      set y $t
    }
  }
  return $d
}

set clones 0
set split 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set sinks [lmap iterm [$gated getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $sinks] <= $limit} {
    continue
  }
  # a grid of 0.25 um
  set quarter [expr {[$block getDbUnitsPerMicron] / 4.0}]
  set keyed {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] ok x y
    lappend keyed [list [phc_split_key [expr {$x / $quarter}] [expr {$y / $quarter}]] $iterm $x $y]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set groups [expr {int(ceil([llength $keyed] / double($limit)))}]
  set share [expr {int(ceil([llength $keyed] / double($groups)))}]
  for {set group 1} {$group < $groups} {incr group} {
    set part [lrange $keyed [expr {$group * $share}] [expr {($group + 1) * $share - 1}]]
    set clone [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split$group"]
    set net [odb::dbNet_create $block "[$gated getName]_split$group"]
    $net setSigType CLOCK
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$clone findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    foreach entry $part {
      lassign $entry key iterm x y
      $iterm disconnect
      $iterm connect $net
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    $clone setLocation [expr {int($sum_x / [llength $part])}] [expr {int($sum_y / [llength $part])}]
    $clone setPlacementStatus PLACED
    incr clones
  }
  incr split
}
if {$clones} {
  detailed_placement
}
puts "top_gate_split.tcl: $split clock gates over $limit registers split, $clones clones"
