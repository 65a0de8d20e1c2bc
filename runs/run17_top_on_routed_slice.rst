Run 17: the top on the routed run 15 slice, and the slice's repair on its routed database
=========================================================================================

Two builds side by side until the top's detailed routing began: the top in the main build
folder, on the run 15 slice's routed views (the flow's default), and the routed-database repair
stage (``flow/scripts/eco.tcl``) on a copy of the run 15 slice in a work tree of its own.

The slice's repair on its routed database
-----------------------------------------

``make slice-views ECO_LEVELS=phc_slice NUM_CORES=5`` in a work tree at commit 100a160, from the
run 15 slice's routed database (``5_route_drt.odb``), to mend the 7 pins that read 152.0 ps of
slew at FF behind ``place7245`` (BUFx10, already SLVT). The repair, on the flow's extraction read
once for each corner:

.. list-table::
   :header-rows: 1

   * - step
     - figure
   * - before the repair
     - setup -5.8 ps (4 endpoints, TNS -21.4 ps), hold +4.3 ps, 17 slew violations (worst 156.3 ps
       at ``u_store_buffer.data_q[3][64]_reg/D``; ``_37401_/A1`` at 153.3 ps)
   * - ``repair_design`` (10% slew margin)
     - 38 slew violations found, 28 buffers in 38 nets
   * - ``repair_timing -setup`` (5 ps margin)
     - 2 cells to a faster flavor, setup +7.3 ps
   * - ``repair_timing -hold`` (5 ps margin)
     - 1 hold buffer, hold +5.6 ps
   * - placement
     - 29 cells added and 2 resized; 38,958 cells held; 31 cells legalised (largest move 14.1 um)
   * - nets for new wires
     - 65 (36 of them had wires, which were removed)

Detailed routing, though given only those 65 nets without wires, ended its first iteration at
17,069 violations (13,764 of them metal spacing on M1, 2,708 on M2) after 36 minutes on 5
threads at 17 GB, about half of the full route's first iteration (30,555 in run 15). It was
stopped in its second iteration once the top's detailed routing began, since the two cannot run
side by side on this machine. The cause of the M1 spacing figures was not found: the repair
placed and moved 31 cells, far fewer than the violations. Not kept; the slice's `electrical` stays open.

Why the routing took up the whole slice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Read from the logs: the repair's routing did the same track assignment as the slice's first
routing (174,801 vertical wires against 174,835) and spent the same processor time on its first
iteration (3 h 00 min against 3 h 15 min), so it routed the slice again from the start, and its
total wire length and via count match a fresh route (320,326 um and 459,255 vias). Then tried on
the flow's example design (``gcd``, one thread):

.. list-table::
   :header-rows: 1

   * - detailed routing of a routed database
     - violations
   * - new session, no change (the database before fill, after fill, and after fill with the
       fillers removed)
     - 4, 4 and 4, all M1 spacing on one clock net at two clock buffers' pins; none fixed by the
       iteration
   * - the routing session itself, called again with no change
     - 0
   * - the routing session, three buffers sized up and their nets' wires removed, global
       routing taken up incrementally, then detailed routing
     - 46, 3, 0; 14 of 425 nets with wires routed again
   * - the same without the incremental global routing
     - 10, 7, 7, then a crash on two nets with no guide to their moved pins

So a detailed routing started in a new session on a routed database reads spacing violations
that the routing session did not, and chases them across the design; in the routing session a
second detailed routing stays with the changed nets and their neighbours. The repair moves into
the routing session as the stage's ``POST_DETAIL_ROUTE_TCL`` (``flow/scripts/eco_route.tcl``):
on the example design with a 150 ps setup margin to force changes, 11 cells added and 6 resized,
23 nets touched, 46 of 411 other nets routed again, 60, 9 and 0 violations, 43 seconds. It is
for the slice's next routing; the slice has not been routed with it.

The top
-------

``make top-final NUM_CORES=10`` at commit 5dc81c9 (RTL 679e59d), on the run 15 slice's routed
views, from the floorplan on. Two starts stopped in the tree step, both on one cell:

* the balance had sized the split buffer ``clksplit_41`` up from BUFx12 to BUFx16f, and, being a
  cell that the flow places itself (FIRM), it kept its place and stood on a tap cell, so the
  tree's legalisation stopped (DPL-0033);
* the first form of the fix placed it again while it was still FIRM, which the database refuses
  (ODB-0359).

Since commit 5dc81c9 a flow-placed buffer that the balance sizes up is taken off its site and
given a free one for its new width. The third start ran on.

