# Holds the placed database and the flow's settings to the floorplan and scan targets. Every
# rule prints one PASS or FAIL line, and any FAIL, or an error on the way, ends with exit 1.

set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set placed [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$results/3_place.odb"}]
set failures 0

# A breach listed in the project's pending list as floorplan/DESIGN/RULE is printed as OPEN
# with its reason and does not fail the check; any other breach does.
set pending [dict create]
set pending_file [file normalize [file join [file dirname [info script]] ../../signoff/pending]]
if {[file exists $pending_file]} {
  set handle [open $pending_file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^(floorplan/\S+)\s+(.*)$} $line -> key reason]} {
      dict set pending $key $reason
    }
  }
  close $handle
}

proc verdict {rule ok detail} {
  global failures pending design
  if {$ok} {
    puts "PASS $rule: $detail"
  } elseif {[dict exists $pending floorplan/$design/$rule]} {
    puts "OPEN $rule: $detail (pending: [dict get $pending floorplan/$design/$rule])"
  } else {
    puts "FAIL $rule: $detail"
    incr failures
  }
}

proc microns {value} {
  return [format %.2f [ord::dbu_to_microns $value]]
}

proc is_macro {inst} {
  return [[$inst getMaster] isBlock]
}

proc is_cell {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![string match TAPCELL* [$master getName]] && ![$master isFiller]}]
}

proc overlap {a b} {
  set dx [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
  set dy [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
  return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}

# Signal pins of a macro lie on its west or east edge (all SRAMs here) or its north or south edge
# (the hardened slice); the side is read from the placed pins.
proc pin_side {inst} {
  set box [$inst getBBox]
  set count [dict create west 0 east 0 south 0 north 0]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set distances [list \
      west [expr {[$pin xMin] - [$box xMin]}] east [expr {[$box xMax] - [$pin xMax]}] \
      south [expr {[$pin yMin] - [$box yMin]}] north [expr {[$box yMax] - [$pin yMax]}]]
    set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    dict incr count $side
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $count] 0]
}

# LOAD
foreach lib [concat $::env(SLOW_LIB_FILES)] {
  read_liberty $lib
}
read_db $placed
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set halo [ord::microns_to_dbu $::env(SRAM_HALO)]
set room [ord::microns_to_dbu $::env(SRAM_PIN_ROOM)]
set gap [expr {2 * ($halo + $room)}]
set macros [lmap inst [$block getInsts] {expr {[is_macro $inst] ? $inst : [continue]}}]
set srams [lmap inst $macros {expr {[string match fakeram* [[$inst getMaster] getName]] ? $inst : [continue]}}]

