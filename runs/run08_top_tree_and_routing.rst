Run 08: the top's tree balanced, its chains in the tree's order, and global routing converged
=============================================================================================

The RTL of commit 679e59d, the run 07 slice's routed views (flow cc2887d), and the top's flow of
commits 129a293 (tree) and 4f52a5e (global routing). The top was taken from its placement of
run 07 (``make top-final NUM_CORES=12``); it is the first top built on the run 07 slice. Trials
of the tree step ran on copies of the same placed database with four threads, and trials of
global routing ran ``global_route`` alone on the tree database. Every figure through an SRAM
rests on its typical-only view with a 10% derate, so it is an estimate. Arrivals are at the slow
corner on placement estimates (the tree's own M5 wire model) unless a corner is named.

Why the top had 11,339 hold buffers
-----------------------------------

The run 07 top took 11,339 hold buffers after its tree (7,277 in run 05), and its global routing
then did not converge around the channel between the slice columns (run 07). The tree step of
this run, with the run 07 flow, took 9,642 for 4,200 hold misses. Of those, 6,797 sat on scan
paths (``Q`` to ``SI``), up to 16 on one path, and 8,063 of all of them stood in the spine
rows.

- The top's registers arrived from 519 to 683 ps. Each clock gate is a plain sink of the tree
  above it, so its registers come a whole subtree late or early: gate groups lay at 523 to
  688 ps, each within 10 ps inside. The ungated tree's own leaves spread from 519 to 672 ps.
- The chains are stitched by location before the tree exists, so neighbours on a chain hang on
  different branches. A hold check on such a path also meets the 5% timing derate on every tree
  stage below the branches' common point: with the delay stages below but the chains still in
  their order by location, neighbours whose mean arrivals differed by under 10 ps at the fast
  corner still took 2,659 hold buffers, because their early and late arrivals
  differed by about 50 ps (``u_eng2.mark_thread[0][1]_reg`` to ``u_eng2.g_hop[0].entry[62]_reg``:
  launch 363.9 ps early, capture 416.5 ps late at FF, 22.9 ps of common path credited).

What changed
------------

- **Delay stages and larger drivers** (``top_clock_balance.tcl``). Each clock gate and each leaf
  buffer of the ungated tree whose registers' mean lies more than 12 ps before the registers'
  mean gets BUFx4 LVT stages ahead of its input (26 ps a stage); one that lies more than 12 ps
  after gets its driver one size larger, once. Three rounds against the mean as the tree left it.
- **Nothing moves up the tree.** Late gates had been moved up their branch since run 05
  (``top_gate_balance.tcl``, now removed). In trials:

  .. list-table::
     :header-rows: 1

     * - tree step (trial)
       - registers, slow
       - 95th percentile
       - hold misses, buffers
     * - run 07 flow (late gates moved up)
       - 519.0 to 682.5 ps, mean 578.4 ps
       - 644.4 ps
       - 4,200, 9,642
     * - late gates and leaves moved up, early ones delayed, target the running mean
       - 573.5 to 803.3 ps, mean 649.0 ps after three rounds (stopped)
       - 783.9 ps
       - not run
     * - late gates moved up, then stages and larger drivers
       - 559.8 to 699.8 ps, mean 601.8 ps (stopped)
       - 690.5 ps
       - not run
     * - stages and larger drivers only
       - 557.9 to 686.7 ps, mean 592.6 ps
       - 646.4 ps
       - 4,199, 8,635
     * - the same with ``-balance_levels`` given to the tree builder
       - the same figures to the digit
       - 646.4 ps
       - not run
     * - stages, larger drivers and chains in the tree's order (the flow)
       - 557.9 to 686.7 ps, mean 592.6 ps
       - 646.4 ps
       - 999, 2,771

  A moved gate or leaf loads the net above it, which delays every branch under that net.
- **Scan chains in the tree's order** (``scan_reorder.tcl``). Once the tree is balanced, the
  top's seven chains on ``clk`` keep their lengths (1,067 or 1,068 flops) but take their flops in
  the order of a walk down the tree from the ``clk`` port, each net's loads visited along a
  Hilbert curve; each chain keeps its scan input, its end moves to the new last flop, and 120
  wire buffers that the old long hops had and the new order leaves without loads are removed.
  6,608 of 7,465 neighbours now share their leaf net. The slices' chains and the ``reg_clk``
  chain are as they were. ``repair_design`` then buffers the new order's long hops (a scan input
  to its chain's first flop): without it setup read -460.8 ps after the tree, on
  ``scan_in[17]`` straight to a flop 300 um away.
- **Global routing keeps 85% of M2 to M6** (``top_fastroute.tcl``, 75% before). The overflow sat
  in the spine rows at the mouths of the channel between the slices (x = 190 to 210 um), where
  the nets to the engine strips turn into the channel toward its wire buffers, and in the
  slices' blocked edge beside them. Global routing alone on this run's tree database:

  .. list-table::
     :header-rows: 1

     * - trial
       - gcells over capacity after 5, 10, 15 extra iterations
     * - M2 to M6 at 75% (the run 07 flow; the flow's own run read 786, 452, 227)
       - 821, 453, stopped
     * - the same without the M6 stripes within 2.5 um of the slices' spine edges
       - 789, 482, stopped
     * - M2 to M6 at 85%
       - none left after 8

The flow's run
--------------

The tree step (18 minutes) ended with setup at -6.6 ps and hold at +9.8 ps on placement
estimates, 2,771 hold buffers for 999 misses, the slices' registers at 597.2 ps and the top's at
593.4 ps after the slice branch's two rounds. Global routing then ended with no gcell over
capacity (12.86% of M2 to M7), and the repair on its parasitics (47 minutes in all, 23 of them
in ``repair_timing``) found 643 slew misses and put 935 buffers on 621 nets, took setup from
-83.6 ps on 111 endpoints to +0.4 ps, and added 878 hold buffers for 643 hold misses, to +10.0 ps.
Antenna repair found no violation.

Detailed routing of the top's layout (M2 to M7, twelve threads) read 22,568 violations after its
first iteration (48 minutes, 23.5 GB) and 18,706 at 40% of its second, 30 minutes in, and was
stopped there for run 09 below. This run leaves no routed top, no GDS and no sign-off run.

Clock gates split (run 09, tree step)
-------------------------------------

After the stages above, the late end of the top's registers was the packet-buffer interface's
four large clock gates (256 to 280 registers each, at 638 to 658 ps) and three 24-register gates
(640 to 672 ps). The tree builder builds each gated net below its gate, so a gate with a few
hundred registers over 100 um takes a deep subtree. ``top_gate_split.tcl`` (commit 48d9910) now
clones each gate with more than 64 registers into gates of at most 64 that lie together (in
Hilbert order over their clock pins), placed at their centre, ahead of the tree: 40 gates became
89. On the same placed database, at the tree step:

.. list-table::
   :header-rows: 1

   * - tree step
     - registers, slow
     - 5th to 95th percentile
     - hold misses, buffers
     - setup, hold
   * - run 08 flow (commit 4f52a5e)
     - 557.9 to 686.7 ps, mean 592.6 ps
     - 567.9 to 646.4 ps
     - 999, 2,771
     - -6.6 ps, +9.8 ps
   * - gates split (commit 48d9910)
     - 546.3 to 689.9 ps, mean 578.0 ps
     - 554.1 to 617.9 ps
     - 833, 2,585
     - -4.8 ps, +9.6 ps

The slices' registers then come at 596.0 ps against the top's 578.7 ps. Run 09 (``make
top-final NUM_CORES=12`` at commit 48d9910, from the run 07 placement) was started on this; the
route stage now keeps a global route written after its stamp last changed, so a stopped run
starts again in detailed routing.
Its tree step gave the figures of the trial to the digit, and its global routing came out with
no gcell over capacity (12.88% of M2 to M7) before the repair at global routing began.

The repair at global routing then added 900 buffers for slew and 646 for hold, and left setup at
+23 ps and hold at +10.0 ps (placement estimates at the tree, global-route parasitics after; the
slice pins timed on the run 07 views, which were written without parasitics and are optimistic,
see run 10). Detailed routing read 26,468 violations after its first iteration and 15,984 at 50%
of its second when the build folder was lost, so run 09 has no routed layout. Its tree has
since been replaced (runs 10 and 11), so it was not resumed.
