# STRIP TILES AGAINST THE REGISTERS' MEAN
# Sourced by top_clock_balance.tcl, with its procedures defined, before the gates and leaves are
# balanced. Each strip tile's clock net is fed from the hub by its own chain of trunk buffers
# (top_cts_before.tcl), so its registers come early. Each round measures every tile's registers'
# mean at the slow corner against the mean of all registers, and puts CLOCK_BALANCE_BUFFER stages
# ahead of the tile's last feeder for an early tile, or takes stages back for a late one. The
# gates and leaves of the tiles are then balanced with the rest.
global phc_strip_nets

# Register clock pins below a net, through buffers and clock gates.
proc phc_strip_registers {root_net} {
  set registers {}
  set queue [list $root_net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[phc_is_buffer $master_name]} {
        set out [$inst findITerm Y]
      } elseif {[phc_is_gate $master_name] && [[$iterm getMTerm] getName] eq "CLK"} {
        set out [$inst findITerm GCLK]
      } elseif {[phc_is_register $master_name]} {
        lappend registers $iterm
        continue
      } else {
        continue
      }
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        lappend queue [$out getNet]
      }
    }
  }
  return $registers
}

if {[info exists phc_strip_nets] && [llength $phc_strip_nets]} {
  set strip_block [ord::get_db_block]
  set strip_tolerance [expr {$::env(CLOCK_BALANCE_TOLERANCE) * 1e-12}]
  set strip_stage [expr {$::env(CLOCK_BALANCE_STAGE_DELAY) * 1e-12}]
  set strip_members [dict create]
  foreach name $phc_strip_nets {
    set net [$strip_block findNet $name]
    if {$net eq "NULL"} {
      error "top_strip_balance.tcl: no net $name"
    }
    set registers [phc_strip_registers $net]
    if {![llength $registers]} {
      error "top_strip_balance.tcl: no registers below $name"
    }
    dict set strip_members $name $registers
  }
  for {set round 0} {$round < $::env(CLOCK_BALANCE_ROUNDS) + 1} {incr round} {
    set arrivals [phc_register_arrivals]
    set strip_target [phc_mean [dict values $arrivals]]
    set changes 0
    foreach name $phc_strip_nets {
      set times {}
      foreach iterm [dict get $strip_members $name] {
        if {[dict exists $arrivals $iterm]} {
          lappend times [dict get $arrivals $iterm]
        }
      }
      if {![llength $times]} {
        error "top_strip_balance.tcl: no register arrivals below $name"
      }
      set error [expr {[phc_mean $times] - $strip_target}]
      # the tile's last feeder, whose input takes the stages
      set feeder [[phc_net_driver [$strip_block findNet $name]] getInst]
      set pin [$feeder findITerm A]
      set count [expr {int(round(abs($error) / $strip_stage))}]
      if {-$error > $strip_tolerance} {
        for {set stage 0} {$stage < max(1, $count)} {incr stage} {
          phc_add_stage $pin
        }
        incr changes
      } elseif {$error > $strip_tolerance} {
        for {set stage 0} {$stage < max(1, $count)} {incr stage} {
          if {![phc_remove_stage $pin]} {
            break
          }
          incr changes
        }
      }
      puts [format "top_strip_balance.tcl: round %d, %s: %d registers at %.1f ps, target %.1f ps" \
        $round $name [llength $times] [expr {[phc_mean $times] * 1e12}] [expr {$strip_target * 1e12}]]
    }
    if {!$changes} {
      break
    }
  }
}
