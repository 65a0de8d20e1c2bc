Run 16: buffers on the top's long clock nets
============================================

The top of commit 8be1a09 (RTL 679e59d), floorplanned and placed in a work tree of its own
against the run 15 slice's placed views and given its tree against that slice's tree views
(``TOP_FLOORPLAN_VIEWS``, ``TOP_CTS_VIEWS``), twice from the same placement: once as the flow
stood and once with ``top_clock_split.tcl`` ahead of the balance. Every figure is a placement or
global-route estimate with the slice's tree-stage arcs. Not a layout for sign-off.

Cause
-----

Run 14 found 28 clock nets longer than 100 um. The probe of this run's tree (slow corner,
placement parasitics with the flow's M5 clock wires) shows where the slew comes from. The tree
builder's level-2 buffers on the spine drive ten to fourteen leaf buffers each over up to 132 um,
so the leaf buffers' inputs read up to 267 ps of slew, and the hop from a level-2 buffer to a leaf
buffer's output takes 100 to 140 ps where the other levels take 30 to 45 ps::

    clkslice_2 (hub) 244.5 -> clkslice_21 (spine) 328.7 -> clkbuf_regs_2_ 357.8
      -> clkbuf_0_... 388.1 -> clkbuf_1_0_0_... 432.6 -> clkbuf_1_0_1_... 475.5
      -> clkbuf_2_1__f_... 506.7 -> clkbuf_leaf_49_clk_trunk_spine_1_regs 650.6   (ps, arrival)

Fix
---

Loads more than 50 um from their driver are grouped within 25 um of the farthest one, and every
group of two or more gets a BUFx12 at its centre, placed on a free site beside it
(``CLOCK_SPLIT_REACH``, ``CLOCK_SPLIT_RADIUS``, ``CLOCK_SPLIT_BUFFER``). The trunk and the strip
feeders are left alone. On this tree the step put 40 buffers on 26 nets.

.. list-table::
   :header-rows: 1

   * - after the tree (slow corner, placement estimates)
     - as run 11's flow
     - with the split
   * - clock-tree input pins over 60, 80, 120, 150 ps
     - 188, 113, 74, 52
     - 90, 49, 27, 4
   * - worst clock-tree pin
     - 267.0 ps (``clkbuf_leaf_45_clk_trunk_spine_1_regs/A``)
     - 170.9 ps (``clkbuf_leaf_9_clk_trunk_spine_1/A``)
   * - registers' clock arrival, median and 95th percentile
     - 627.4 ps, 682.2 ps
     - 632.5 ps, 682.6 ps
   * - registers' mean after the balance (the flow's own figure)
     - 583.7 ps
     - 586.7 ps
   * - setup and hold after the repair at the tree (the flow's own)
     - -5.5 ps, +19.4 ps, 6,158 hold buffers
     - -24.6 ps, +19.3 ps, 4,589 hold buffers

At global route with the flow's repair (run 14's database, without the split and on the run 12
slice's views, against this one's):

.. list-table::
   :header-rows: 1

   * - repair at global route
     - run 14
     - with the split
   * - slew violations found, buffers inserted
     - 584; 808 buffers in 567 nets
     - 550; 734 buffers in 529 nets
   * - endpoints under the 30 ps setup margin
     - 146
     - 96 (6 left after the repair, worst ``disp_ready_reg/D`` at -13.5 ps as the repair reports
       it with its margin)
   * - hold buffers added
     - 2,308
     - 420

The split stays in the flow (commit b77da52). It does not lower the insertion delay: the
registers' mean arrival is set by the trunk (245 ps from the port to the hub at the slow corner
on placement estimates) and five levels of the register tree.

The upper layers for the tree
-----------------------------

M6 and M7 have about 60% of the resistance of M4 and M5 per micron. A global route that held
every clock net that drives no register to M6 and M7 (``set_routing_layers -clock M6-M7``) was
still removing overflow in its 17th extra iteration, where the flow's own range (M4 to M7) ended
after a few, and it was stopped before its congestion report was read, so the cause of the
overflow is not known. Not kept.

The top's own build
-------------------

The top of commit 5cf2ed2 was then built in the main build folder with the same views
(``make top-route NUM_CORES=12 TOP_FLOORPLAN_VIEWS=... TOP_CTS_VIEWS=...``). Every figure up to the
end of global routing repeated the work tree's above, with no gcell over capacity (13.01% of the
routing resources used) and no open clock pin. Detailed routing ended its first iteration at
47,547 violations. The kernel stopped it for want of memory while the slice's stubborn-tile
iterations held 36 GB, and a second start, after the slice had routed, was stopped in its first
iteration to free the machine for the slice's sign-off and CI. So no top has been routed on the
flow of this run, and the top of run 11 stays the one judged by sign-off.