.. list-table::
   :header-rows: 1

   * - step (slow corner; placement estimates up to global routing)
     - run 17
     - run 16 (placed and tree views of the slice)
   * - trunk, strip tiles
     - 3 buffers to the hub at (188.6, 162.6) um; 6 tiles
     - the same
   * - long-net buffers
     - 44 on 30 nets
     - 40 on 26 nets
   * - registers' mean after the balance (the flow's own figure)
     - 583.9 ps (539.6 to 706.3 ps, 5% 559.0 ps, 95% 632.3 ps)
     - 586.7 ps (546.8 to 641.2 ps)
   * - slices' branch against the top's registers
     - 590.9 ps and 585.1 ps after one BUFx16f stage on the slices' side
     - not recorded
   * - repair after the tree
     - 588 buffers in 444 nets for 500 slew violations; 4,986 hold buffers; setup +21.4 ps, hold
       +17.7 ps
     - 4,589 hold buffers; setup -24.6 ps, hold +19.3 ps
   * - global routing
     - no overflow (12.46% of the resources used)
     - no overflow (13.01%)
   * - repair at global routing
     - 632 slew violations, 900 buffers in 599 nets; 170 endpoints under the 30 ps setup margin,
       1 left at +18.1 ps (``_53408_/ENA``); 54 hold buffers, hold +20.0 ps
     - 550 slew violations, 734 buffers in 529 nets; 6 endpoints left, worst -13.5 ps; 420 hold
       buffers
   * - open clock pins after global routing
     - none
     - none
   * - detailed routing, first iteration
     - 45,349 violations, 46.7 minutes on 10 threads, 22 to 24 GB (then 9,942, 8,006, 1,212)
     - 47,547

Detailed routing is slower than run 11's (25,715, 4,752 and 3,578 after its first three
iterations, 2 h 51 min in all on 12 threads). The first start, on 10 threads, read 45,349
violations after the first iteration (46.7 minutes), 9,942 after the second (75 minutes), 8,006
after the third and 1,212 after the fourth, at 22 to 27 GB, and ended with the session in its
fifth iteration, 3 h 40 min in. The build started again from the kept global route
(``make top-final NUM_CORES=14``, same commit) and read the same counts, so the router repeats
itself across thread counts:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations
     - time on 14 threads
     - memory
   * - 1 to 4
     - 45,349; 9,942; 8,006; 1,212
     - 33.8, 52.8, 41.8 and 28.7 minutes
     - 22 to 29 GB
   * - 5 to 9
     - 343; 130; 65; 60; 60
     - 13.8, 8.2, 7.4, 7.2 and 7.8 minutes
     - 22 GB
   * - 10 (the first on stubborn tiles)
     - 8
     - 62.1 minutes
     - peak 44.9 GB of the machine's 47 GB
   * - 11 to 64
     - 8, then 6 from the sixteenth, 5 from the fifty-fourth
     - about a minute each
     - 37 to 40 GB

Detailed routing ran all 64 iterations (5 h 12 min on 14 threads, peak 44.9 GB) and ended at 5
violations, all on the west edges of slices 1 and 3 (x = 194.41 um), where the router's own
report puts them:

.. list-table::
   :header-rows: 1

   * - violation
     - net
     - where
   * - M6 short with ``u_slice3`` and with VSS
     - ``net39882``
     - (194.41 to 194.92, 67.14) um
   * - M6 short with ``u_slice1``
     - ``net42398``
     - (194.41 to 194.48, 265.22) um
   * - M6 short with ``u_slice1``
     - ``net38351``
     - (194.41, 204.16) um
   * - M4 spacing to ``u_slice3``
     - ``net49681``
     - (194.34 to 194.41, 100.18) um

The three ``net*`` nets are nets of buffers that the repair at global routing added. A likely
cause, from reading the flow and not yet tried: global routing sees the slices through a copy
of their abstract without the M6 obstruction (``top_fastroute.tcl``, so that it finds M7 over
them), so its guides may lead a wire onto M6 over a slice's edge, which detailed routing, with the
slices' own abstract, cannot then keep clear. The flow stopped after routing on a stamp that
named a file removed meanwhile (``eco.tcl``); the final stage (flavor ECO, fill, GDS) was then run
on its own, with the run 17 flow's own commands (``make top-final -o`` on the final stamp), and
sign-off was run on its result (below).

