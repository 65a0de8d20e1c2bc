Run 19: the store buffer's stall taken only when a bank needs it; the slice rebuilt on that RTL
================================================================================================

The slice lost about one access slot in a hundred under two saturating engines with stores to
random words. The stall that lets a full store-buffer bank drain under a stream of lookups took
an S1 slot on the first cycle that any bank had no free row, also when the bank drained in its
next free cycle and no store waited. The RTL of commit eafc600 takes the slot only for a bank
that has refused a store for want of a row, or that has had no free row for 8 cycles. The build
folder had been lost with the machine, so the slice was built again from synthesis on that RTL.

The testbench
-------------

The workload's hit phase now has six windows, and ``slice_access_rate`` is the lowest of them.
Status-0 responses per slice-cycle (``+test=workload``, seed 1):

.. list-table::
   :header-rows: 1

   * - window (two engines a slice, one store in four)
     - RTL before eafc600
     - eafc600
   * - stores along the streamed lines (2,000 cycles)
     - 1.00000
     - 1.00000
   * - stores to random words, mask 0xF (2,000 cycles)
     - 0.99450
     - 1.00000
   * - each engine storing to one row of its own, the second engine's quarter 0 (1,000 cycles)
     - 0.97600
     - 1.00000
   * - the same, quarters 1, 2 and 3
     - 1.00000 each
     - 1.00000 each
   * - ``slice_access_rate``
     - 0.976, bench failure
     - 1.000

The ``store_bank_retry`` phase adds two stores that fill a bank under two engines' loads to it
with no store waiting. With the 8-cycle trigger removed, the store buffer's drain-bound
assertion fires there (a bank full for 14 cycles); with the stall removed, it fires in
``store_burst``. With eafc600 the longest a bank stayed full was 11 cycles in that run, 7 in
``store_burst`` and 2 in the workload (a probe print, not kept). All twelve runs pass, coverage
passes, and the mutants run passes with the same survivor as before.

The release phase now takes dirty handles from one pool for all eight engines, and
``pb_write_cycles_per_line`` ends at the last beat of the first seven eighths of the lines:
2.000 (280 of 320 lines, beats from cycle 10,765 to 11,324), and 2.000 over the whole phase.
With write credits held for 60 cycles in the phase the figure read 2.154 and the run failed.

The slice
---------

``make slice-views NUM_CORES=12`` in a work tree at commit eafc600, from an empty build folder.

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - synthesis
     - 31,530 cells (31,024 in run 15)
   * - floorplan and placement
     - 54.1% at the floorplan, 54.7% placed; four scan chains of 1,647 flops (1,642 before the
       stall's 20 counter flops)
   * - clock tree
     - 12 delay buffers in 5 chains, one removed by the trim (its latest register 387.8 to
       366.4 ps); setup +21.5 ps and hold +9.7 ps as the repair reports them with its margins
   * - global routing
     - 472 buffers from repair_design, 572 hold buffers; whole routes after the last repairs end
       with no overflow, 385,762 um of wire; -30.6 ps of setup on the global-route estimate
   * - detailed routing, 12 threads
     - 29,494, 7,223, 6,195, 735, 134, 44, 32 and 29 violations, then the stubborn-tile
       iterations to 0 (about 2 h 40 min to the first clean route; the router's peak 36.4 GB,
       with a swap file of 32 GB added to the machine as a guard, which stayed unused)
   * - repair in the routing session (``eco_route.tcl``)
     - before: setup -33.5 ps, hold +4.7 ps, 119 slew violations (worst 228.2 ps) on its own
       extraction; 63 buffers in 82 nets, 5 cells sized, 4 swapped for setup and 2 hold buffers
       (setup +5.1 ps as the repair reports it); the 148 touched nets and 177 others routed again
       in 7 iterations (2,014, 181, 139, 6, 1, 1, 0 violations, 46 min); after: setup -16.1 ps,
       23 slew violations
   * - flavor ECO (final stage)
     - 57 cells swapped on paths under the setup margin: setup +10.8 ps, 13 slew violations
   * - views
     - LEF, a Liberty view and a clock-arrival file at each of the three corners, GDS

The whole route stage took 3 h 26 min (peak 37.2 GB).

Sign-off of the slice
---------------------

``signoff run signoff/phc_slice.toml -j 12 --record`` at commit 87d9d43 on this build: SIGNOFF
OPEN, 26 checks passed, ``electrical`` open (items ``slew/MODE/CORNER`` in every mode and at
every corner; capacitance and the port buffers pass).

.. list-table::
   :header-rows: 1

   * - figure
     - run 15 (previous RTL)
     - run 19
   * - setup at SS in func
     - +23.5 ps
     - +10.8 ps
   * - hold, worst mode and corner
     - +4.3 ps at FF
     - +4.1 ps at FF (capture and shift), +5.5 ps in func
   * - data slew over 150 ps
     - 7 pins at 152.0 ps at FF
     - 13 pins at SS (worst 177.0 ps at ``u_store_buffer.data_q[2][111]_reg/D``), 8 at TT, 4 at FF
   * - clock-pin slew at TT
     - 39.2 ps
     - 33.4 ps
   * - port registers' mean arrival and skew at SS
     - 304.0 ps, 40.7 ps
     - 301.5 ps, 18.4 ps
   * - cells placed, utilization
     - 38,960, 58.5%
     - 38,211, 58.0%
   * - die
     - 182.59 x 110.42 um
     - 182.92 x 110.62 um
   * - power on the workload, static IR drop
     - 44.26 mW, 0.66%
     - 44.78 mW (39.50 mW of it SRAMs, an estimate), 0.82% (5.7 mV)

Coverage reads 100% of lines and 99.6% of branches of the slice (the one branch left is the
store buffer's age counter saturating at 15, which the 14-cycle drain bound keeps from being
reached), mutants 100% and 90% (control), gatesim 24 of 24. The third attempt at the slice's slew, the repair inside the routing session,
has missed: the repair chose its buffers on the routed wires' extraction, but routing the touched
nets again lengthened some of them, and small buffers (``place7599``, a BUFx3 SLVT, drives 57.7
um to one load at 162.7 ps) were left driving long wires. The item stays in
``signoff/pending`` with the best figure, run 15's.

The own checks on this slice: the scan shift simulation passes through all four chains of 1,647
flops; the four-state reset simulation on the gate netlist passes (6,983 samples); hold buffers
6.39% of the cell area (4,748 buffers, 346.1 um2); SLVT 0.47% (180 of 38,211); the B0 fit passes
(at the slow corner 129 hold and 55 transition cells against 764). The floorplan check passes
every rule on the placement but ``scan_chain_length`` (open).

The top, tried on the slice's clock-tree views
----------------------------------------------

While the slice was in detailed routing, the top was built in a work tree of its own from
synthesis to global routing on the run 19 slice's clock-tree views (``TOP_FLOORPLAN_VIEWS`` and
``TOP_CTS_VIEWS`` set to them, 3 threads), to see the port-buffer move of commit e466311, which
had not yet reached the end of placement:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - placement, the port buffers dont-touch
     - stopped in repair_design with RSZ-3006: a dont-touch load (``wire25065/A``) on a net it
       had to buffer
   * - placement, the port nets dont-touch instead (commit 87d9d43)
     - passes: 1,574 port buffers moved beside their pins (the farthest by 206.2 um), 6,639
       repair buffers after placement (3,175 nets, 1,104 long wires); every cell on a port's net
       within 29.4 um of its pin, 67 of 1,575 beyond 20 um (run 17: drivers up to 123 um away)
   * - clock tree
     - 52 split buffers on 36 nets; the registers' mean arrival 580.6 ps, from 541.0 to 660.5 ps
       (placement estimates, slow corner); 4,756 hold buffers; setup -28.5 ps and hold +19.8 ps
       as the repair reports them with its margins
   * - global routing, the first whole route
     - no overflow, 13.62% of the resources used, 1,347,366 um of wire; stopped in the repair
       after it, to keep the machine's memory for the slice's stubborn-tile iterations

