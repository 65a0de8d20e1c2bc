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

Detailed routing, first start, on 14 threads beside the top's trials:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations
     - time
   * - 1 to 4
     - 29,960, 7,065, 6,326, 797
     - 14.2, 19.1, 18.5 and 13.0 minutes
   * - 5 to 9
     - 176, 81, 57, 56, 56
     - 5 to 8 minutes each
   * - 9th (stubborn tiles)
     - killed at 30% (signal 9): the router held 42.6 GB, rising from 19.6 GB at its start, with
       a top trial of a few GB beside it on the machine's 47 GB
     -

Its violations after the eighth iteration were all on M2 and M3 (43 metal spacing, 9
end-of-line keep-out, 2 end-of-line, 2 shorts). Run 15's routing of the same placement took 19
iterations and peaked at 37.9 GB. The routing was started again from the kept global route on 10
threads, with nothing else beside it, to keep the stubborn-tile iteration within memory; it was
running when this record was written, so the repair in the routing session, the final stage and
the views have not been seen yet.

The top's fixes, tried up to global routing
-------------------------------------------

In a work tree on the run 15 slice's routed views, the top was built from synthesis (the SDC with
the reset pins' -max input delay) to global routing with NUM_CORES of 2:

.. list-table::
   :header-rows: 1

   * - trial
     - result
   * - the slices' rings closed on M1 to M6, run 17's tree
     - global routing ends with no overflow (1,246,685 um of wire against 1,240,666 um), 72
       obstructions (three strips a slice, six layers)
   * - and the west edge's pins facing the spine, from the floorplan
     - no overflow (13.12% of the resources used); setup +8.4 ps and hold +20.0 ps as the repair at
       global routing reports them with its margins of 30 and 20 ps, 509 hold buffers there (54 in
       run 17)
   * - and the buffers that buffer_ports put on the ports moved beside their pins (853)
     - 4,688 buffers from the repair after placement against 3,490; no overflow (13.13%); setup
       +15.9 ps and hold +20.0 ps as the repair reports them, 652 hold buffers. Of 11 output ports
       checked, 4 were driven from within 17 um of their pins, and 7 still from 41 to 135 um away, by
       buffers that the repair in timing-driven placement had put between the port's buffer and
       the pin before the move
   * - and the one buffer on each port's net moved and kept from the repairs (1,574 ports)
     - stopped in placement when the slice's routing was killed for memory; not yet seen

The top's port-register skew outliers, read from the run 17 database: ``eng_rsp[103]_reg`` and
``eng_rsp[143]_reg`` (598.1 ps and 598.0 ps at SS against the port registers' mean of 510.4 ps)
hang on ``clk_split_39``, a BUFx16f that the long-net split put for them 130 um from their leaf
buffer, which sits in the packet-buffer column's strip tile; 21 of the 44 split buffers drive
registers, and each adds a stage that the rest of its leaf does not have. The split is not yet
changed.
