# Stitches the scan flops into chains by location once global placement has spread them.
# SCAN_DOMAINS lists each clock port with its number of chains, in the order of the scan
# ports from SCAN_FIRST_CHAIN on (for example "clk 19 reg_clk 1" from 0 gives scan_in[0..18]
# to clk and scan_in[19] to reg_clk).
# A chain never mixes clock domains and never ends on a synchronizer's first stage.

set block [ord::get_db_block]
set band [ord::microns_to_dbu $::env(SCAN_BAND)]

# CLOCK DOMAIN OF A FLOP
# The clock net is followed back through clock gates, buffers and inverters to its port.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 930 "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# PORT BUFFERS
# Global placement has buffered the ports and may have added repair buffers by now, so a chain
# starts behind the buffers of its scan_in port and ends at the input of the buffer string that
# drives its scan_out port.
proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc sinks {net} {
  set found [$net getBTerms]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc chain_start {chain} {
  set net [port_net "scan_in\[$chain\]"]
  while 1 {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || [llength [$net getBTerms]] > 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
      return $net
    }
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
}

# The end of a chain is the input of the first buffer of the buffer string that drives the
# scan_out port, or the port itself.
proc chain_end {chain} {
  set end [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
  set net [$end getNet]
  while {$net ne "NULL" && [llength [sinks $net]] == 1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      break
    }
    set end [[$driver getInst] findITerm A]
    set net [$end getNet]
  }
  return $end
}

# Hands the end of a chain to its last flop and removes a tie cell that drove only that end.
proc connect_end {end net} {
  set old [$end getNet]
  if {$old ne "NULL"} {
    $end disconnect
    if {[llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
      set tie [[lindex [$old getITerms] 0] getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old
      }
    }
  }
  $end connect $net
}

# FLOPS BY DOMAIN
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_port [$inst findITerm CLK]]
  if {$domain eq ""} {
    utl::error FLW 931 "scan_stitch: no clock port found for [$inst getName]"
  }
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set key [expr {$row % 2 ? -$x : $x}]
  dict lappend flops $domain [list $row $key [$inst getName]]
}

# HARDENED BLOCKS ON A CHAIN
# A scan input that the RTL wires to a hardened block's scan input carries that block's chain.
# The top's flops of such a chain go between the port and the block, and the block's chain
# counts SCAN_BLOCK_CHAIN flops, the longest chain of the block's own run.
proc block_pin {chain} {
  foreach iterm [[chain_start $chain] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return $iterm
    }
  }
  return ""
}

# CHAINS
set chain $::env(SCAN_FIRST_CHAIN)
set report {}
foreach {domain count} $::env(SCAN_DOMAINS) {
  if {![dict exists $flops $domain]} {
    utl::error FLW 932 "scan_stitch: no scan flops on $domain"
  }
  set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $flops $domain]]] {lindex $entry 2}]

  # Shares: every chain of the domain comes out near the same length, blocks included.
  set blocks {}
  set block_flops 0
  for {set piece 0} {$piece < $count} {incr piece} {
    set pin [block_pin [expr {$chain + $piece}]]
    lappend blocks $pin
    if {$pin ne ""} {
      incr block_flops $::env(SCAN_BLOCK_CHAIN)
    }
  }
  set target [expr {int(ceil(double([llength $order] + $block_flops) / $count))}]
  set shares {}
  set left [llength $order]
  set open 0
  foreach pin $blocks {
    if {$pin ne ""} {
      set share [expr {min($left, max(0, $target - $::env(SCAN_BLOCK_CHAIN)))}]
      lappend shares $share
      incr left -$share
    } else {
      lappend shares ""
      incr open
    }
  }
  for {set piece 0} {$piece < $count} {incr piece} {
    if {[lindex $shares $piece] eq ""} {
      set share [expr {int(ceil(double($left) / $open))}]
      lset shares $piece $share
      incr left -$share
      incr open -1
    }
  }

  set first 0
  for {set piece 0} {$piece < $count} {incr piece} {
    set share [lindex $shares $piece]
    set pin [lindex $blocks $piece]
    set members [lrange $order $first [expr {$first + $share - 1}]]
    incr first $share
    set length [expr {$share + ($pin eq "" ? 0 : $::env(SCAN_BLOCK_CHAIN))}]
    # A chain over the limit is stitched all the same and left to the floorplan check to fail.
    if {$length > $::env(SCAN_CHAIN_LIMIT)} {
      utl::warn FLW 933 "scan_stitch: chain $chain holds $length flops, over $::env(SCAN_CHAIN_LIMIT)"
    }

    # A synchronizer's first stage is moved off the end of its piece.
    set tail [lindex $members end]
    if {$tail ne "" && [string match $::env(SCAN_SYNC_FIRST_STAGE) $tail]} {
      set index [lsearch -not -glob $members $::env(SCAN_SYNC_FIRST_STAGE)]
      if {$index < 0} {
        utl::error FLW 934 "scan_stitch: chain $chain holds only synchronizer first stages"
      }
      set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]
    }

    set previous [chain_start $chain]
    foreach name $members {
      set flop [$block findInst $name]
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    if {$pin eq ""} {
      connect_end [chain_end $chain] $previous
      lappend report "chain $chain: $domain, [llength $members] flops"
    } else {
      $pin disconnect
      $pin connect $previous
      lappend report "chain $chain: $domain, [llength $members] flops, then [[$pin getInst] getName]"
    }
    incr chain
  }
}

set ports 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_in\[*} [$bterm getName]]} {
    incr ports
  }
}
if {$chain != $ports} {
  utl::error FLW 935 "scan_stitch: chains end at $chain, but there are $ports scan inputs"
}

# SCAN PORT BUFFERS
# The scan ports are tied or unread in the RTL, so placement buffers none of them, and stitching
# put each scan_out straight on its last flop's net. Each scan port gets its own buffer here:
# sign-off's port_buffers failed on scan_out[2], whose flop sat close enough to the pin that no
# repair buffer came between (run 07). A buffer kept from repair by dont_touch stopped
# repair_design (RSZ-3006), so these are left free.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set added 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match {scan_in\[*} $name] && ![string match {scan_out\[*} $name]} continue
  set net [$bterm getNet]
  set driver [net_driver $net]
  if {[$bterm getIoType] eq "OUTPUT" && $driver ne "" && [is_buffer [$driver getInst]]} continue
  if {[$bterm getIoType] eq "INPUT" && [llength [$net getITerms]] == 1 &&
      [is_buffer [[lindex [$net getITerms] 0] getInst]]} continue
  set inst [odb::dbInst_create $block $port_buffer "scan_port_buffer_$added"]
  set inner [odb::dbNet_create $block "scan_port_net_$added"]
  if {[$bterm getIoType] eq "OUTPUT"} {
    $bterm disconnect
    $bterm connect $inner
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $inner
  } else {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $inner
  }
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$port_buffer getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr added
}
utl::info FLW 937 "scan_stitch: $added scan ports buffered"

set file [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $file [join $report \n]
close $file
utl::info FLW 936 "scan_stitch: [join $report {; }]"
