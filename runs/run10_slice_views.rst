Run 10: the slice's views read their parasitics, its scan ports buffered, and the top's trunk fixed in place
============================================================================================================

The RTL of commit 679e59d (unchanged since run 07). Flow commits 253ac12 (views), 8dbfc6d (scan
port buffers) and 0fd762d (the top's trunk and slice branch). The tree trials ran the top's
clock-tree step alone on the run 09 placement (two threads), with views of the run 07 slice
written by the corrected script. A first rebuild of the slice from its placement was lost with its
build folder in detailed routing, so the slice was built again from synthesis
(``make slice-views NUM_CORES=12``, flow of commit 553966e, whose slice stages equal those of
0fd762d). Every figure through an SRAM rests on its typical-only view with a 10% derate, so it
is an estimate.

The slice's views were timed without their parasitics
------------------------------------------------------

``write_views.tcl`` extracted the routed slice's parasitics and then wrote its Liberty views and
its registers' mean clock arrival. ``extract_parasitics`` does not annotate the timer: the SPEF
must be written and read back, as the platform's final report does. The views were therefore
timed with pin loads alone. On the run 07 slice, in one session at the slow corner:

.. list-table::
   :header-rows: 1

   * - figure (run 07 slice, slow corner)
     - as the views were written
     - with the SPEF read back
   * - registers' mean clock arrival from the ``clk`` pin
     - 188.1 ps
     - 267.5 ps
   * - (typical, fast)
     - 138.0 ps, 109.8 ps
     - 202.4 ps, 165.4 ps
   * - worst setup slack inside the slice
     - +201.3 ps
     - +41.1 ps
   * - largest value of each output pin's tables in the slow Liberty (702 pins)
     - 
     - 15.4 to 191.4 ps more, median 105.4 ps

What this touched:

- The top balanced its slice branch against 188.1 ps. In run 09 the balance put a BUFx4 stage
  ahead of the slice drivers to bring the slices' registers up to the top's, so the slices'
  registers arrive about 80 ps after the top's mean, not at it.
- The top's repair, its sign-off run and the flow's reports time the slice pins on the slice's
  Liberty, so every top figure at a slice pin up to run 09 is optimistic. The project's flat timing
  check reads the slice's netlist and SPEF and was never affected: it is what showed the top's
  sign-off setup of -217.2 ps against -326.8 ps flat in run 06.
- The slice's own sign-off run and the slice's flow never read the views.

``write_views.tcl`` now writes the SPEF and reads it back (commit 253ac12). The tree views written
at the clock-tree stage (``views_cts``, used only when the top is started before the slice is
routed) use the tree's own wire model, which was chosen to match the old 188.1 ps; they are not
yet matched to the routed figure.

Scan port buffers
-----------------

The scan ports are tied or unread in the RTL, so placement buffers none of them, and the run 07
slice's ``scan_out[2]`` sat on its last flop's net (sign-off ``electrical``, ``port_buffers``).
``scan_stitch.tcl`` now puts a BUFx2 on every scan port after stitching (commit 8dbfc6d). On the
rebuilt slice: 8 scan ports buffered at placement.

The top's trunk and slice branch
--------------------------------

Read on the run 09 tree database (slow corner, placement estimates, derated late arrivals):

- The trunk of four BUFx24 ran from the clock port at the southwest corner east along the south
  strip and north up the channel between the lower slices, to a hub among the slices' clock pins
  at (188.6, 162.6) um. The legalizer had moved the hub 72 um east, to (260.3, 163.1) um. The
  slices' branch then ran back west over 84 um from one BUFx4 (the balance stage) to the four
  BUFx12 slice drivers, whose inputs saw 165 ps of slew: the slice pins took the clock at
  432 ps, 150 ps after the hub's output (283 ps).
- The register tree started from the moved hub. The top's registers came at 591.9 ps (5th
  percentile) to 739.1 ps (the latest), mean 618.1 ps, derated.