# UTILIZATION
# The starting figure is (cells + macros) / core on the floorplan database, before taps and repair.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set area [expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
  if {[is_macro $inst]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[is_cell $inst]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set placed_percent [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {[info exists ::env(CORE_UTILIZATION)] && $::env(CORE_UTILIZATION) ne ""} {
  set floorplan [odb::dbDatabase_create]
  odb::read_db $floorplan $results/2_1_floorplan.odb
  set start_block [[$floorplan getChip] getBlock]
  set start_core [$start_block getCoreArea]
  set start_area 0.0
  foreach inst [$start_block getInsts] {
    set master [$inst getMaster]
    set start_area [expr {$start_area + double([$master getWidth]) * [$master getHeight]}]
  }
  set start_percent [expr {100.0 * $start_area / ([$start_core dx] * double([$start_core dy]))}]
  verdict utilization [expr {abs($start_percent - $::env(CORE_UTILIZATION)) <= 1.0}] \
    [format "starting %.1f%% against %s%% (1 point allowed), %.1f%% placed" $start_percent $::env(CORE_UTILIZATION) $placed_percent]
} else {
  puts [format "NOTE utilization: not judged, the outline is set by the hardened blocks; %.1f%% placed" $placed_percent]
}

# KEEP-OUTS
# No cell inside a macro's halo, and no pin room filled beyond its density.
set intruders {}
foreach macro $macros {
  set box [$macro getBBox]
  set ring [odb::new_Rect [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  foreach inst [$block getInsts] {
    if {[is_macro $inst] || ![$inst isPlaced]} {
      continue
    }
    if {[overlap [$inst getBBox] $ring] > 0} {
      lappend intruders "[$inst getName] at [$macro getName]"
    }
  }
}
verdict halo [expr {![llength $intruders]}] \
  "[llength $intruders] cells within $::env(SRAM_HALO) um of a macro [lrange $intruders 0 4]"

set missing {}
set crowded {}
foreach sram $srams {
  set box [$sram getBBox]
  set side [pin_side $sram]
  if {$side eq "west"} {
    set strip [odb::new_Rect [expr {[$box xMin] - $halo - $room}] [$box yMin] [expr {[$box xMin] - $halo}] [$box yMax]]
  } else {
    set strip [odb::new_Rect [expr {[$box xMax] + $halo}] [$box yMin] [expr {[$box xMax] + $halo + $room}] [$box yMax]]
  }
  set limit ""
  foreach blockage [$block getBlockages] {
    if {[overlap [$blockage getBBox] $strip] >= 0.9 * [$strip dx] * double([$strip dy])} {
      set limit [$blockage getMaxDensity]
    }
  }
  if {$limit eq "" || $limit > $::env(SRAM_PIN_DENSITY)} {
    lappend missing [$sram getName]
    continue
  }
  set used 0.0
  foreach inst [$block getInsts] {
    if {[is_cell $inst]} {
      set used [expr {$used + [overlap [$inst getBBox] $strip]}]
    }
  }
  set percent [expr {100.0 * $used / ([$strip dx] * double([$strip dy]))}]
  if {$percent > $::env(SRAM_PIN_DENSITY) + 10} {
    lappend crowded [format "%s %.0f%%" [$sram getName] $percent]
  }
}
verdict pin_room [expr {![llength $missing] && ![llength $crowded]}] \
  "[llength $srams] SRAMs; without a pin-room blockage: [llength $missing] $missing; over $::env(SRAM_PIN_DENSITY)% + 10: [llength $crowded] $crowded"

# MACRO ORIENTATION
set wrong {}
foreach macro $macros {
  set master [[$macro getMaster] getName]
  set orient [$macro getOrient]
  switch -glob $master {
    fakeram_256x128 -
    fakeram7_64x256 {
      set allowed {R0 MY}
    }
    phc_slice {
      set allowed [dict get {u_slice0 MX u_slice1 R180 u_slice2 R0 u_slice3 MY} [$macro getName]]
    }
    default {
      set allowed {R0 MY MX R180}
    }
  }
  if {$orient ni $allowed} {
    lappend wrong "[$macro getName] $orient (allowed $allowed)"
  }
}
verdict orientation [expr {![llength $wrong]}] "[llength $macros] macros; wrong: $wrong"

# PIN-EDGE CLEARANCE
# In front of every SRAM pin edge, over the SRAM's height, no other macro within the logic gap.
set facing {}
foreach sram $srams {
  set box [$sram getBBox]
  if {[pin_side $sram] eq "west"} {
    set front [odb::new_Rect [expr {[$box xMin] - $gap}] [$box yMin] [$box xMin] [$box yMax]]
  } else {
    set front [odb::new_Rect [$box xMax] [$box yMin] [expr {[$box xMax] + $gap}] [$box yMax]]
  }
  foreach other $macros {
    if {$other ne $sram && [overlap [$other getBBox] $front] > 0} {
      lappend facing "[$sram getName] faces [$other getName]"
    }
  }
}
verdict pin_edge [expr {![llength $facing]}] "logic gap [microns $gap] um; [llength $facing] breaches $facing"

# PIN SIDES
proc port_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [$bterm getBBox]
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}

set misplaced {}
set checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set side [port_side $bterm]
  if {$design eq "phc_slice"} {
    set expected north
  } elseif {[regexp {^eng_(req|rsp)\[([0-9]+)\]$} $name -> kind bit]} {
    set width [expr {$kind eq "req" ? 66 : 37}]
    set expected [expr {$bit / $width < 4 ? "north" : "south"}]
  } elseif {[regexp {^eng_\w+\[([0-9]+)\]$} $name -> engine]} {
    set expected [expr {$engine < 4 ? "north" : "south"}]
  } elseif {[string match pb_* $name]} {
    set expected east
  } else {
    set expected west
  }
  incr checked
  if {$side ne $expected} {
    lappend misplaced "$name $side (expected $expected)"
  }
}
if {$design eq "phc_top"} {
  set clock_box [[$block findBTerm clk] getBBox]
  if {[$clock_box yMax] - [$die yMin] > 0.05 * [$die dy]} {
    lappend misplaced "clk is not at the southwest corner"
  }
}
verdict pin_sides [expr {![llength $misplaced]}] "$checked ports; misplaced [llength $misplaced] [lrange $misplaced 0 4]"

# SCAN
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[is_macro $inst] || [string match ICG* $master]} {
    continue
  }
  if {[[$inst getMaster] isSequential]} {
    if {[string match SDFH* $master]} {
      dict set scan_flops [$inst getName] 0
    } else {
      lappend plain [$inst getName]
    }
  }
}
verdict scan_flops [expr {![llength $plain] && [dict size $scan_flops]}] \
  "[dict size $scan_flops] scan flops, [llength $plain] plain [lrange $plain 0 4]"

# Each chain is traced from its scan_in port through SI and QN to its scan_out port. Buffers
# and inverters that repair put on a chain net are looked through.
proc chain_successor {net chain} {
  set nets [list $net]
  for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} {
          return [list port $bterm]
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
          return [list flop $inst]
        }
        if {[regexp {^scan_in\[([0-9]+)\]$} $pin -> index] && [[$inst getMaster] isBlock]} {
          return [list block [$inst findITerm "scan_out\[$index\]"]]
        }
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend further $output
          }
        }
      }
    }
    set nets $further
  }
  return {none {}}
}

