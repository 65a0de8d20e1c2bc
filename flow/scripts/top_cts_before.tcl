# CLOCK TREE, BEFORE, AT THE TOP
# Clock gates: the top's gates drive subtrees up to 100 um away, which a x1 gate drives with over
# 300 ps of slew. Each becomes the x3 LVT gate, the flavor of the tree's buffers.
set gate_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_L]
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "top_cts_before.tcl: $gates clock gates resized to ICGx3_ASAP7_75t_L"

# Large gates become several (top_gate_split.tcl).
source [file join [file dirname [info script]] top_gate_split.tcl]

source [file join [file dirname [info script]] cts_before.tcl]

# TRUNK TO THE HUB
# The clock port is at the southwest corner and the slices' clock pins meet at the middle of the
# spine. A trunk of TOP_TRUNK_BUFFER every TOP_TRUNK_STEP um runs east along the south strip and
# north up the channel between the lower slices to a hub among the four slice clock pins, where
# the slices get their own drivers (top_clock_branch.tcl). From the hub the trunk runs on along
# the spine to the middle of the top's clock sinks, where the register tree is built, so that
# neither branch starts far from what it drives.
global phc_block_clock_pins phc_hub_net phc_trunk_first
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster $::env(TOP_TRUNK_BUFFER)]
set ::phc_branch_index 0

proc phc_new_buffer {master in_net out_net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master [format "clkslice_%d" $::phc_branch_index]]
  incr ::phc_branch_index
  [$inst findITerm A] connect $in_net
  [$inst findITerm Y] connect $out_net
  phc_fix_place $inst $x $y
  return $inst
}

# FIXED PLACES
# Each buffer of the trunk and the slices' branch is put on the legal site nearest to where it is
# meant to be, clear of fixed cells and blockages, and fixed there; the legalizer moves the cells
# that it lands on. Left to the legalizer, the run 09 hub went 72 um east of the slices' clock
# pins, so the slices' branch ran back west over 84 um from one BUFx4 and the slice pins took the
# clock at 432 ps (slow corner, placement estimates), 150 ps after the hub.
proc phc_fix_place {inst x y} {
  set block [ord::get_db_block]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set best_row ""
  set best_distance -1
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > $x || [$box xMax] < $x + $width} {
      continue
    }
    set distance [expr {abs([$box yMin] - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_row $row
      set best_distance $distance
    }
  }
  if {$best_row eq ""} {
    error "top_cts_before.tcl: no row under [$inst getName] at ($x, $y)"
  }
  set box [$best_row getBBox]
  set site [[$best_row getSite] getWidth]
  set row_y [$box yMin]
  set row_x [$box xMin]
  # Fixed cells and blockages within 30 um
  set reach [expr {30 * [$block getDbUnitsPerMicron]}]
  set obstacles {}
  foreach other [$block getInsts] {
    if {$other eq $inst || ![$other isFixed]} {
      continue
    }
    set obox [$other getBBox]
    if {[$obox xMax] < $x - $reach || [$obox xMin] > $x + $reach ||
        [$obox yMax] <= $row_y || [$obox yMin] >= $row_y + $height} {
      continue
    }
    lappend obstacles [list [$obox xMin] [$obox xMax]]
  }
  foreach blockage [$block getBlockages] {
    set obox [$blockage getBBox]
    if {[$obox yMax] <= $row_y || [$obox yMin] >= $row_y + $height} {
      continue
    }
    lappend obstacles [list [$obox xMin] [$obox xMax]]
  }
  set base [expr {$row_x + round(double($x - $row_x) / $site) * $site}]
  for {set step 0} {$step < 2000} {incr step} {
    foreach sign {1 -1} {
      set left [expr {$base + $sign * $step * $site}]
      if {$left < [$box xMin] || $left + $width > [$box xMax]} {
        continue
      }
      set clear 1
      foreach obstacle $obstacles {
        lassign $obstacle low high
        if {$left < $high && $left + $width > $low} {
          set clear 0
          break
        }
      }
      if {$clear} {
        $inst setOrient [$best_row getOrient]
        $inst setLocation $left $row_y
        $inst setPlacementStatus FIRM
        return
      }
    }
  }
  error "top_cts_before.tcl: no free site for [$inst getName] near ($x, $y)"
}

proc phc_new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

