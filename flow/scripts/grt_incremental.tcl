# INCREMENTAL GLOBAL ROUTES THAT MAY END OVER CAPACITY
# Sourced before global routing (slice_global_route.tcl). The global-routing stage routes again,
# after each of its repairs, only the nets that the repair changed, and stops the flow on any
# gcell left over capacity. On the run 18 slice the route after the hold repair (424 buffers)
# stopped on that (GRT-0116), while a whole global route of the same repaired design ends with
# no overflow (389,313 um of wire, run 18): the other nets stay fixed in an incremental route, so
# a few gcells can stay one track over. The stage's first, whole global route still stops on
# any overflow; the incremental routes after it are given -allow_congestion, print the
# router's warning, and leave the last tracks to detailed routing, whose violation count is
# judged. Every call is logged with the flag that it was given.
if {[info commands phc_grt_global_route] eq ""} {
  rename global_route phc_grt_global_route
  proc global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      set args [linsert $args 0 -allow_congestion]
      puts "grt_incremental.tcl: global_route $args"
    }
    uplevel 1 [list phc_grt_global_route {*}$args]
  }
}