``top_cts_before.tcl`` now puts each trunk buffer on the nearest free site and keeps it there
(``FIRM``), with the stages evenly spaced to a hub among the slice pins; one more stage carries the
clock along the spine to where the register tree starts, and ``top_clock_branch.tcl`` tries every
buffer size for each balance stage and keeps the one that brings the slices' mean closest to the
top's (commit 0fd762d). Trials:

.. list-table::
   :header-rows: 1

   * - tree step on the run 09 placement, corrected slice views
     - slice pins (derated)
     - top registers' mean, after balancing
     - slices' registers' mean
     - setup, hold after the tree
   * - run 09 (as built, old views)
     - 432 ps
     - 578.7 ps
     - 596.0 ps with the old 188.1 ps (about 676 ps with 267.5 ps)
     - -4.8 ps, +9.6 ps
   * - hub fixed, register tree from the middle of the sinks (x = 329 um)
     - not probed
     - 658.2 ps
     - 658.6 ps
     - not kept
   * - hub fixed, register tree from the middle of the sinks' extent (x = 260 um), BUFx4 balance
     - 364 ps
     - 581.0 ps
     - 612.1 ps
     - -56.3 ps, +9.5 ps
   * - the same, balance stage size chosen (the flow)
     - 332 ps
     - 581.3 ps
     - 582.0 ps
     - -22.3 ps, +9.6 ps

Registers' means are the sign-off method's (``mean_clock_arrival``, not derated). Starting the
register tree at the sinks' centroid (x = 329 um, pulled east by the packet-buffer column) put a
long stage before it and made every register 80 ps later. The top's registers stay at 594.8 ps
(5th percentile) to 741.9 ps derated: insertion is set by the trunk (286 ps to the register
tree's root) and by the tree below it, which reaches the die's corners; the change brings the
slices about 100 ps earlier and balances them, but does not bring any register under 595 ps.
Setup after the tree is worse than in run 09 because the slice pins are now timed on the slower,
corrected views.

Where the top's late registers are, on the trial that became the flow (registers' mean arrival
at the slow corner, placement estimates, not derated; the die in bands of 65 um from south to
north):

.. list-table::
   :header-rows: 1

   * - band
     - registers
     - mean arrival
   * - north strip (y over 260 um)
     - 139
     - 634 to 646 ps
   * - upper slices' band and the packet-buffer column (195 to 260 um)
     - 627
     - 585 to 610 ps
   * - spine (130 to 195 um)
     - 6,380
     - 572 to 585 ps
   * - lower slices' band (65 to 130 um)
     - 116
     - 586 to 594 ps (one register at 666 ps)
   * - south strip (under 65 um)
     - 210
     - 605 to 657 ps

217 registers lie over 640 ps: 150 on the ungated tree in the strips, most of them the engines'
response registers, which are port registers, and 67 of the packet-buffer interface behind three
clock gates. The strips run the die's whole width, 130 to 160 um from the spine and up to 260 um
along it, so the tree reaches their ends 50 to 75 ps after the spine. The port registers' window
of 50 ps about their mean is what this tail breaks; the strips' own feeders of run 11 are the
next step.

The rebuilt slice
-----------------

Synthesis to placement took 12 minutes, the tree 5 minutes 26 seconds (5,223 hold buffers, worst
setup +25.7 ps and hold -0.3 ps on placement estimates), global routing and its repair 9 minutes
40 seconds (323 buffers in 191 nets for slew, 570 hold buffers, no overflow), and detailed
routing 1 h 20 min on twelve threads (21.1 GB at its peak; violations 14,772, 2,591, 1,994, 64,
21, 20, 20, then 0 in the eighth iteration). The views of the routed slice read the registers'
mean clock arrival at 272.8 ps slow, 206.8 ps typical and 169.2 ps fast; the views written at
its tree step (``views_cts``) read 271.9, 205.4 and 167.3 ps.

A whole sign-off run on it (``signoff run signoff/phc_slice.toml -j 5 --record``, 29 minutes)
ended ``SIGNOFF FAIL phc_slice (not signed off): 25 passed; failed: clocks; open: electrical``.
Setup +6.4 ps (func, SS), hold +6.5 ps (FF), port-register skew 36.9 ps at SS against 58.8 ps,
static drop 0.66% on VDD, no port without a buffer. Two items failed:

