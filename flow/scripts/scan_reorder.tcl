# SCAN ORDER AFTER THE TREE
# Sourced at the top once the clock tree is built and balanced (top_after_tree.tcl), ahead of the
# repair. The chains were stitched by location before the tree existed, so neighbours on a chain
# often hang on different branches of the tree. Hold on a scan path then meets the timing derate
# on every stage below the branches' common point: on the run 07 top, neighbours whose mean
# arrivals differed by under 10 ps still took 2,659 hold buffers, and 4,199 hold misses took 8,635.
#
# Here the clk chains' own flops keep their chains' lengths, but take their places in the order of
# a walk down the clock tree from the clk port, each net's loads visited along a Hilbert curve, so
# that neighbours share their leaf or the branch just above it. Each chain keeps its scan input,
# and its end (the slice's scan input or the scan output) moves to its new last flop. Chains on
# other clocks are left as they are. A chain never ends on a synchronizer's first stage.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Hilbert index of a point on a grid of 4096 x 4096 cells of 0.25 um.
proc phc_hilbert {x y} {
  set n 4096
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

proc phc_place_key {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  set gx [expr {min(4095, max(0, int(4.0 * $x / $dbu)))}]
  set gy [expr {min(4095, max(0, int(4.0 * $y / $dbu)))}]
  return [phc_hilbert $gx $gy]
}

proc phc_is_scan_flop {master_name} {
  return [string match SDFH* $master_name]
}

# Flops below a clock net in tree order.
proc phc_tree_order {net depth} {
  if {$depth > 64} {
    error "scan_reorder.tcl: clock tree deeper than 64 levels at [$net getName]"
  }
  set children {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[phc_is_scan_flop $master_name] && $pin eq "CLK"} {
      lappend children [list [phc_place_key $inst] flop $inst]
    } elseif {[phc_is_buffer $master_name]} {
      lappend children [list [phc_place_key $inst] net [[$inst findITerm Y] getNet]]
    } elseif {[string match ICG* $master_name] && $pin eq "CLK"} {
      lappend children [list [phc_place_key $inst] net [[$inst findITerm GCLK] getNet]]
    }
  }
  set order {}
  foreach child [lsort -integer -index 0 $children] {
    lassign $child key kind object
    if {$kind eq "flop"} {
      lappend order $object
    } elseif {$object ne "NULL"} {
      lappend order {*}[phc_tree_order $object [expr {$depth + 1}]]
    }
  }
  return $order
}

# The net that a chain starts on: its scan input's, or behind the port's buffers.
proc phc_chain_start {chain} {
  set bterm [[ord::get_db_block] findBTerm "scan_in\[$chain\]"]
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || [llength [$net getBTerms]] > 1 ||
        ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

# Loads reached from a net through buffers only (repair put wire buffers on long scan hops), each
# with the pin on the net that leads to it: {pin load} pairs.
proc phc_reached {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && $depth < 8} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        foreach pair [phc_reached $out [expr {$depth + 1}]] {
          lappend found [list $iterm [lindex $pair 1]]
        }
      }
    } else {
      lappend found [list $iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found [list $bterm $bterm]
  }
  return $found
}

proc phc_is_iterm {object} {
  return [string match *dbITerm* $object]
}

proc phc_is_scan_in {load} {
  return [expr {[phc_is_iterm $load] && [[$load getMTerm] getName] eq "SI" &&
    [phc_is_scan_flop [[[$load getInst] getMaster] getName]]}]
}

# Whether a load is a chain's end: a block's scan input or a scan output port.
proc phc_is_chain_end {load} {
  if {[phc_is_iterm $load]} {
    return [expr {[[[$load getInst] getMaster] isBlock] && [string match {scan_in*} [[$load getMTerm] getName]]}]
  }
  return [string match {scan_out*} [$load getName]]
}

