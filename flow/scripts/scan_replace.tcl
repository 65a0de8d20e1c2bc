# Every DFFHQN becomes its SDFH twin (same drive, same Vt, QN output, no reset). OpenROAD's
# scan_replace crashes on ASAP7, so the swap is done on the database. Each SI is tied to its own QN
# until scan_stitch.tcl orders the chains by location after global placement.

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 901 "scan_replace: no scan_en net"
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    continue
  }
  set twin [$db findMaster SDFH${drive}_ASAP7_75t_${vt}]
  if {$twin eq "NULL"} {
    utl::error FLW 902 "scan_replace: no scan twin for $master_name"
  }
  # swapMaster refuses a master with more pins, so the twin is a new instance that takes over
  # the connections and then the name.
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block $twin ${name}_scan]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" && $pin eq "QN"} {
      set net [odb::dbNet_create $block ${name}_qn]
    }
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [[$scan_flop findITerm QN] getNet]
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}

# LEFTOVER FLOPS
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  if {[$master isSequential] && ![string match SDFH* [$master getName]]} {
    lappend plain "[$inst getName] ([$master getName])"
  }
}
if {[llength $plain]} {
  utl::error FLW 904 "scan_replace: flops without scan: [join [lrange $plain 0 9] {, }]"
}
utl::info FLW 905 "scan_replace: $swapped flops swapped to SDFH"
