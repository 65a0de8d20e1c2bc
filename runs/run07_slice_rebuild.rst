Run 07: the slice rebuilt with guarded checks and a mended grid, the top stopped at global routing
==================================================================================================

The RTL of commit 679e59d and the flow of commit cc2887d. The slice went from synthesis to its
views (``make slice-views NUM_CORES=8``, 2 h 05 min) and through a whole sign-off run
(``signoff run signoff/phc_slice.toml -j 12 --record``). The top went from its floorplan to
global routing on the run 05 slice's views (``make top-final NUM_CORES=12``) and was stopped
there, as described below. Every figure through an SRAM rests on its typical-only view with a
10% derate, so it is an estimate.

What changed
------------

- **Slice checks start at the first reset.** The top's gate-level runs failed from two of the
  three random starts and from all ones (run 06): the top's reset synchronizer has plain stages
  that start at random, so the slices could see ``rst_n`` high before any reset, and the fill
  buffer's install-bound assertion fired on power-up state. Each slice module now holds its
  assertions off until it has seen ``rst_n`` low (``checks_on``, dropped in synthesis). The
  synthesized slice changes with it (ABC maps the new netlist differently), so the slice was
  rebuilt; the top's netlist is unchanged.
- **Rails beside macros get their vias.** The rows are cut ``SRAM_HALO`` from each macro, and the
  grids' macro halo was as wide, so the M5 stripes stopped short of the first row's near rail and
  gave it no via. The grids' halo now stops 0.1 um inside the rows' cut (``PDN_HALO_INSET``), at
  both levels. The floorplan check gains the rule ``rail_vias`` (every M2 rail meets a via at least
  every 12 um).
- **Slice tree and margin.** The flow builds the slice's tree to 60 ps at the slow corner (70 ps
  left seven clock pins at up to 65.7 ps typical) and repairs setup with 20 ps in hand (10 ps left
  five endpoints up to 12.1 ps short once extracted). Sign-off's SDC keeps 70 ps at the slow
  corner.
- **Top.** The top is floorplanned against the routed slice's views, so that its database holds
  the routed abstract (sign-off ``macros``, run 06), and it is repaired on global-route parasitics
  too (``SKIP_INCREMENTAL_REPAIR = 0``).
- **Bench.** A phase of ``store_release`` that dirties a single line in a full slice catches the
  slice's dirty-mark mutant (see below).

Function
--------

.. list-table::
   :header-rows: 1

   * - check (sign-off)
     - run 06
     - run 07
   * - gatesim, top (run 06 netlists, new RTL)
     - fails from seed1, seed3 and all ones
     - 24 of 24 runs pass
   * - gatesim, slice
     - 24 of 24
     - 24 of 24
   * - mutants, slice, control logic
     - 16 of 20 caught
     - 17 of 20 caught
   * - mutants, top, control logic
     - 19 of 20 caught
     - 19 of 20 caught
   * - bench time, all runs (slice, top)
     - 4.8 s, 6.4 s
     - 5.7 s, 6.5 s

Three slice mutants survive: ``u_mshr.tag_drop`` stuck at 0, ``drop && match[e]`` stuck at 0 in
the same logic, and the slot-0 term of ``u_fill_buffer.full_next`` inverted. The first two write
a dropped fill's tag into a way that is invalid and reserved until its next install, and every
use of a tag is qualified by the valid bit; the third only shows if a slot receives two last beats
less than four cycles apart, which the packet-buffer interface never sends. On a copy of the RTL
with each mutant, all 16 bench runs of both levels pass with traces identical to the design's.
This is evidence and not a proof; they stand as known survivors. The top's one survivor
(``set_valid[victim_way]`` stuck at 1) is redundant, since a dirty bit is only set on a valid
line (run 00).

Power grid
----------

A probe of every M2 rail and the vias on it, on the databases named:

.. list-table::
   :header-rows: 1

   * - level
     - before (longest run without a via)
     - after
   * - top
     - 183.9 um, the VSS rail at y = 128.52 um (run 06 final)
     - 5.4 um (run 07 floorplan)
   * - slice
     - 18.9 um, the VSS rail at y = 92.87 um (run 05 placed)
     - 2.7 um (run 07 placed)

The top's rail is the one that sign-off's ``ir`` found at 51.4 mV (7.34%) in run 06. The check
``rail_vias`` fails on both "before" databases and passes on the new slice.

Slice layout and sign-off
-------------------------

Synthesis to placement took about 15 minutes, the tree 7, global routing 12 and detailed routing
1 h 24 min on eight threads (17.0 GB at its peak; violations 15,132, 2,748, 2,144, then down to 0
in the seventh iteration). After the tree, setup read +22.9 ps and hold +4.9 ps on placement
estimates, with 3,616 hold buffers added; repair at global routing added 586 more and left setup
at +20.8 ps.