set hub_x 0
set hub_y 0
foreach entry $phc_block_clock_pins {
  lassign [[[$block findInst [lindex $entry 0]] findITerm clk] getAvgXY] ok x y
  set hub_x [expr {$hub_x + $x / double([llength $phc_block_clock_pins])}]
  set hub_y [expr {$hub_y + $y / double([llength $phc_block_clock_pins])}]
}
set root [$block findNet [lindex $phc_block_clock_pins 0 1]]
set port_box [[lindex [$root getBTerms] 0] getBBox]
set port_x [$port_box xMin]
set port_y [$port_box yMin]

set sinks {}
foreach iterm [$root getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend sinks $iterm
  }
}
set step [expr {$::env(TOP_TRUNK_STEP) * $dbu}]
set east [expr {abs($hub_x - $port_x)}]
set north [expr {abs($hub_y - $port_y)}]
set length [expr {$east + $north}]
# Stages evenly spaced, at most about TOP_TRUNK_STEP apart, the last one at the hub.
set stages [expr {max(1, int(round($length / double($step))))}]
set step [expr {$length / double($stages)}]
set net $root
set phc_trunk_first {}
for {set stage 1} {$stage <= $stages} {incr stage} {
  set along [expr {min($length, $stage * $step)}]
  if {$along <= $east} {
    set x [expr {$port_x + ($hub_x > $port_x ? 1 : -1) * $along}]
    set y $port_y
  } else {
    set x $hub_x
    set y [expr {$port_y + ($hub_y > $port_y ? 1 : -1) * ($along - $east)}]
  }
  set next [phc_new_net [format "clk_trunk_%d" $stage]]
  set inst [phc_new_buffer $trunk_master $net $next $x $y]
  if {$phc_trunk_first eq {}} {
    set phc_trunk_first [$inst getName]
  }
  set net $next
}
set phc_hub_net $net
puts "top_cts_before.tcl: trunk of $stages buffers to the hub at ([expr {$hub_x / $dbu}], [expr {$hub_y / $dbu}]) um"

# On along the spine to the middle of the sinks' extent (registers, clock gates and SRAMs), where
# the register tree's root comes closest to its farthest sinks.
set sink_low ""
set sink_high ""
foreach iterm $sinks {
  lassign [$iterm getAvgXY] ok x y
  if {$sink_low eq "" || $x < $sink_low} {
    set sink_low $x
  }
  if {$sink_high eq "" || $x > $sink_high} {
    set sink_high $x
  }
}
set sink_x [expr {($sink_low + $sink_high) / 2.0}]
set step [expr {$::env(TOP_TRUNK_STEP) * $dbu}]
set spine [expr {abs($sink_x - $hub_x)}]
set spine_stages [expr {int(round($spine / double($step)))}]
if {$spine_stages == 0 && $spine > $step / 4} {
  set spine_stages 1
}
for {set stage 1} {$stage <= $spine_stages} {incr stage} {
  set x [expr {$hub_x + ($sink_x - $hub_x) * $stage / double($spine_stages)}]
  set next [phc_new_net [format "clk_trunk_spine_%d" $stage]]
  phc_new_buffer $trunk_master $net $next $x $hub_y
  set net $next
}
set phc_tree_net $net
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $phc_tree_net
}
global_connect
puts "top_cts_before.tcl: $spine_stages more along the spine to the middle of the sinks' extent at x = [expr {$sink_x / $dbu}] um, [llength $sinks] sinks moved there"

# The tree is built only for the listed nets: the trunk's end, the register clock and every gated
# clock.
set clock_nets [list [$phc_tree_net getName] [[[$block findBTerm reg_clk] getNet] getName]]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend clock_nets [$gated getName]
    }
  }
}
set cts_args [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST)]
foreach {variable flag} {CTS_CLUSTER_SIZE -sink_clustering_size CTS_CLUSTER_DIAMETER -sink_clustering_max_diameter
  CTS_BUF_DISTANCE -distance_between_buffers} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    lappend cts_args $flag $::env($variable)
  }
}
if {[info exists ::env(TOP_CTS_FLAGS)]} {
  lappend cts_args {*}$::env(TOP_CTS_FLAGS)
}
set ::env(CTS_ARGS) [concat $cts_args [list -clk_nets [join $clock_nets " "]]]
puts "top_cts_before.tcl: tree for [llength $clock_nets] clock nets"