- ``electrical``: two data pins over 150 ps at SS, ``_53764_/ENA`` at 153.5 ps and ``_47560_/B``
  at 151.4 ps, both driven by LVT cells (an AND2x2 and an OA211x2); none at TT or FF;
- ``clocks``: five clock pins at up to 73.8 ps at TT against 60 ps, all on the leaf net
  ``clknet_4_15__leaf__29320_``. Its BUFx12 driver's own output slew is 28.3 ps at SS, so the
  wire makes the slew: the net's route detours up to y = 106.7 um and back, 88.3 um of wire
  (51.8 um on M3, 32.6 um on M4) to five registers about 25 um away, and its extracted segments
  add up to about 3.0 kohm. The floorplan sets global routing's clock layers to M4 to M6 (the
  platform's setting), yet most of the route lies on M3, and the global route's own guide (in
  ``5_1_grt.odb``) already takes the same path: up M3 at x = 65 um to y = 107 um, along M4 and down
  M3 at x = 89 um. Run 07's routing of the same kind of tree read 41.8 ps at most.

Flavor ECO on the routed database
---------------------------------

A cell's threshold-voltage flavors share its footprint and pins, so a faster flavor needs no new
wires. ``vt_eco.tcl`` extracts the routed slice, finds every data pin over 140 ps (the SDC's
150 ps less a margin for sign-off's extraction) at either corner, and swaps each one's driver to
its next faster flavor, in up to two rounds (commit 4c356c4). On the run 10 slice it swapped 20
drivers from LVT to SLVT and left no pin over 140 ps; worst setup +6.4 ps and hold +6.5 ps were
unchanged in the flow's own extraction.

Its first form wrote the database that it had extracted, and sign-off's ``lvs`` then failed:
7 wires, vias or pins of the database were missing from the GDS, all on M2 and none at a swapped
cell. ``extract_parasitics`` rewrites the routed wires of the database that it runs on: on the
routed slice a DEF written after it held 717 RECT patches against 62,550 written before it, and
the GDS then lost one M2 shape at each of the 7 places. The swaps are now chosen in one session
and made in another, on the database as detailed routing left it (``vt_eco_apply.tcl``, commit
6cab2a7). The slice's views from that database are byte for byte those of the first form, so
run 11 was not restarted.

The same rewrite is the likely cause of the repair stage's failure on the routed database
(``eco.tcl``, off since run 05): it extracts, repairs and then routes again, and its detailed
routing read close to 600,000 violations in its first iteration. That stage has not been tried
again.

The clock net could not be mended on the routed database: with its wire destroyed and global
routing's clock layers set to M4 to M6, an incremental global and detailed route on the slice went
through the router's whole first iteration again (30% of it in 12 minutes on four threads), and
was stopped.

A whole sign-off run on the slice with the flavor ECO (flow of commit 6cab2a7; ``signoff run
signoff/phc_slice.toml -j 5 --record``, 29 minutes) ended ``SIGNOFF OPEN phc_slice (not signed
off): 26 passed; open: clocks``. ``electrical`` passes (no data pin over 150 ps at any corner,
the worst _53764_/ENA at 139.3 ps at SS, against 153.5 ps before the swap; no port without a buffer); ``clocks`` stays open on the leaf net above,
listed in ``signoff/pending``. Setup +6.4 ps (func, SS), hold +6.5 ps (FF, a scan path), lines and
branches 100%, mutants 30 of 30 and control mutants 17 of 20, gate-level runs 24 of 24, the
deck's 258 rules clean, 38,880 placed cells, 5,467.2 um2 of standard cells, 58.4% utilization.

The project's own checks on it: hold buffers 5,793, 7.73% of the standard-cell area; SLVT 85 of
38,880 cells (0.22%); B0 fit 124 hold and 119 transition cells against 777; scan shift 4 of 4
chains (1,642 flops each); four-state reset on the gate netlist 6,983 samples, none failed.

A flow fix for such a net, not yet made or tried: check the clock pins' slew on global-route
parasitics after the global route and rebuffer or reroute a leaf net that detours, and judge it
on the next routed slice.
