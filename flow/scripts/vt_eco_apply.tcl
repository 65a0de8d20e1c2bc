# FLAVOR ECO ON THE ROUTED DATABASE, THE SWAPS
# Run after vt_eco.tcl, in a session of its own: reads RESULTS_DIR/5_route.odb as detailed routing
# left it, swaps each instance of RESULTS_DIR/5_5_vt_eco.swaps to its master in the order given,
# and writes RESULTS_DIR/5_route.odb. No parasitics are extracted here (vt_eco.tcl).
read_db $::env(RESULTS_DIR)/5_route.odb
set block [ord::get_db_block]
set handle [open $::env(RESULTS_DIR)/5_5_vt_eco.swaps]
set count 0
foreach line [split [read $handle] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "vt_eco_apply.tcl: no instance $name or master $master_name"
  }
  set old [$inst getMaster]
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
    error "vt_eco_apply.tcl: $master_name is not the footprint of [$old getName] ($name)"
  }
  $inst swapMaster $master
  incr count
}
close $handle
puts "vt_eco_apply.tcl: $count swaps"
write_db $::env(RESULTS_DIR)/5_route.odb