The final stage, on the flow's extraction at the slow corner with the slices' routed views: setup
-46.9 ps and 99 pins over the slew limit before the flavor ECO; 166 drivers swapped (27 pins left
over 150 ps, worst the output ports ``scan_out[10]`` at 186.7 ps and ``eng_rsp_valid[3]`` at
185.3 ps, whose drivers are already at their fastest flavor or whose load is the SDC's), then 242
cells on paths under the setup margin, setup -12.9 ps; hold +8.5 ps throughout. The own checks on
the routed top (``make hold-buffers slvt-share channel-check scan-check reset-check``):

.. list-table::
   :header-rows: 1

   * - check
     - run 17 top
   * - scan shift simulation
     - passes, 24 of 24 chains (and the slice's 4 of 4)
   * - four-state reset, gate netlists of both levels
     - passes, 3,804 samples
   * - hold buffers
     - 5,545 buffers, 404.8 um2, 5.09% of 7,959.6 um2 of standard cells (under 10%)
   * - SLVT share
     - 1,195 of 55,577 cells, 2.15% (at most 25%)
   * - channels between slices
     - 9.49 um (at most 10 um)

Sign-off of the run 17 top
--------------------------

``signoff run signoff/phc_top.toml -j 12 --record`` on the final stage's result, at commit
21e0896 (signoff 1.6d; a first start was ended with the session, the second ran whole in 31
minutes): SIGNOFF FAIL, 14 checks passed. Against run 11, the fault of the cloned clock gate is
gone, and with it every failure it caused: structure, equiv, crossings, rtl, constrained,
gatesim (25 of 25) and power pass and only fail on their pending rows, which now have nothing to
hold (the rows are removed). ``ir`` is judged for the first time since run 06 and passes.

.. list-table::
   :header-rows: 1

   * - check
     - run 17 top (sign-off)
   * - slack
     - setup -12.9 ps in func at SS at 1 of 17,200 endpoints (``u_slice2/rsp_valid`` to
       ``eng_rsp[136]_reg/D``); TT +177.9 ps, FF +253.2 ps; hold +28.7 ps SS, +23.5 ps TT,
       +10.8 ps FF in every mode (run 11: -69.3 ps, hold -7.3 ps at FF)
   * - clocks
     - port-register skew in func 87.7 ps at SS against 58.8 ps, 10 of 2,100 port registers over
       (``eng_rsp[103]_reg/CLK`` at 598.1 ps against a mean of 510.4 ps), 79.2 ps TT and 73.2 ps
       FF (2 over); clock-pin slew 84.9 ps at TT at 1 of 7,526 pins
       (``u_pb_if.u_read.spare_write_ptr_reg/CLK``; run 11: 122 pins, 128.1 ps)
   * - electrical
     - slew over 150 ps at 27 pins at SS, 7 at TT, 6 at FF; worst ``scan_out[10]`` 186.7 ps and
       ``eng_rsp_valid[3]`` 185.3 ps (run 11: 79 pins, 277.0 ps); capacitance passes
   * - routing, lvs
     - the router's 5 violations; lvs reads the one short to VSS among them (``net39882`` on V6 at
       (194.896, 67.152) um)
   * - sdc
     - ``rst_n`` and ``reg_rst_n`` carry only -min input delays in func
   * - ir
     - 1.36% (9.5 mV) static drop against the top's 1.5% (passes)
   * - power
     - 208.4 mW at the workload, 191.9 mW of it the SRAMs' and slices' (an estimate: typical-only
       SRAM views)
   * - drc
     - passes, 0 violations
   * - levels
     - open: the run 15 slice ends OPEN
   * - passed
     - lock, design, bench, size, placement, coverage, grid, macros, parasitics, corners,
       mutants, exceptions, drc, goals

Each output port over the slew limit has its driver far from its pin: ``scan_out[10]`` (pin at
x = 0 beside slice 2) behind a BUFx4 89 um away, ``eng_rsp_valid[3]`` and ``eng_rsp[147]``
behind BUFx16f long-wire buffers 116 to 123 um from their pins on the north edge,
``pb_wr_data[166]`` behind a BUFx3 88 um away (read from the final database). The flavor ECO
cannot mend those: a faster flavor of the same size does not drive that wire. The repair in the
routing session, which sizes and buffers, has not been run at the top.

The own checks that read sign-off's SPEF (``make b0-fit flat-timing port-skew``):

.. list-table::
   :header-rows: 1

   * - check
     - run 17 top on the run 15 slice
   * - B0 fit
     - passes: 0 cells for hold endpoints under 10 ps and 836 for transition, against 1,111 (2%
       of 55,577); the slice 227 against 779
   * - flat timing
     - slow setup -6.2 ps at one endpoint (``u_slice2/rsp_valid_reg/QN`` to
       ``eng_rsp[136]_reg/D``), slow hold +18.3 ps, fast setup +260.2 ps, fast hold +4.3 ps; across
       the slice pins fast hold +30.3 ps (run 11: -61.4 ps and -16.9 ps)
   * - port-register skew and insertion
     - insertion 639.3 ps slow against 595 ps (518.0 ps typical, 447.8 ps fast pass); skew 151.7
       ps slow (``eng_rsp[273]_reg`` at 487.6 ps to ``eng_rsp[103]_reg`` at 639.3 ps, both top
       registers), 133.2 ps typical, 122.2 ps fast; 176 of 9,343 port registers more than 50 ps
       from their mean slow, 39 typical and fast (run 11: 664.0 ps, 137.3 ps, 49)

The routing violations' cause, read from the database and the slice's abstract: the abstract
obstructs M1 to M6 over the slice's core only, from 1.08 um inside its outline, and the slice's
M6 supply straps run across that ring to the outline. In the top the ring beside the channel is
free for routing, and each of the five violations is a wire in it that reached into the
obstruction or onto the VSS strap (``net39882``'s M6 piece ends on a V6 at x = 194.896 um,
inside the obstruction). The guess above, that global routing led the wires there, does not
hold: global routing's stand-in M6 obstruction covers the whole outline. The rings are now
closed to routing on M1 to M6 by obstructions of the top's own (``top_fastroute.tcl``, commit
86684d8); global routing of run 17's tree with them ends with no overflow (1,246,685 um against
1,240,666 um of wire), and the next build routes with them.

