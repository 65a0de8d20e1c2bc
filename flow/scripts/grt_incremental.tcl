# A WHOLE GLOBAL ROUTE AFTER THE LAST REPAIRS
# Sourced before global routing (slice_global_route.tcl). The global-routing stage routes again,
# after each of its repairs, only the nets that the repair changed, and stops the flow on any
# gcell left over capacity. On the run 18 slice the route after the hold repair (424 buffers)
# stopped on that (GRT-0116), while a whole global route of the same repaired design ends with
# no overflow (389,313 um of wire, run 18): in an incremental route the other nets stay fixed,
# so a few gcells can stay one track over. Allowed to end over capacity, the incremental route
# leaves no routes for the parasitics estimate that follows (EST-0005, run 18). So the routes
# after the timing repair and the power recovery close the incremental route with the overflow
# allowed, then route the whole design again with the stage's own arguments, which stops the
# flow on any overflow as before. The route after repair_design keeps the stock behaviour: given
# the flag there, the router left the register tree's root net (clknet_0_clk) over capacity
# instead of taking its spacing rule off, and the timing repair then read -1,265 ps of setup
# (run 18). A route is told by the congestion report that the stage names for it.
if {[info commands phc_grt_global_route] eq ""} {
  rename global_route phc_grt_global_route
  proc global_route {args} {
    set report [lsearch -inline -regexp $args {congestion_post_(repair_timing|recover_power)\.rpt$}]
    if {"-end_incremental" ni $args || $report eq ""} {
      return [uplevel 1 [list phc_grt_global_route {*}$args]]
    }
    puts "grt_incremental.tcl: global_route -end_incremental -allow_congestion, then a whole route"
    uplevel 1 [list phc_grt_global_route -end_incremental -allow_congestion]
    uplevel 1 [list phc_grt_global_route -congestion_report_file $report {*}$::env(GLOBAL_ROUTE_ARGS)]
  }
}
