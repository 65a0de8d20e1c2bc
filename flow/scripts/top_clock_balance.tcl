# CLOCK BALANCE AT THE TOP
# Sourced by cts_after.tcl (GATE_BALANCE_TCL) once the top's register tree is built from the hub,
# before the SRAM taps and the slices' branch are set against the registers' mean.
#
# The tree builder balances each listed clock net on its own: every clock gate is a plain sink of
# the tree above it, so a gate's registers come a whole subtree after its neighbours, and the
# ungated leaves of the wide top tree spread too. On the top of run 07 the registers arrived from
# 519 to 692 ps at the slow corner (348 to 499 ps fast), gate groups lay up to 110 ps from the
# mean, and 4,200 hold misses took 9,642 hold buffers, 6,797 of them on scan paths between
# neighbouring flops of different groups (up to 16 buffers on one path).
#
# A unit is a clock gate with every register below it, or a leaf buffer of the ungated tree with
# the registers it drives. Each unit is brought toward the registers' mean at the slow corner as
# the tree left it, within CLOCK_BALANCE_TOLERANCE: an early unit gets CLOCK_BALANCE_BUFFER stages
# ahead of its input, a late one gets its driver one size larger.
# Delay stages are buffers of the tree's own flavor, so that they follow it across corners.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tolerance [expr {$::env(CLOCK_BALANCE_TOLERANCE) * 1e-12}]
set ::phc_balance_master [[ord::get_db] findMaster $::env(CLOCK_BALANCE_BUFFER)]
if {$::phc_balance_master eq "NULL"} {
  error "top_clock_balance.tcl: no cell $::env(CLOCK_BALANCE_BUFFER)"
}
set ::phc_balance_index 0

proc phc_is_gate {master_name} {
  return [string match ICG* $master_name]
}

# The unit of a register: its clock gate's CLK pin, else the A pin of the buffer driving its
# clock pin, else nothing (a register straight on a net without a buffer driver).
proc phc_unit_pin {clock_iterm} {
  set net [$clock_iterm getNet]
  set leaf_pin ""
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [phc_net_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[phc_is_gate $master_name]} {
      return [$inst findITerm CLK]
    }
    if {![phc_is_buffer $master_name]} {
      break
    }
    if {$leaf_pin eq ""} {
      set leaf_pin [$inst findITerm A]
    }
    set net [[$inst findITerm A] getNet]
  }
  return $leaf_pin
}