# The pin nearest a chain's end that leads to it alone: the end itself, or the input of the first
# buffer of a string that drives only the end.
proc phc_exclusive {load} {
  set element $load
  while {1} {
    set net [$element getNet]
    if {$net eq "NULL"} {
      return $element
    }
    set loads [expr {[llength [$net getBTerms]] + [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]}]
    set driver [phc_net_driver $net]
    if {$loads != 1 || $driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $element
    }
    set element [[$driver getInst] findITerm A]
  }
}

# A chain from its start net: its flops, and the pin that leads to its end alone.
proc phc_trace_chain {net} {
  set flops {}
  while {1} {
    set next ""
    set end ""
    foreach pair [phc_reached $net 0] {
      lassign $pair pin load
      if {[phc_is_scan_in $load]} {
        set next [$load getInst]
      } elseif {[phc_is_chain_end $load]} {
        set end [phc_exclusive $load]
      }
    }
    if {$next eq ""} {
      return [list $flops $end]
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
}

# Buffers that drive nothing once the chains have moved, and their nets.
proc phc_sweep_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL"} {
        continue
      }
      if {[llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0 && ![$out isSpecial]} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
        incr removed
        set again 1
      }
    }
  }
  return $removed
}

# CHAINS ON CLK
set clock_root [[$block findBTerm clk] getNet]
set tree [phc_tree_order $clock_root 0]
set rank [dict create]
set index 0
foreach flop $tree {
  dict set rank $flop $index
  incr index
}

set chains {}
set members {}
set skipped 0
foreach bterm [lsort -dictionary [lmap b [$block getBTerms] {expr {[string match {scan_in*} [$b getName]] ? [$b getName] : [continue]}}]] {
  set chain [regsub {scan_in\[(\d+)\]} $bterm {\1}]
  set start [phc_chain_start $chain]
  if {$start eq "NULL"} {
    incr skipped
    continue
  }
  lassign [phc_trace_chain $start] flops end
  set on_clock [expr {[llength $flops] > 0}]
  foreach flop $flops {
    if {![dict exists $rank $flop]} {
      set on_clock 0
    }
  }
  if {!$on_clock || $end eq ""} {
    incr skipped
    continue
  }
  lappend chains [list $chain $start [llength $flops] $end]
  lappend members {*}$flops
}
set order [lmap entry [lsort -integer -index 0 [lmap flop $members {list [dict get $rank $flop] $flop}]] {
  lindex $entry 1
}]

# RESTITCH
set first 0
foreach entry $chains {
  lassign $entry chain start length end
  set flops [lrange $order $first [expr {$first + $length - 1}]]
  incr first $length
  set tail [lindex $flops end]
  if {[string match $::env(SCAN_SYNC_FIRST_STAGE) [$tail getName]]} {
    set index [lsearch -not -glob [lmap flop $flops {$flop getName}] $::env(SCAN_SYNC_FIRST_STAGE)]
    if {$index < 0} {
      utl::error FLW 941 "scan_reorder: chain $chain holds only synchronizer first stages"
    }
    set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
  }
  set previous $start
  foreach flop $flops {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  $end disconnect
  $end connect $previous
}
set swept [phc_sweep_buffers]

# The walk's neighbours: how many consecutive pairs share their clock net.
set shared 0
set pairs 0
foreach entry $chains {
  lassign $entry chain start length end
  lassign [phc_trace_chain $start] flops end
  if {[llength $flops] != $length || $end eq ""} {
    utl::error FLW 942 "scan_reorder: chain $chain holds [llength $flops] flops after the new order, not $length"
  }
  for {set i 1} {$i < [llength $flops]} {incr i} {
    incr pairs
    if {[[[lindex $flops $i] findITerm CLK] getNet] eq [[[lindex $flops [expr {$i - 1}]] findITerm CLK] getNet]} {
      incr shared
    }
  }
}
utl::info FLW 943 [format "scan_reorder: %d chains on clk (%d flops) in tree order, %d left as they were, %d buffers left without loads removed; %d of %d neighbours share their clock net" \
  [llength $chains] [llength $order] $skipped $swept $shared $pairs]