set planned 0
foreach {domain count} $::env(SCAN_DOMAINS) {
  incr planned $count
}
set problems {}
set overlong {}
set lengths {}
for {set chain $::env(SCAN_FIRST_CHAIN)} {$chain < $::env(SCAN_FIRST_CHAIN) + $planned} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  set reached 0
  while {$net ne "NULL" && $length <= 20000} {
    lassign [chain_successor $net $chain] kind object
    if {$kind eq "flop"} {
      dict incr scan_flops [$object getName]
      set last [$object getName]
      incr length
      set net [[$object findITerm QN] getNet]
    } elseif {$kind eq "block"} {
      # A hardened block's chain counts with the length of the block's own longest chain.
      incr length $::env(SCAN_BLOCK_CHAIN)
      set last ""
      set net [$object getNet]
    } else {
      set reached [expr {$kind eq "port"}]
      break
    }
  }
  if {!$reached} {
    lappend problems "chain $chain does not reach scan_out\[$chain\]"
  }
  if {$length > $::env(SCAN_CHAIN_LIMIT)} {
    lappend overlong "chain $chain holds $length flops"
  }
  if {$last ne "" && [string match $::env(SCAN_SYNC_FIRST_STAGE) $last]} {
    lappend problems "chain $chain ends on $last"
  }
  lappend lengths $length
}
set unchained [dict size [dict filter $scan_flops value 0]]
set repeated [dict size [dict filter $scan_flops script {name seen} {expr {$seen > 1}}]]
if {$unchained} {
  lappend problems "$unchained scan flops on no chain"
}
if {$repeated} {
  lappend problems "$repeated scan flops on more than one chain"
}
verdict scan_chains [expr {![llength $problems]}] \
  "$planned chains traced; [join $problems {; }]"
verdict scan_chain_length [expr {![llength $overlong]}] \
  "$planned chains of $lengths flops (limit $::env(SCAN_CHAIN_LIMIT)); [join $overlong {; }]"

# ROUTING LAYERS
set top_layer [dict get {phc_slice M6 phc_top M7} $design]
set tech [ord::get_db_tech]
set limit [[$tech findLayer $top_layer] getRoutingLevel]
set breaches {}
if {$::env(MAX_ROUTING_LAYER) ne $top_layer} {
  lappend breaches "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER)"
}
set supply_layers {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $limit} {
        lappend breaches "[$bterm getName] on [$layer getName]"
      }
      if {[$bterm getSigType] in {POWER GROUND}} {
        dict set supply_layers [$layer getName] 1
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
        lappend breaches "[$net getName] strap on [$layer getName]"
        break
      }
    }
  }
}
if {[dict keys $supply_layers] ne [list $top_layer]} {
  lappend breaches "supply pins on [dict keys $supply_layers]"
}
verdict layers [expr {![llength $breaches]}] "top layer $top_layer; [llength $breaches] breaches [lrange $breaches 0 4]"

# RAIL VIAS
# Every M2 followpin rail meets the grid's vias at least every RAIL_VIA_GAP um, ends included. A
# rail whose vias were left out is fed along its own length only: the top's row beside the
# southern slices ran 183.9 um without a via and dropped 51 mV on VSS (run 06).
set gap_limit [ord::microns_to_dbu [expr {[info exists ::env(RAIL_VIA_GAP)] ? $::env(RAIL_VIA_GAP) : 12.0}]]
set m2 [$tech findLayer M2]
set breaches {}
set rail_count 0
set longest 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    lappend breaches "no $net_name net"
    continue
  }
  set rails {}
  set via_xs [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict lappend via_xs $y [expr {([$box xMin] + [$box xMax]) / 2}]
      } elseif {[$box getTechLayer] eq $m2 && [$box getDY] < [$box getDX]} {
        lappend rails [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach rail $rails {
    lassign $rail x1 y1 x2 y2
    incr rail_count
    set xs {}
    dict for {y row} $via_xs {
      if {$y < $y1 || $y > $y2} continue
      foreach x $row {
        if {$x >= $x1 && $x <= $x2} { lappend xs $x }
      }
    }
    set xs [lsort -integer [concat $x1 $xs $x2]]
    set gap 0
    for {set i 1} {$i < [llength $xs]} {incr i} {
      set gap [expr {max($gap, [lindex $xs $i] - [lindex $xs $i-1])}]
    }
    set longest [expr {max($longest, $gap)}]
    if {$gap > $gap_limit} {
      lappend breaches "$net_name rail at y [microns $y1] from x [microns $x1] to [microns $x2]: [microns $gap] um"
    }
  }
}
if {!$rail_count} {
  lappend breaches "no M2 rails"
}
verdict rail_vias [expr {![llength $breaches]}] \
  "$rail_count rails, longest run without a via [microns $longest] um (at most [microns $gap_limit]); [llength $breaches] breaches [lrange $breaches 0 2]"

# VERDICT
if {$failures} {
  puts "check_floorplan $design: $failures rules failed"
  exit 1
}
puts "check_floorplan $design: all rules passed"