Of the 52 split buffers, 32 drive registers and nothing else. Read from the tree database with
the sign-off command's clock arrival on placement estimates, their registers arrive from 754.5
to 850.9 ps against the mean of 772.0 ps of all 7,472 (that measure reads the whole tree about
190 ps later than the flow's own balance report; only the spread is compared here), and 16 of
the 32 groups start more than 25 ps after the mean. The split is unchanged.

The top on the routed slice, started
------------------------------------

At the end of the run the top was started from synthesis on the run 19 slice's routed views in
the main build (``make top-route NUM_CORES=3``, commit 3ff89af's flow), to be taken up by the next
session from its saved stages. After placement every cell on a port's net stood within 29.1 um of
its pin (6,696 repair buffers after placement). After the tree the registers' mean arrival was
585.9 ps (547.8 to 642.2 ps, placement estimates, slow corner), 4,812 hold buffers were put in,
and the repair reported setup -175.4 ps at the output ``eng_rsp[40]`` (95 endpoints short before
it, 2 after). The path, read from the tree database on placement estimates (-184.3 ps there):
``eng_rsp[40]_reg`` at (211, 147) um reaches its pin on the north edge at (210, 325) um through
``_42738_``, an inverter that global placement left at the die's southeast corner, (515.7, 1.5)
um, about 370 um from every cell it connects to, and 15 repeaters on the way there and back. In
the trial on the clock-tree views the same inverter stood beside the pin. After global placement
150 cells stood more than 100 um from every cell or pin they connect to (101 in the trial; the
measure reads a macro's origin, so cells on slice pins count too) and 13 after the placement's
repair. The first global route of that build ended with no overflow (13.73% of the resources,
1,348,811 um of wire) and was stopped in the repair after it.

``top_after_global_place.tcl`` now moves every movable cell whose nearest connected pin lies
more than 100 um away to the median of its nets' pins (nets of over 32 pins left out), before the
port buffers move (commit 24d9783). The top was placed again from its floorplan with it on 12
threads:

.. list-table::
   :header-rows: 1

   * - after the tree
     - without the move
     - with it
   * - cells moved after global placement
     - none
     - 72, the farthest 373.3 um from its nearest pin (``_42738_``)
   * - setup as the repair reports it (its margin 30 ps)
     - -175.4 ps at ``eng_rsp[40]``, 95 endpoints short before the repair
     - +1.3 ps, 87 endpoints short before the repair
   * - hold
     - +19.1 ps, 4,812 hold buffers
     - +19.5 ps, 4,439 hold buffers
   * - registers' mean clock arrival (placement estimates, slow corner)
     - 585.9 ps, 547.8 to 642.2 ps
     - 583.3 ps, 549.7 to 642.9 ps

Global routing of that placement: the first whole route ends with no overflow after 11 extra
iterations (13.69% of the resources, 1,347,478 um of wire); repair_design put 942 buffers in 553
nets, and the setup repair read -0.8 ps at ``disp_ready_reg/D`` (86 endpoints short before it,
as it reports them with its 30 ps margin). The hold repair on 626 endpoints was running when
this record was written, so the top's routing, sign-off and own checks on the new slice are
still to come.
