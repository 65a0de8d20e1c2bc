Run 02: placement of both levels with MSHR_ENTRIES 8 and 24 top chains
======================================================================

The RTL of commit bd666c8 (MSHR_ENTRIES 8, ready and response valid straight from registers,
24 top scan chains, the top carrying only the entry bits in use) was taken through placement at
both levels with ``make slice-place slice-views top-place NUM_CORES=10``, then
``make slice-report top-report``, ``make floorplan-check FLOORPLAN_CHECK_LEVELS="phc_slice
phc_top"``, ``signoff run signoff/phc_slice.toml --early .../3_place.odb`` and ``signoff run
signoff/phc_top.toml --early .../1_synth.v``. Timing is placed timing at the slow corner with ideal
clocks, so it is an estimate, and the SRAM paths rest on the typical-only views with their 10%
derate.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 01 slice
     - run 02 slice
     - run 01 top
     - run 02 top
   * - cells after synthesis
     - 31,132
     - 30,862
     - 30,459
     - 32,247
   * - cells after placement
     - 31,452
     - 31,932
     - 40,101
     - 42,667
   * - scan flops
     - 6,152
     - 6,544
     - 7,334
     - 7,526
   * - cell area
     - 4,659 um2
     - 4,899 um2
     - 5,738 um2
     - 6,154 um2
   * - core
     - 179.5 x 107.5 um
     - 180.3 x 108.0 um
     - 455.3 x 283.8 um
     - 457.1 x 284.9 um
   * - setup WNS, TNS
     - +112.3 ps, 0
     - +69.7 ps, 0
     - -205.4 ps, -2,343 ps
     - +72.1 ps, 0
   * - SLVT share
     - 0.0%
     - 0.0%
     - 0.0%
     - 0.0%
   * - floorplan check
     - pass
     - pass, chains open
     - chains fail
     - pass, chains open
   * - ``signoff --early``
     - PARTIAL
     - PARTIAL, three modes
     - FAIL
     - PARTIAL, three modes

The slice's scan flops rose from 6,152 to 6,544 because the victim buffer went from four to
five lines after run 01 (the write-throughput goal), so each slice chain holds 1,636 flops, 2%
over the plan's about 1,600. It is listed in the pending list and reported as OPEN by the
floorplan check. The top's own ``clk`` flops now sit on chains 16 to 22 (1,067 or 1,068 each),
and chain 23 holds the 54 ``reg_clk`` flops.

The worst paths now end at registers, not at ports. In the slice the worst is the writeback
handshake (``wb_ready`` in at 400 ps, through the writeback select into ``wb_data``), +69.7 ps.
At the top it is the dispatch descriptor into ``disp_ready_reg``::

    Startpoint: disp_desc[21] (input port clocked by clk)
    Endpoint: disp_ready_reg (rising edge-triggered flip-flop clocked by clk)
                          470.0  470.0 v input external delay
         1    0.8    9.6   23.5  495.1 v input30/Y (BUFx2_ASAP7_75t_L)
         3    2.5   33.6   55.1  550.1 v _31207_/Y (OR4x1_ASAP7_75t_L)
         ...
         1    2.9   25.2   30.2 1024.1 ^ _52206_/Y (OA21x2_ASAP7_75t_L)
                                   72.1   slack (MET)

Still open
----------

- The top's placed database has slew breaches on long output nets: the scan outputs of the
  top-only chains (up to 1,170 ps on ``scan_out[16]``, whose last flop sits far from its pin)
  and a few ``eng_rsp`` and ``eng_req_ready`` bits (up to 233 ps). The scan chain order ignores
  the port positions, and repair leaves nets under case analysis alone. Both are for the clock
  tree and routing stages.
- The top's early run notes 32 ``reg_rdata`` outputs that are timed by their ``set_max_delay``
  alone, without a port budget.
- Not run: clock trees, hold repair, routing, IR drop, and the full sign-off.
