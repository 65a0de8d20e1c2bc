# THE TOP AFTER ITS TREE
# Sourced by cts_after.tcl (GATE_BALANCE_TCL) at the top once the register tree is built from the
# hub: long clock nets get a buffer for each far group of loads (top_clock_split.tcl), early gates
# and leaves get delay stages and late ones a larger driver (top_clock_balance.tcl), then the clk
# chains are put in the tree's order (scan_reorder.tcl).
# The SRAM taps, the slices' branch and the repair follow in cts_after.tcl.
source [file join [file dirname [info script]] top_clock_split.tcl]
source [file join [file dirname [info script]] top_clock_balance.tcl]
source [file join [file dirname [info script]] scan_reorder.tcl]

# The new order's longest hops (a scan input to its chain's first flop, the last flop to the
# slice or the scan output) get their buffers now, ahead of the repair of timing.
estimate_parasitics -placement
repair_design_helper
