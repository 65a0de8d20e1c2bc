# REPAIR
export HOLD_SLACK_MARGIN = 10
# Setup keeps 20 ps for the step from estimates to extraction: with 10 ps, five endpoints missed by
# up to 12.1 ps once extracted (run 05).
export SETUP_SLACK_MARGIN = 20
export TNS_END_PERCENT = 100

# CLOCK TREE
# The SRAM clock pins go onto the register tree (cts_before.tcl, cts_after.tcl), and timing is
# repaired only after the SDC is read again with the tree built.
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/cts_before.tcl
export POST_CTS_TCL = $(FLOW_DIR)/scripts/cts_after.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# SRAMs are clocked this far (ps, slow corner) ahead of the registers' mean, for their 50 ps hold.
export SRAM_CLOCK_LEAD = 40
# Delay buffers that the tree builder put in front of a branch that ends latest of all come out
# (delay_trim.tcl): the slice's latest register 378.9 to 357.3 ps at placement (run 17 trial).
export CLOCK_DELAY_TRIM = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 25

# ROUTING
# Clock leaves at double spacing, at the layer's own width (clock_leaf_ndr.tcl): one leaf of the
# run 10 slice ran round an SRAM's corner on M3 to 73.8 ps at its pins (TT) against sign-off's
# 60 ps. A double-width rule (run 12) broke the kit's width tables and detailed routing did not
# converge (16,769 violations when stopped); double spacing keeps the width legal.
# The incremental global routes after the stage's repairs may end a few tracks over capacity
# (grt_incremental.tcl): on the run 18 slice the one after the hold repair stopped the flow,
# while a whole route of the same design ended with no overflow.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/slice_global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
# The routing session repairs the routed design on extracted parasitics and routes the touched
# nets again, when the level is in ECO_LEVELS (eco_route.tcl, flow/flow.mk).
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/scripts/eco_route.tcl
export SKIP_INCREMENTAL_REPAIR = 0
export SKIP_REPORT_METRICS = 1
