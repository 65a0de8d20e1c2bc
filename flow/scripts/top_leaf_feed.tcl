# LATE LEAVES (EXPERIMENT, NOT IN THE FLOW)
# Sourced at the end of top_gate_balance.tcl, with the environment below, in one experiment at
# the top's clock-tree stage (run 06); the flow does not source it.
# The tree builder reaches the engine strips along the north and south edges and the far end of
# the packet-buffer column through the deepest branches of its tree, with wire repeaters after
# its last level, so their registers came 80 to 110 ps after the mean (run 05). A leaf buffer
# whose registers are later than the mean by more than LEAF_BALANCE_SLACK gets a feed of its own:
# a chain of LEAF_FEED_BUFFER every LEAF_FEED_STEP um, on a straight path from the driver of the
# ancestor net whose arrival, plus the chain's estimated delay, comes nearest the mean.
# Tried at the clock-tree stage of the top with a slack of
# 30 ps, BUFx24 every 100 um and 55 ps a stage (placement estimates, SS): 27 leaves were fed, the
# north strip's mean came from 654 to 538 ps and the south strip's from 635 to 575 ps, but the
# chains loaded the upper tree nets, so the packet-buffer column's 90th percentile went from 615
# to 658 ps, and registers over 620 ps rose from 407 to 684. It is not in the flow.
# Environment of the experiment: LEAF_BALANCE_SLACK=30 LEAF_FEED_BUFFER=BUFx24_ASAP7_75t_L
# LEAF_FEED_STEP=100 LEAF_FEED_STAGE_DELAY=55.
if {[info exists ::env(LEAF_BALANCE_SLACK)] && $::env(LEAF_BALANCE_SLACK) ne ""} {
  set dbu [$block getDbUnitsPerMicron]
  set leaf_slack [expr {$::env(LEAF_BALANCE_SLACK) * 1e-12}]
  set feed_master [[ord::get_db] findMaster $::env(LEAF_FEED_BUFFER)]
  set feed_step [expr {$::env(LEAF_FEED_STEP) * $dbu}]
  set stage_delay [expr {$::env(LEAF_FEED_STAGE_DELAY) * 1e-12}]
  lassign [::clock_arrival::measure clk] name pins means
  set target [dict get $means slow]

  # leaf nets: driven by a tree buffer, with registers among their loads
  set leaves {}
  foreach net [$block getNets] {
    set driver [phc_net_driver $net]
    if {$driver eq "" || ![phc_is_buffer [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set registers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "CLK" &&
          [phc_is_register [[[$iterm getInst] getMaster] getName]]} {
        lappend registers $iterm
      }
    }
    if {[llength $registers]} {
      lappend leaves [list $net $registers]
    }
  }

  set feeds 0
  set feed_index 0
  foreach entry $leaves {
    lassign $entry net registers
    set mean [phc_mean_arrival $registers]
    if {$mean eq "" || $mean - $target <= $leaf_slack} {
      continue
    }
    set leaf_driver [phc_net_driver $net]
    set leaf_inst [$leaf_driver getInst]
    set leaf_in [$leaf_inst findITerm A]
    # the leaf buffer's own delay and wire to its registers stay with it
    set behind [expr {$mean - [phc_slow_arrival $leaf_in]}]
    lassign [$leaf_in getAvgXY] ok lx ly

    # ancestors above the leaf buffer, nearest first
    set ancestors {}
    set parent [$leaf_in getNet]
    while {1} {
      set driver [phc_net_driver $parent]
      if {$driver eq "" || ![phc_is_buffer [[[$driver getInst] getMaster] getName]]} {
        break
      }
      lappend ancestors $parent
      set parent [[[$driver getInst] findITerm A] getNet]
    }
    if {[llength $ancestors] < 2} {
      continue
    }
    set chosen ""
    set chosen_miss [expr {$mean - $target}]
    set chosen_stages 0
    foreach source [lrange $ancestors 1 end] {
      set driver [phc_net_driver $source]
      lassign [$driver getAvgXY] ok dx dy
      set distance [expr {abs($lx - $dx) + abs($ly - $dy)}]
      set stages [expr {max(1, int(ceil($distance / double($feed_step))))}]
      set estimate [expr {[phc_slow_arrival $driver] + $stages * $stage_delay + $behind}]
      set miss [expr {abs($estimate - $target)}]
      if {$miss < $chosen_miss} {
        set chosen $source
        set chosen_miss $miss
        set chosen_stages $stages
      }
    }
    if {$chosen eq ""} {
      continue
    }

    # the chain, evenly spaced on an L from the ancestor's driver to the leaf buffer
    lassign [[phc_net_driver $chosen] getAvgXY] ok dx dy
    set east [expr {$lx - $dx}]
    set north [expr {$ly - $dy}]
    set length [expr {abs($east) + abs($north)}]
    set feed_net $chosen
    for {set stage 1} {$stage <= $chosen_stages} {incr stage} {
      set along [expr {$length * ($stage - 0.5) / $chosen_stages}]
      if {$along <= abs($east)} {
        set x [expr {$dx + ($east >= 0 ? 1 : -1) * $along}]
        set y $dy
      } else {
        set x $lx
        set y [expr {$dy + ($north >= 0 ? 1 : -1) * ($along - abs($east))}]
      }
      set next [odb::dbNet_create $block [format "clk_leaf_feed_%d" $feed_index]]
      $next setSigType CLOCK
      set inst [odb::dbInst_create $block $feed_master [format "clkfeed_%d" $feed_index]]
      incr feed_index
      $inst setLocation [expr {int($x)}] [expr {int($y)}]
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $feed_net
      [$inst findITerm Y] connect $next
      set feed_net $next
    }
    $leaf_in disconnect
    $leaf_in connect $feed_net
    incr feeds
    puts [format "top_gate_balance.tcl: leaf %s, %d registers %.1f ps late, fed from %s through %d buffers (estimate %.1f ps off the mean)" \
      [$net getName] [llength $registers] [expr {($mean - $target) * 1e12}] [$chosen getName] \
      $chosen_stages [expr {$chosen_miss * 1e12}]]
  }
  global_connect
  estimate_parasitics -placement
  lassign [::clock_arrival::measure clk] name pins means
  puts [format "top_gate_balance.tcl: %d leaves fed, registers' mean now %.1f ps" \
    $feeds [expr {[dict get $means slow] * 1e12}]]
}
