Run 01: first placement of both levels
======================================

The working tree before commit 6f336a7 (MSHR_ENTRIES 16, 20 top scan chains) was taken through
synthesis, floorplan, power grid, scan replacement and stitching, and placement at both levels,
with ``make slice-place slice-views top-place NUM_CORES=8``. Timing is the placed timing of
``flow/scripts/report_placed.tcl`` at the slow corner with ideal clocks, placement parasitics,
the 5% derates, the 10% derate on the typical-only SRAM views and 35 ps of uncertainty, so every
figure here is an estimate.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - phc_slice
     - phc_top
   * - cells after synthesis
     - 31,132
     - 30,459
   * - cells after placement
     - 31,452
     - 40,101
   * - scan flops, clock gates
     - 6,152, 45
     - 7,334, 212
   * - core
     - 179.5 x 107.5 um, 54.1% at the floorplan
     - 455.3 x 283.8 um
   * - Vt mix
     - LVT 31,050, RVT 402, SLVT 0
     - LVT 38,711, RVT 1,388, SLVT 2
   * - setup WNS, TNS
     - +112.3 ps, 0
     - -205.4 ps, -2,343 ps
   * - floorplan check
     - pass
     - fail: chains of 1,675 to 1,679 flops
   * - ``signoff --early``
     - PARTIAL, no failure
     - FAIL: four unconstrained endpoints

The slice's path from the tag SRAM through the compare to the data bank address had +177.4 ps.
The top's worst paths all started at the core reset synchronizer::

    Startpoint: u_rst_sync.stage2_reg
    Endpoint: eng_rsp_valid[6] (output port clocked by clk)
         3    6.6   69.3  118.2  118.2 v u_rst_sync.stage2_reg/QN (SDFHx2_ASAP7_75t_R)
         5   19.9   29.1   51.6  229.6 v place30099/Y (BUFx10_ASAP7_75t_L)
         ...
        15   21.3   49.9   60.0  551.6 v place30085/Y (BUFx5_ASAP7_75t_L)
         1    0.7   24.6   29.9  581.5 ^ _49147_/Y (NOR2x2_ASAP7_75t_R)
         1    5.3   39.1   83.8  815.9 ^ output1210/Y (BUFx2_ASAP7_75t_L)
                                   -205.4   slack (VIOLATED)

Diagnosis and fixes
-------------------

- The engine ports and the prefetcher ANDed ``eng_req_ready``, ``eng_rsp_valid`` and
  ``disp_ready`` with the synchronized core reset, which is a net of several thousand loads. The
  architecture plan requires these outputs straight from registers, and the specification
  already lets transfers at the first three edges of a core reset be lost, so the gate was
  removed. The bench still passes every run.
- 31,900 ``clk`` flops cannot fit 19 ``clk`` chains of at most 1,600 flops. The top's scan port
  list was widened from 20 to 24 chains (23 on ``clk``, one on ``reg_clk``).
- With 16 entries the slice drives ``miss_entry[4]`` as a constant, so its abstract view has no
  arc there and the top's registers behind it were unconstrained. The slice's entry count is
  now a package constant, and the top carries only the entry bits in use.
- The trial synthesis of MSHR_ENTRIES (8, 16 and 24 on the RTL of 22:58: 25,905, 26,871 and
  28,204 cells) put 8 nearest the plan's 24,000 cells, so MSHR_ENTRIES is 8. The bench's
  figures stay at their goals with 8 entries.
- Repair skipped the scan-enable net, which is under case analysis, so 6,197 scan-enable pins
  saw 39 ns of slew. ``flow/scripts/before_resize.tcl`` now buffers it ahead of repair.

Not checked in this run: clock tree, hold, routing, IR drop. The slice's views come from the
placed slice with ideal clocks. The first scan chain ran from the west edge to the
packet-buffer column and back, which cost -43 ps on a ``scan_in`` path in ``func``.
