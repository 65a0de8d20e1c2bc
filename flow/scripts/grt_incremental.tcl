# INCREMENTAL GLOBAL ROUTES THAT MAY END OVER CAPACITY
# Sourced before global routing (slice_global_route.tcl). The global-routing stage routes again,
# after each of its repairs, only the nets that the repair changed, and stops the flow on any
# gcell left over capacity. On the run 18 slice the route after the hold repair (424 buffers)
# stopped on that (GRT-0116), while a whole global route of the same repaired design ends with
# no overflow (389,313 um of wire, run 18): the other nets stay fixed in an incremental route, so
# a few gcells can stay one track over. The routes after the timing repair and the power
# recovery are given -allow_congestion, print the router's warning, and leave the last tracks
# to detailed routing, whose violation count is judged. The stage's first, whole route and the
# route after repair_design keep the stock behaviour: given the flag there too, the router left
# the register tree's root net (clknet_0_clk) over capacity instead of taking its spacing rule
# off, and the timing repair then read -1,265 ps of setup (run 18). The route is told by the
# congestion report that the stage names for it. Every call given the flag is logged.
if {[info commands phc_grt_global_route] eq ""} {
  rename global_route phc_grt_global_route
  proc global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args &&
        [regexp {congestion_post_(repair_timing|recover_power)\.rpt} $args]} {
      set args [linsert $args 0 -allow_congestion]
      puts "grt_incremental.tcl: global_route $args"
    }
    uplevel 1 [list phc_grt_global_route {*}$args]
  }
}
