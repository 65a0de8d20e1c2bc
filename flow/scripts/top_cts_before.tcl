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
# spine, which is also the middle of the top's registers. A trunk of TOP_TRUNK_BUFFER every
# TOP_TRUNK_STEP um runs east
# along the south strip and north up the channel between the lower slices to a hub there. The
# register tree is built from the hub, and the slices get their own driver at the hub
# (top_clock_branch.tcl), so both start from one point.
global phc_block_clock_pins phc_hub_net phc_trunk_first
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster $::env(TOP_TRUNK_BUFFER)]
set ::phc_branch_index 0

proc phc_new_buffer {master in_net out_net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master [format "clkslice_%d" $::phc_branch_index]]
  incr ::phc_branch_index
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $in_net
  [$inst findITerm Y] connect $out_net
  return $inst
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
set stages [expr {int(ceil($length / double($step)))}]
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
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $phc_hub_net
}
global_connect
puts "top_cts_before.tcl: trunk of $stages buffers to the hub at ([expr {$hub_x / $dbu}], [expr {$hub_y / $dbu}]) um, [llength $sinks] sinks moved to it"

# The tree is built only for the listed nets: the hub, the register clock and every gated clock.
set clock_nets [list [$phc_hub_net getName] [[[$block findBTerm reg_clk] getNet] getName]]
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
