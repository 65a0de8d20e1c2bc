# TEST CONTROLS
# repair_design leaves a net under case analysis alone, so the scan enable (thousands of SE
# pins) and test mode would keep their raw fanout and slew. Their case analysis is lifted for
# this repair only; every later session reads the SDC and puts it back.
foreach port {scan_en test_mode} {
  if {[llength [get_ports -quiet $port]]} {
    unset_case_analysis [get_ports $port]
  }
}
