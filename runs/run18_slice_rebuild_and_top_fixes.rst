Run 18: the slice rebuilt from its tree with the delay trim and the repair in its routing session; the top's floorplan fixes tried at global routing
=====================================================================================================================================================

Two builds side by side in work trees of their own: the slice from its placed database (run
15's placement, unchanged) through its tree, routing, final stage and views, and trials of the
top's routing and floorplan fixes up to global routing on the run 15 slice's routed views.

The slice
---------

``make slice-views NUM_CORES=14`` at commit 4997a75 and then at the commit after it, in a work
tree whose build folder holds a copy of the run 15 slice up to placement.

The tree, with the delay-buffer trim after the SRAM taps (``delay_trim.tcl``): 13 delay buffers in
6 chains, the latest register 352.9 ps without them (slow corner, placement estimates); one
buffer came out of the chain from ``delaybuf_9_clk``, whose latest register went from 377.2 to
355.6 ps, and the other five chains kept theirs (each of their latest registers unchanged
without its last buffer, so nothing was gained there). The SRAMs' clock arrivals at their taps:
287.0 to 318.6 ps against a target of 273.5 ps. Setup after the repair at the tree +21.4 ps as
the repair reports it with its 20 ps margin.

Global routing stopped twice before it passed:

.. list-table::
   :header-rows: 1

   * - start
     - what happened
   * - first, the stock stage
     - the whole route ends with no overflow; after repair_design (545 buffers in 325 nets) the incremental
       route takes the spacing rule off the register tree's root net (``clknet_0_clk``, GRT-0273)
       and passes; after the hold repair (424 hold buffers) the incremental route stops the flow
       on overflow (GRT-0116). Run 15 passed the same stage with 425 hold buffers.
   * - a probe of the same stage, its last incremental route allowed to end over capacity
     - the route ends over capacity (GRT-0115) and the database is written; a whole global route
       of that repaired database (``global_route -congestion_iterations 30``) ends with no
       overflow (389,313 um of wire)
   * - second, every incremental route allowed to end over capacity
     - the route after repair_design ends over capacity instead of taking the root net's rule
       off, and the timing repair then reads -1,265 ps of setup (the root net detoured); stopped
   * - third, only the routes after the timing repair and the power recovery allowed to end
       over capacity
     - the parasitics estimate after them stops on EST-0005: an incremental route left over
       capacity leaves no routes to estimate from
   * - fourth (``grt_incremental.tcl`` as committed)
     - those two routes close the incremental route with the overflow allowed and then route the
       whole design again with the stage's own arguments: both whole routes end with no
       overflow (29.77% of the resources used, 388,956 um of wire), and detailed routing starts
