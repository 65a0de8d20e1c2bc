Run 15: the slice rebuilt with its clock leaves at double spacing
=================================================================

The machine was replaced and the build folder lost, so the slice was built again from a clean
checkout of commit 8be1a09 (RTL 679e59d, the flow of run 13), with ``make slice-views
NUM_CORES=12``, and judged by the sign-off command (``signoff run signoff/phc_slice.toml -j 6
--record``). The flavor ECO of the final stage then learnt to swap the cells of paths short of
setup (commit 210c66d), and the final stage, the views and the sign-off run were repeated on the
same routed database.

Routing
-------

Every stage up to global routing repeated run 13's figures, and so did the first two iterations
of detailed routing. The rule of double spacing on the clock leaves converged, slowly, in 19
iterations (3 h 23 min on 12 threads, peak 37.9 GB, with the top's routing beside it for part of
the time)::

    30,555  7,056  6,528  809  195  87  51  44  38  38  33  33  2  2  2  2  2  2  2  0

The last 33 were metal spacing on M2 (25) and M3 (5) and shorts, which only the router's
stubborn-tile iterations cleared, at up to 36 GB each. The top's detailed routing, which had been
started beside it, was stopped by the kernel for want of memory; the two levels' detailed routing
must not run side by side on this machine.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - run 10
     - run 15, first final stage
     - run 15, with the setup swaps
   * - clocks: clock-pin slew at TT (60 ps)
     - 73.8 ps at 5 of 6,568 pins: fail
     - 39.2 ps, none over: pass
     - 39.2 ps, none over: pass
   * - clocks: port registers' mean arrival and skew at SS
     - 307.7 ps, 36.9 ps
     - 304.0 ps, 40.7 ps
     - 304.0 ps, 40.7 ps
   * - slack: setup at SS in func
     - +6.4 ps
     - -5.8 ps on 4 of 13,846 endpoints (``read_address[9]_reg`` to ``u_store_buffer.data_q[3][95]_reg/D``)
     - +23.5 ps
   * - slack: hold at FF
     - +6.5 ps
     - +4.3 ps
     - +4.3 ps
   * - electrical: data slew (150 ps)
     - pass (139.3 ps at SS)
     - 7 pins at FF up to 152.0 ps, all loads of ``place7245`` (BUFx10, already SLVT)
     - the same 7 pins at 152.0 ps
   * - power at TT on the workload, static IR drop
     - not compared
     - 44.26 mW (39.44 mW of it SRAMs, an estimate), 0.66% (4.6 mV)
     - 44.26 mW, 0.66%

The first final stage ended SIGNOFF FAIL with 24 checks passed and ``slack``, ``electrical`` and
``clocks`` failed. ``clocks`` failed only on its pending row, under which nothing failed any more,
so the row was removed: the double spacing closed the slice's clock-pin slew.

The 7 pins over 150 ps at FF are loads of one net of 37 that ``place7245`` drives. The flavor ECO
had swapped it from LVT to SLVT for its slow-corner slew, and at FF its edge read 152.0 ps, the
best of the three flavors. A larger buffer needs a new place and new wires, which the flavor ECO
does not make. Swapping the cells that drive its input to SLVT did not change the figure, and
that trial was not kept.

The setup swaps
---------------

The flavor ECO now also takes every cell of a path under 10 ps of setup slack (the launching
register included, clock cells excluded) to its next faster flavor. On the flow's own extraction
104 cells in one round took setup from -5.8 to +23.5 ps at SS, and hold stayed at +4.3 ps.

With these swaps and the pending list updated, the sign-off run ended SIGNOFF OPEN: 26 checks
passed and ``electrical`` is open (listed in ``signoff/pending``). The three control mutants that
survived in runs 07 and 10 survive again. On the same layout the own checks were run as
follows: the scan shift simulation passes through all four chains of 1,642 flops, the four-state
reset simulation on the gate netlist passes (6,983 samples), hold buffers are 7.50% of the
cell area (5,651 buffers), SLVT cells 0.53% (205 of 38,960), and the B0 fit passes (at the slow
corner 122 hold and 105 transition cells against 779).
