# SLICE CLOCK BRANCH
# Sourced by cts_after.tcl at the top once the register tree is built from the hub
# (top_cts_before.tcl). The hub drives a buffer beside each slice clock pin. The slices'
# registers then arrive at the hub's arrival plus the slice registers' own mean arrival, which
# the slice flow writes beside its views, and delay buffers go on the slices' branch or ahead of
# the register tree until that meets the top registers' mean.

global phc_block_clock_pins phc_hub_net phc_trunk_first
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set hub_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

# SLICE INSERTION DELAY
# The slice registers' mean clock arrival from its clk pin at the slow corner, which the slice
# flow writes beside its views.
set arrival_file [file join $::env(SLICE_VIEWS) phc_slice_clock_slow.txt]
if {![file exists $arrival_file]} {
  error "top_clock_branch.tcl: no $arrival_file"
}
set handle [open $arrival_file]
set ::phc_slice_insertion [expr {[string trim [read $handle]] * 1e-12}]
close $handle
puts [format "top_clock_branch.tcl: slice registers' mean clock arrival %.1f ps" [expr {$::phc_slice_insertion * 1e12}]]

# SLICE DRIVERS
# The hub drives one buffer beside each slice clock pin, so that no long wire hangs on the hub and
# each pin gets a sharp edge. Delay for the slices goes between the hub and these drivers.
lassign [[phc_net_driver $phc_hub_net] getAvgXY] ok hub_x hub_y
set slice_drivers {}
foreach entry $phc_block_clock_pins {
  set iterm [[$block findInst [lindex $entry 0]] findITerm clk]
  lassign [$iterm getAvgXY] ok x y
  set pin_net [phc_new_net [format "clk_slice_pin_%d" [lsearch $phc_block_clock_pins $entry]]]
  set side [expr {$y > $hub_y ? -2 : 2}]
  lappend slice_drivers [phc_new_buffer $hub_master $phc_hub_net $pin_net $x [expr {$y + $side * $dbu}]]
  $iterm connect $pin_net
}
set tree_root_loads {}
foreach iterm [$phc_hub_net getITerms] {
  if {![$iterm isOutputSignal] && [lsearch $slice_drivers [$iterm getInst]] < 0} {
    lappend tree_root_loads $iterm
  }
}

# BALANCE
# The slices' registers against the mean of the top's registers at the slow corner. A delay
# buffer between the hub and the slice drivers delays the slices; one ahead of the register
# tree's root delays the top's registers. The balance stops when the sign of the difference
# turns, since a further buffer would only swing it back.
proc phc_slice_arrival {} {
  global phc_block_clock_pins
  sta::worst_slack_cmd max
  set pin [get_pins [lindex $phc_block_clock_pins 0 0]/clk]
  set vertex [lindex [$pin vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  return [expr {[dict get $times clk slow] + $::phc_slice_insertion}]
}

proc phc_register_mean {} {
  lassign [::clock_arrival::measure clk] name pins means
  return [dict get $means slow]
}

# Each round adds one delay stage, on the slices' side or ahead of the register tree, and takes
# the buffer size whose delay brings the two closest; the balance stops when no stage brings them
# closer or they are within the tolerance. One BUFx4 stage driving the four slice drivers added
# 58 ps, too coarse for a 40 ps difference (trial on the run 09 placement), so every size of the
# list below is tried.
set delay_masters {}
foreach name {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} {
  lappend delay_masters [[ord::get_db] findMaster $name]
}
proc phc_branch_difference {} {
  estimate_parasitics -placement
  set slices [phc_slice_arrival]
  set registers [phc_register_mean]
  return [list [expr {$slices - $registers}] $slices $registers]
}
set tolerance 10e-12
for {set round 0} {$round < 8} {incr round} {
  lassign [phc_branch_difference] difference slices registers
  puts [format "top_clock_branch.tcl: round %d, slice registers %.1f ps, top registers %.1f ps" \
    $round [expr {$slices * 1e12}] [expr {$registers * 1e12}]]
  if {abs($difference) <= $tolerance} {
    break
  }
  if {$difference < 0} {
    # slices early: one more buffer between the hub and the slice drivers
    set source [[[lindex $slice_drivers 0] findITerm A] getNet]
    set delayed [phc_new_net [format "clk_slice_delay_%d" $round]]
    foreach driver $slice_drivers {
      [$driver findITerm A] disconnect
      [$driver findITerm A] connect $delayed
    }
    set place [list $hub_x [expr {$hub_y - (2 + $round) * $dbu}]]
    set stage [phc_new_buffer [lindex $delay_masters 0] $source $delayed {*}$place]
    set loads $slice_drivers
    set undo_net $source
  } else {
    # slices late: one more buffer ahead of the register tree
    set feed [[[lindex $tree_root_loads 0] getNet] getName]
    set feed_net [$block findNet $feed]
    set delayed [phc_new_net [format "clk_tree_delay_%d" $round]]
    foreach iterm $tree_root_loads {
      $iterm disconnect
      $iterm connect $delayed
    }
    lassign [[phc_net_driver $feed_net] getAvgXY] ok x y
    set place [list [expr {$x + 2 * $dbu}] $y]
    set stage [phc_new_buffer [lindex $delay_masters 0] $feed_net $delayed {*}$place]
    set loads {}
    set undo_net $feed_net
  }
  set best ""
  set best_difference $difference
  foreach master $delay_masters {
    $stage swapMaster $master
    phc_fix_place $stage {*}$place
    set trial [lindex [phc_branch_difference] 0]
    if {abs($trial) < abs($best_difference)} {
      set best $master
      set best_difference $trial
    }
  }
  if {$best eq ""} {
    # no size brings them closer: the stage comes out again
    if {[llength $loads]} {
      foreach driver $slice_drivers {
        [$driver findITerm A] disconnect
        [$driver findITerm A] connect $undo_net
      }
    } else {
      foreach iterm $tree_root_loads {
        $iterm disconnect
        $iterm connect $undo_net
      }
    }
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $delayed
    puts "top_clock_branch.tcl: no delay stage brings them closer"
    break
  }
  $stage swapMaster $best
  phc_fix_place $stage {*}$place
  puts [format "top_clock_branch.tcl: round %d, a %s stage on the %s side" $round [$best getName] \
    [expr {[llength $loads] ? "slices'" : "register tree's"}]]
}
global_connect
