source [file join [file dirname [info script]] pins.tcl]

proc engine_ports {first last} {
  set names {}
  for {set engine $first} {$engine <= $last} {incr engine} {
    foreach {port width} {eng_req 66 eng_rsp 37} {
      for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "$port\[[expr {$engine * $width + $bit}]\]"
      }
    }
    foreach port {eng_req_valid eng_req_ready eng_rsp_valid} {
      lappend names "$port\[$engine\]"
    }
  }
  return $names
}

# ENGINES
# Engines 0 to 3 sit on the north edge and 4 to 7 on the south edge, each on its own quarter.
for {set engine 0} {$engine < 4} {incr engine} {
  set from [expr {0.02 + 0.235 * $engine}]
  place_pin_group [engine_ports $engine $engine] north $from [expr {$from + 0.22}] M5
  place_pin_group [engine_ports [expr {$engine + 4}] [expr {$engine + 4}]] south $from [expr {$from + 0.22}] M5
}

# PACKET BUFFER
place_pin_group {pb_*} east 0.08 0.92 M4

# DISPATCH, REGISTER PORT AND TEST
# The clock enters at the southwest corner, and the rest of the west edge's pins face the spine's
# west end (y = 127.6 to 197.6 um, 0.39 to 0.61 of the edge). Pins beside a slice are reached only
# along the slice's edge: on run 17 the scan outputs at 0.20 to 0.38 (beside slice 2) had their
# drivers in the spine 60 to 90 um away and read up to 186.7 ps of slew at SS against 150 ps.
place_pin_group {clk} west 0.02 0.03 M4
place_pin_group {rst_n reg_clk reg_rst_n test_mode scan_en scan_*} west 0.40 0.47 M4
place_pin_group {disp_*} west 0.475 0.52 M4
place_pin_group {reg_*} west 0.525 0.60 M4