``signoff run signoff/phc_slice.toml -j 12 --record`` (21 minutes) ended ``SIGNOFF FAIL phc_slice
(not signed off): 24 passed; failed: slack, clocks; open: electrical``. ``slack`` and ``clocks``
failed only because nothing failed under their pending rows any more. With those rows removed, a
run of ``--only slack,clocks,electrical`` ended ``SIGNOFF PARTIAL phc_slice (not signed off): 2
passed; open: electrical``.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - run 05
     - run 07
   * - worst setup slack (func, SS)
     - -12.1 ps, 5 endpoints
     - +32.6 ps (``op_address[3]_reg`` to a clock gate's enable)
   * - worst hold slack, every mode
     - +4.8 ps (FF)
     - +5.1 ps (FF, a scan path into the victim buffer)
   * - clock-pin slew at TT (limit 60 ps)
     - 65.7 ps, 7 pins over
     - 41.8 ps
   * - registers' mean clock arrival from the clk pin (SS, the views)
     - 187.6 ps
     - 188.1 ps
   * - port registers' mean clock arrival (SS, sign-off)
     - not kept
     - 301.7 ps
   * - port-register skew at SS (limit 58.8 ps)
     - not kept
     - 38.2 ps
   * - data pins over 150 ps (SS, TT, FF)
     - 12, 5, 3 (worst 582 ps)
     - 17, 16, 16 (worst 162.3 ps)
   * - ports without a buffer
     - none
     - ``scan_out[2]``
   * - static IR drop (slice share 1.0%)
     - 0.86% (6.0 mV)
     - 0.66% (4.6 mV)
   * - placed cells, cell area
     - 38,850, 5,462.1 um2
     - 38,658, 5,457.6 um2
   * - utilization (sign-off)
     - 58.5%
     - 58.3%
   * - power (workload)
     - 44.2 mW
     - 44.2 mW

``scan_out[2]`` sits on the net of its chain's last flop. The scan ports are tied low or unread
in the RTL, so placement buffers none of them, and the stitch joins each ``scan_out`` straight to
its last flop's net. On the other three ports a buffer that repair added for the long wire stands
between; ``scan_out[2]``'s flop lies close enough to the pin that none came. A trial that gave
every scan port its own buffer in the stitch, held with ``setDoNotTouch``, stopped the next
``repair_design`` (``RSZ-3006``: it could not insert a buffer ahead of a load that is
``dont_touch``), so the fix needs another way of holding the buffer and is not in the flow.

Own checks on the routed slice: scan shift simulation 4 of 4 chains pass (1,642 flops each), the
four-state reset check on the gate netlist passes (6,983 samples), hold buffers 7.33% of the
standard-cell area (5,485), SLVT 0.27%, B0 fit 123 hold and 106 transition cells against 773, and
the floorplan check passes every rule but the listed chain length (``rail_vias`` 2.7 um).

Top to global routing
---------------------

After two balancing rounds the top's tree put the slices' registers at 596.3 ps and the top's at
581.8 ps at the slow corner (595.6 and 566.4 ps in run 05). Repair after the tree left setup at
-0.0 ps and hold at +9.9 ps, with 11,339 hold buffers (7,277 in run 05). The hold repair's
progress lines name scan inputs almost throughout (616 of 644 in ``u_pb_if.u_read.queued_line``).

The mended grid also changed the top's floorplan beside the slices: with the halo 0.1 um
narrower, a VDD stripe on M6 now runs the whole width of the die 1 um below the northern slices
(y = 196.23 um), where run 06 had only its pieces in the channel and east of the slices.

Global routing then did not converge. After 20 extra iterations 290 gcells stood over capacity
(41 after 15 in run 05); twice the router dropped the non-default rule of a clock net and began
another 30, and after 2 h 20 min it stood at 306. All of them lie between x = 174 and 206 um,
around the channel between the slice columns: 189 are gcells just inside the slices' edges, which
have no horizontal capacity, 116 are in the spine beside the channel and one is in the channel. The nets
there join cells placed in the channel to cells under the northern slices' edge. The channel holds
about the same logic as in run 06 (2,900 cells, 400 um2). The run was stopped before detailed
routing, and the cause is not yet found.

What was not run
----------------

The top was not routed, so it has no new sign-off run, and the top-level own checks (flat timing,
port-register skew, hold-buffer area, SLVT share and B0 fit of the top) were not run on this
slice. The top's figures in the README stay those of run 06, on the run 05 slice.
