Run 20: the B0 slice by ECO on the routed run 19 slice; the top routed on the run 19 slice
=========================================================================================

Both parts run on the run 19 slice (RTL of commit eafc600). The B0 slice is the ECO of commit
d12fdf4 on the slice's routed A0 database, judged with the configuration of commit 79c6c87. The top continues from the
placement and tree of run 19 (flow of commit 24d9783) with global and detailed routing at commit
dc6626b.

Detailed routing in a new session
---------------------------------

Every earlier repair on a routed database in a session of its own took up nets far from the
change, because detailed routing read thousands of spacing violations that the routing session
had not (13,764 on M1 after the first iteration on the run 15 slice, run 17). The cause is the
clock nets' non-default rules. A new session checks their double spacing against pins that the
first routing had accepted:

.. list-table::
   :header-rows: 1

   * - database, new session, nothing changed, one iteration
     - clock rules on
     - clock rules taken off
   * - the flow's example design, 6_final
     - 4 (all on the root clock net)
     - 0
   * - the run 19 slice, 6_final (548 clock nets with the rule), 8 threads
     - not run again (13,764 on M1 on the run 15 slice)
     - 0, in 5.4 minutes at 16.5 GB

The clock wires stay as they were routed, at their wider spacing, so taking the rules off before
routing changes nothing in them. Two other findings shaped the B0 script:

- In a new session ``repair_design`` visits the slice's long nets but buffers none ("Nets
  repaired 16", no buffer and no resize), so the script buffers them itself.
- Setup repair with buffering stopped on the example design with RSZ-0074 (a net routed globally
  to one of its two pins), with the guides kept, cleared, or with placement estimates. Setup is
  left to the flavor ECO, which changes no wire.

The slice's slews over the limit come from the wire, not the driver: ``net13684`` (BUFx12f,
22.2 fF of wire, four loads) read 177 ps at SS, 175 ps at TT and 176 ps at FF.

The B0 slice
------------

``make slice-b0`` on a copy of run 19's ``6_final.odb``, with the A0 SDC and
``phc_slice_b0.sdc`` (hold uncertainty 10 ps, data transition 120 ps). The figures are the
script's own, on parasitics extracted in a session of their own
(``reports/.../b0/b0_eco.txt``):

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS
     - TNS
     - hold
     - slew over 120 ps
     - cells added
   * - A0 as routed, B0 constraints
     - +10.8 ps
     - 0
     - -1.1 ps (4 endpoints)
     - 126 pins
     - 
   * - round 1: 140 slew buffers and hold repair, 625 nets routed (18 others again), 0 violations
     - -15.5 ps
     - -25.4 ps
     - +4.4 ps
     - 8
     - 317
   * - round 2: 7 slew buffers and hold repair, 57 nets routed (2 others again), 0 violations
     - -16.3 ps
     - -27.9 ps
     - +5.0 ps
     - 0
     - 346
   * - flavor ECO: 1 slew driver and 65 cells on paths under 10 ps of setup
     - +41.6 ps
     - 0
     - +5.0 ps
     - 0
     - 346

``signoff run signoff/phc_slice_b0.toml -j 4 --record`` (configuration of commit 79c6c87)::

    PASS  frozen       5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        54 of 54 items passed
    PASS  goals        1 of 1 items passed
    SIGNOFF PASS phc_slice_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - A0 (run 19)
     - B0
   * - setup at SS
     - +10.8 ps
     - +41.6 ps (``read_address[2]_reg`` to ``u_store_buffer.data_q[3][39]_reg/D``)
   * - hold at FF, uncertainty
     - +4.1 ps, 5 ps
     - +5.0 ps, 10 ps
   * - worst data slew at SS, limit
     - 177.0 ps (13 pins over), 150 ps
     - 111.9 ps (``input152/A``), 120 ps
   * - clock-pin slew at TT, port-register skew at SS
     - 33.4 ps, 18.4 ps
     - 33.7 ps, 19.8 ps
   * - placed cells, cell area
     - 38,211, 5,416.5 um2
     - 38,557, 5,446.0 um2
   * - added and moved cells against 2% (``b0_changed_pct``)
     - 
     - 346 added, 0 moved: 0.91%
   * - frozen logic, clock tree, pins, pin order, outline
     - 
     - 0 changes each
   * - static IR drop, power
     - 0.82%, 44.78 mW
     - 0.82%, 44.79 mW

The first sign-off start read A0's synthesis netlist from the b0 folder, which has none, and was
stopped. The configuration now names A0's ``1_synth.v``, because B0 keeps A0's netlist. The B0
slice's own checks: hold buffers 6.62% of the standard-cell area (4,947 buffers, 360.6 um2) and
SLVT 0.64% (246 of 38,557 cells), both pass (``make hold-buffers-b0 slvt-share-b0``, slice cases).

The B0 slice meets the A0 limits as well, which are looser on both counts. The same script at
A0's limits would be a fourth attempt at the A0 slice's ``electrical``, but it changes the slice's
timing views, and the top would then be built again from its tree. Not run.

The top
-------

Global routing at commit dc6626b (``make top-route NUM_CORES=14``), on run 19's tree:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - global route
     - no overflow after the extra iterations, 1,347,478 um, 4.6 minutes
   * - repair_design (slew margin 20%)
     - 578 slew violations, 942 buffers in 553 nets, 33 cells resized, 12.4 minutes
   * - repair_timing (setup margin 30 ps, hold margin 20 ps)
     - 86 endpoints under the setup margin, 1 left at -0.8 ps (``disp_ready_reg/D``) as the repair
       reports it; 626 hold endpoints, 513 hold buffers, hold +20.0 ps; 20.9 minutes
   * - open clock pins
     - none

Detailed routing stops after 16 iterations (``TOP_DRT_END_ITERATION``, commit dc6626b), on 14
threads, with the B0 slice's runs beside it for its first two hours:

.. list-table::
   :header-rows: 1

   * - iterations
     - violations
     - time
   * - 1 to 4
     - 48,585; 9,993; 7,798; 1,231
     - about 3 h 20 min
   * - 5 to 11
     - 345; 138; 73; 64; 62; 62; 61
     - about 45 minutes
   * - 12 (stubborn tiles)
     - 29 at 90%, after 45 minutes, 40 GB
     - not finished

The report after iteration 10 (``5_route_drc.rpt-10.rpt``) places the 61 violations:

- 33 are wires of repair buffers' nets against an obstruction at x = 183.8 to 184.03 um (M2 to
  M6) and 193.45 to 193.52 um, the slices' edges on either side of the west channel. The rings
  closed since commit 86684d8 moved the run 17 shorts from the slices' own edge into the closed
  ring's edge, but did not remove them.
- 28 are M2 spacing violations between clock nets (leaf nets with their double-spacing rule and
  the split nets) and neighbouring flops or VSS, in the spine and the engine strips.

The session ended before detailed routing finished, so the top has no final database, sign-off
or own checks on the run 19 slice. Its sign-off figures remain run 17's. What limits the route is
now known: the repair buffers that global routing's repair puts in the west channel, and the
leaf clock nets' double spacing on M2 beside flop pins.