# Slow-corner arrival of every register clock pin, by dbITerm.
proc phc_register_arrivals {} {
  estimate_parasitics -placement
  lassign [::clock_arrival::measure clk] name pins means
  set arrivals [dict create]
  dict for {pin corners} $pins {
    # keys are the timer's pins
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq "" || ![phc_is_register [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    dict set arrivals $iterm [dict get $corners slow]
  }
  return $arrivals
}

proc phc_mean {values} {
  if {![llength $values]} {
    error "top_clock_balance.tcl: no register arrivals to average"
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc phc_add_stage {iterm} {
  set block [ord::get_db_block]
  set source [$iterm getNet]
  set index [incr ::phc_balance_index]
  set net [odb::dbNet_create $block [format "clk_balance_%d" $index]]
  $net setSigType CLOCK
  set inst [odb::dbInst_create $block $::phc_balance_master [format "clkbalance_%d" $index]]
  lassign [$iterm getAvgXY] ok x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $source
  [$inst findITerm Y] connect $net
  $iterm disconnect
  $iterm connect $net
}

# Takes back one stage of this script's ahead of the pin, if there is one.
proc phc_remove_stage {iterm} {
  set net [$iterm getNet]
  set driver [phc_net_driver $net]
  if {$driver eq "" || ![string match clkbalance_* [[$driver getInst] getName]]} {
    return 0
  }
  if {[llength [$net getITerms]] != 2} {
    return 0
  }
  set inst [$driver getInst]
  set source [[$inst findITerm A] getNet]
  $iterm disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  $iterm connect $source
  return 1
}

# UNITS
set units [dict create]
set unplaced 0
foreach inst [$block getInsts] {
  if {![phc_is_register [[$inst getMaster] getName]]} {
    continue
  }
  set clock_iterm [$inst findITerm CLK]
  if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
    continue
  }
  set pin [phc_unit_pin $clock_iterm]
  if {$pin eq ""} {
    incr unplaced
    continue
  }
  dict lappend units $pin $clock_iterm
}
puts "top_clock_balance.tcl: [dict size $units] units, $unplaced registers in none"

proc phc_report {label arrivals} {
  set values [dict values $arrivals]
  set sorted [lsort -real $values]
  set count [llength $sorted]
  puts [format "top_clock_balance.tcl: %s: %d registers, mean %.1f ps, %.1f to %.1f ps, 5%% %.1f, 95%% %.1f" \
    $label $count [expr {[phc_mean $values] * 1e12}] [expr {[lindex $sorted 0] * 1e12}] \
    [expr {[lindex $sorted end] * 1e12}] [expr {[lindex $sorted [expr {int(0.05 * $count)}]] * 1e12}] \
    [expr {[lindex $sorted [expr {int(0.95 * $count)}]] * 1e12}]]
}

set stage_delay [expr {$::env(CLOCK_BALANCE_STAGE_DELAY) * 1e-12}]
set leaf_units [lmap pin [dict keys $units] {expr {[phc_is_gate [[[$pin getInst] getMaster] getName]] ? [continue] : $pin}}]
set gate_units [lmap pin [dict keys $units] {expr {[phc_is_gate [[[$pin getInst] getMaster] getName]] ? $pin : [continue]}}]
puts "top_clock_balance.tcl: [llength $leaf_units] leaf buffers, [llength $gate_units] gates"

# Masters one size up for a late unit's driver.
proc phc_larger {master_name} {
  foreach {small large} {ICGx1_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx4_ASAP7_75t_L
    ICGx3_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
    BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L
    BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx8_ASAP7_75t_L
    BUFx6f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
    BUFx10_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
    BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} {
    if {$small eq $master_name} {
      return $large
    }
  }
  return ""
}

# One pass over some units against a fixed target. An early unit gets delay stages, a late one
# first gives back stages of its own and then gets its driver one size larger, once. A late unit
# is not moved up its branch: in a trial that loaded the nets above, the late end went from 683
# to 803 ps in three rounds while the mean rose from 578 to 649 ps.
proc phc_balance_pass {label pins units target tolerance stage_delay} {
  set arrivals [phc_register_arrivals]
  phc_report $label $arrivals
  set delayed 0
  set stages 0
  set eased 0
  set sized 0
  foreach pin $pins {
    set times {}
    foreach clock_iterm [dict get $units $pin] {
      if {[dict exists $arrivals $clock_iterm]} {
        lappend times [dict get $arrivals $clock_iterm]
      }
    }
    if {![llength $times]} {
      continue
    }
    set error [expr {[phc_mean $times] - $target}]
    if {$error > $tolerance} {
      set taken 0
      while {$error - $taken * $stage_delay > $tolerance / 2 && [phc_remove_stage $pin]} {
        incr taken
      }
      incr eased $taken
      if {!$taken && ![info exists ::phc_sized([$pin getInst])]} {
        set ::phc_sized([$pin getInst]) 1
        set larger [phc_larger [[[$pin getInst] getMaster] getName]]
        if {$larger ne ""} {
          set inst [$pin getInst]
          $inst swapMaster [[ord::get_db] findMaster $larger]
          # A buffer that this flow placed (FIRM, which legalisation does not move) takes a free
          # site again for its new width: a split buffer sized up from BUFx12 to BUFx16f stood
          # on a tap cell and stopped the tree's legalisation (DPL-0033).
          if {[$inst getPlacementStatus] eq "FIRM"} {
            lassign [$inst getLocation] x y
            $inst setPlacementStatus PLACED
            phc_fix_place $inst $x $y
          }
          incr sized
        }
      }
    } elseif {-$error > $tolerance} {
      set count [expr {max(1, int(round(-$error / $stage_delay)))}]
      for {set stage 0} {$stage < $count} {incr stage} {
        phc_add_stage $pin
      }
      incr delayed
      incr stages $count
    }
  }
  puts [format "top_clock_balance.tcl: %s, target %.1f ps: %d units delayed by %d stages, %d stages taken back, %d drivers sized up" \
    $label [expr {$target * 1e12}] $delayed $stages $eased $sized]
  return [expr {$delayed + $eased + $sized}]
}

# The strip tiles first, each as a whole (top_strip_balance.tcl).
source [file join [file dirname [info script]] top_strip_balance.tcl]

set target [phc_mean [dict values [phc_register_arrivals]]]
for {set round 0} {$round < $::env(CLOCK_BALANCE_ROUNDS)} {incr round} {
  set changes [phc_balance_pass "round $round, leaves" $leaf_units $units $target $tolerance $stage_delay]
  incr changes [phc_balance_pass "round $round, gates" $gate_units $units $target $tolerance $stage_delay]
  if {!$changes} {
    break
  }
}
phc_report "balanced" [phc_register_arrivals]
global_connect