Flat checks on placement estimates
----------------------------------

The own flat checks were run on the global-route database with placement parasitics
(``checks/timing/check estimate_parasitics``, then ``port_register_skew`` and ``flat_timing``
with the run 15 slice's sign-off netlist and SPEF). Their estimate gives clock wires the
platform's resistance, about 2.7 times that of M5, which the flow's own tree figures do not use,
so their insertion (978.9 ps at the slow corner) and hold (-132.5 ps at the fast corner) are not
comparable with either the flow's figures or sign-off's, and are not used.

A buffer at the clock port
--------------------------

The trunk's first buffer stands one step (about 114 um) from the clock port, so the SDC's
driving cell on the port (BUFx4) drives that wire: the first buffer's input reads 118.5 ps of
slew and 58.4 ps of arrival, and its output 108.6 ps (slow corner, placement estimates with the
flow's M5 clock wires, on this run's tree database). A trial in a work tree put one more trunk
buffer on the legal site nearest the port (a stage 0 in ``top_cts_before.tcl``) and built the
tree again from this run's placement:

.. list-table::
   :header-rows: 1

   * - slow corner, placement estimates
     - run 17
     - with a buffer at the port
   * - trunk: first buffer's output, hub buffer's output
     - 108.6 ps, 248.6 ps
     - 100.0 ps (its second), 239.6 ps
   * - registers' mean after the balance (the flow's own figure)
     - 583.9 ps
     - 574.7 ps
   * - registers' clock arrival: median, 95th percentile, max
     - 617.3 ps, 675.9 ps, 759.4 ps
     - 608.2 ps, 666.9 ps, 750.4 ps
   * - setup and hold after the repair at the tree (the flow's own)
     - +21.4 ps, +17.7 ps
     - +21.4 ps, +17.7 ps

It gains 9 ps. The larger part of the insertion lies in the register tree below the spine: from
the spine buffer's output (310.6 ps) to a register there are seven more buffer levels (the
root and four levels of the tree builder's tree at 30 to 45 ps each, then a long-net buffer or a
balance stage at 70 to 100 ps, then a leaf), and the slices' branch carries a delay stage
(BUFx16f) to wait for them.

A second trial, on the same placement with the stage at the port, halved the trunk's step
(``TOP_TRUNK_STEP`` 60 um instead of 110 um, which also sets the strips' feeds and the spine):
six trunk buffers to the hub instead of three, each hop 39 to 40 ps for about 57 um against 65
to 75 ps for about 115 um, so the hub buffer's output came at 280.1 ps against 239.6 ps and the
registers' clock arrival at a median of 647.2 ps (p5 628.4 ps, p95 756.3 ps, max 834.7 ps) against
608.2 ps. A BUFx24 costs about 30 ps of its own, more than the wire that the shorter step
saves; the clock wire costs about 0.6 ps a micron on the long step, so the 350 um from the
southwest port to the hub cost about 240 ps whatever the step. With the slices' own 264.9 ps from
their clock pin to their registers (run 15) and about 95 ps from the hub to the slice pins, a
slice register's arrival sits near 600 ps before any balance, so the insertion target needs a
faster path inside the slice, not only at the top. The stage at the port goes into the flow for
the next build of the top (commit after this record); the step stays 110 um.
