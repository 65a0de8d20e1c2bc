# Enshrine-PHC

Enshrine-PHC is the packet head cache of one engine cluster of a network processor. It holds
the first 512 bytes of the packets that the cluster's eight RV32 packet engines are working on,
prefetches them at dispatch, answers 32-bit loads and stores in seven cycles, and writes dirty
heads back to the packet buffer on release. It is built in ASAP7 for 850 MHz (1.176 ns) at the
slow corner as two levels: the slice partition `phc_slice` (16 KB, four ways, eight SRAMs),
hardened once and placed four times, and the top level `phc_top` with the engine crossbars, the
dispatch prefetcher, the packet-buffer interface with its two staging SRAMs, and the register
port. The design holds 34 SRAMs.

![Routed slice: the four data SRAMs along the south edge, the four tag SRAMs above them](runs/pictures/phc_slice_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the hand-off notes for chip integration are in
[doc/integration.rst](doc/integration.rst). The placed top level is in
[runs/pictures/phc_top_placed.png](runs/pictures/phc_top_placed.png) (run 11).

## Status

Both levels have been routed to a GDS and judged by a whole run of the sign-off command. The
slice was rebuilt in run 10 on the RTL of commit 679e59d and the flow of commit 6cab2a7, with a
buffer on every scan port and a flavor ECO on the routed database that swapped 20 drivers to
SLVT in place: 26 checks pass on it and only `clocks` is open, five clock pins at 73.8 ps at TT
against 60 ps on one leaf net whose global route detours. The top's layout and sign-off run are
still those of run 06 (RTL 9f351e4, flow ed108bb), built on the run 05 slice: `slack`, `clocks`,
`electrical`, `ir`, `macros`, `routing` and `levels` are open there. Run 09 (the top on the run 07
slice, large clock gates split) reached a global routing with no gcell over capacity and lost its
detailed routing with its build folder. Run 10 found that the slice's timing views had been
written without their parasitics (the registers' mean clock arrival read 188.1 ps at the slow
corner, 267.5 ps with them), so every top figure at a slice pin up to run 09 is optimistic. Run 11
rebuilds the top on the run 10 slice with the engine strips and the packet-buffer column's far
ends fed from the hub on their own clock nets (commit 553966e): after its tree the top's 2,092
port registers came within 69.7 ps of each other, none outside 50 ps of their mean (slow corner,
placement estimates), 10 at global routing; its global routing converged with no gcell over
capacity, and its repair there left setup at +0.2 ps and hold at +10.0 ps. Its detailed routing
has not finished, so the top's figures below stay those of run 06 unless a later
run is named. The design is **not signed off**. Every open item stands in
[signoff/pending](signoff/pending) with its figure, and each figure below names its run in
[runs/index.rst](runs/index.rst). Every figure through an SRAM rests on its typical-only view, so
it is an estimate.

![Routed top: the four slices with the spine between them, the engine strips along the north and south edges, the packet-buffer column and its two staging SRAMs at the east end](runs/pictures/phc_top_routed.png)

**RTL freeze.** The RTL is frozen at commit 9f351e4. A later RTL change needs a reason from a
report, a review or a failing test. One change has been made since, for the top's failing
gate-level runs: the slice's assertions wait for the first reset (commit 679e59d, run 07).

| level | die | core | utilization (cells, SRAMs, slices and taps over the core) |
|---|---|---|---|
| `phc_slice` | 182.59 x 110.42 um | 180.41 x 108.00 um | 54.0% at the floorplan, 58.4% routed (run 10) |
| `phc_top` | 520.18 x 325.08 um | 518.02 x 322.92 um (1.60:1) | 53% at the floorplan and placed (run 05), 55% routed (run 06) |

| target (statement of work, architecture plan) | measured | run |
|---|---|---|
| 850 MHz (1.176 ns) at SS, setup | slice: +6.4 ps in func at SS (sign-off, extracted); top: -217.2 ps, 82 endpoints, TNS -4.48 ns (sign-off); flat across both levels: -326.8 ps, TNS -24.8 ns; top on the run 10 slice after its tree: -4.1 ps (placement estimates) | 10, 06, 11 |
| hold at SS and FF, 5 ps uncertainty | slice: met in every mode, +6.5 ps at FF (sign-off, run 10); top: -30.8 ps at SS, -45.6 ps at FF, 718 endpoints at FF (sign-off); flat (run 05 slice): -41.6 ps slow, -62.3 ps fast | 07, 06 |
| insertion delay at most 595 ps, skew at most 100 ps | slice registers' mean arrival 272.8 ps at SS from the slice pin (the routed views with their parasitics; the 188.1 ps given for run 07 was read without them), its port registers' 307.7 ps (sign-off); top on the run 10 slice after its tree: the top's registers 601.3 to 702.6 ps derated (5th to 95th percentile 612.8 to 674.7 ps), the slice pins at 343.6 to 346.0 ps (slow, placement estimates): not met | 10, 11 |
| port registers within 50 ps of their mean across levels | slice sign-off: 36.9 ps at SS against 58.8 ps; top on the run 10 slice after its tree: the top's 2,092 port registers at 601.3 to 671.1 ps derated, none outside 50 ps of their mean 630.9 ps (slow, placement estimates), and 616.3 to 718.3 ps with 10 outside, all at the spine's east end, on global-route parasitics; top sign-off: 140.1 ps at SS, 120.9 ps at TT, 109.0 ps at FF against 58.8 ps (`eng_rsp[70]_reg` at 696 ps, mean 556 ps): not met | 10, 11, 06 |
| max transition at SS: data 150 ps, clocks 120 ps (clock pins 60 ps at typical in sign-off) | slice: no data pin over 150 ps after the flavor ECO (worst 139.3 ps at SS; 2 pins at up to 153.5 ps before it), every port buffered; clock pins 73.8 ps at TT at 5 of 6,568 on one leaf net: not met. Top: 802 data pins over 150 ps at SS (worst the `scan_out` ports, 883 ps); clock pins 177.6 ps at TT at 69 of 7,526 | 10, 06 |
| hold buffers under 10% of cell area | slice 7.73% (5,793 buffers, routed); top 6.44% (7,277 buffers, routed, run 06); top on the run 10 slice: 3,605 after the tree (run 11) | 10, 06, 11 |
| SLVT at most 25% of cells | slice 0.22% (85 cells, 20 of them from the flavor ECO); top 1.07% | 10, 06 |
| starting utilization 54% in each slice | 54.0% | 07 |
| channels between slices at most 10 um | 9.49 um on the routed top | 06 |
| static IR drop 2.5% (1.0% slice, 1.5% top) | slice 0.66% (4.6 mV); top 7.34% on VSS (51.4 mV) in one row whose rail had no via over 183.9 um: not met (the grid is mended, not yet judged) | 10, 06 |
| layers: slices M1 to M6, top M1 to M7 | routed slice on M2 to M6; top routed on M2 to M7 | 10, 06 |
| about 24,000 cells a slice, 14,000 at the top | slice 31,024 after synthesis, 38,880 routed; top 32,256 after synthesis, 58,174 standard cells routed | 10, 06 |
| `MSHR_ENTRIES` 8 to 24, nearest 24,000 cells | 8 | 01, 02 |
| hit latency at most 7 cycles | exactly 7, asserted by the bench | 00 |
| `slice_access_rate` 1.0, `pb_read_cycles_per_line` and `pb_write_cycles_per_line` at most 2.0 | 1.000, 2.000, 2.000 | 10 |
| bench, coverage (90%), mutants | slice sign-off: bench, coverage (lines and branches 100% of the slice), mutants (30 of 30; control 17 of 20) and gatesim (24 of 24) pass; top: bench, coverage and mutants pass (run 06), and gatesim passes all 24 runs on the run 06 netlists with the current RTL; top: lines 97.7%, branches 97.4% | 10, 06 |
| scan chains at most about 1,600 flops | slice chains 1,642 (open); scan shift simulation passes through every chain of the routed slice (run 10) and of the routed top (run 06, 24 chains, the slices' stitched through the top) | 10, 06 |
| B0: hold endpoints under 10 ps and nets over 120 ps against 2% of instances | slice: 124 hold and 119 transition cells against 777 (passes); top: 1,393 hold and 1,102 transition cells, 2,495 against 1,163: not met | 10, 06 |

What is closed:
- the specification, the design review table (R1 to R14, N1 to N6) and the Murphi model check;
  the four cases of the second review have tests, and the one that held in the RTL (R14, refills
  racing retries in one set) is fixed;
- the whole RTL at full size, frozen;
- the self-checking testbench and reference model, with coverage in CI;
- the SDC of both levels for func, capture and shift; synthesis with clock gates and scan flops;
  floorplan, pins, macros, power grid, scan stitching, placement, the clock trees, routing,
  filler and GDS of both levels;
- the slice's sign-off run (run 10): lock, design, bench, coverage, mutants, gatesim, size,
  equiv, rtl, structure, crossings, placement, macros, grid, routing, power, ir, drc, lvs,
  corners, parasitics, sdc, constrained, exceptions, slack (setup +6.4 ps, hold +6.5 ps) and
  electrical (after the flavor ECO, every scan port buffered) pass; antenna is not applicable,
  the kit having no antenna rules;
- the top's gate-level simulations: all 24 runs pass on the run 06 netlists with the current RTL,
  whose slice assertions wait for the first reset (run 07);
- the top's sign-off run (run 06): lock, design, bench, size, coverage, mutants, goals, equiv,
  rtl, crossings, placement, grid, power, drc (350 sampled windows of 1,749), lvs, corners,
  parasitics, sdc, constrained, exceptions and record pass, and structure passes with the two
  ignored address bits listed (a run of its own); antenna is not applicable;
- the project's own checks, each seen to fail on a bad input: scan shift simulation
  (`checks/scan`), four-state reset simulation (`checks/reset`), flat timing, port-register
  skew, hold-buffer area, SLVT share, B0 fit and channel width (`checks/timing`). On the routed
  layouts the scan check (every chain of both levels), the reset check (gate netlists of both
  levels), hold-buffer area, SLVT share and channel width pass, and B0 fit passes on the slice
  (runs 06, 10). The floorplan check's rule on rail vias was seen to fail on the run 06 top and
  the run 05 slice, and passes on the run 07 slice and on the run 11 top's placement (every rule
  but the scan chains' length, which is listed in `signoff/pending`; the longest rail run without
  a via 5.4 um).

What is open:
- the top's `slack`: setup -217.2 ps across the die from the slices' response outputs to the
  engine strips, and hold up to -45.6 ps at FF on 718 endpoints; flat timing across both levels
  reads -326.8 ps setup and -62.3 ps hold. The top is repaired only after its tree, on placement
  estimates (run 06);
- the top has no routed layout on the current slice yet: run 09 (on the run 07 slice) reached a
  global routing with no gcell over capacity and lost its detailed routing with its build folder;
  run 11 rebuilds the top on the run 10 slice and reached a global route with no gcell over
  capacity and its repair (setup +0.2 ps, hold +10.0 ps), but its detailed routing has not
  finished, so every top sign-off figure here is from run 06 on the run 05 slice;
- the top's tree still spreads its registers beyond the insertion target: 601.3 to 702.6 ps
  derated at the slow corner, the 5th to 95th percentiles 612.8 to 674.7 ps, after the tree of run
  11 (placement estimates); the trunk takes about 250 ps to the hub and every tree below it about
  300 ps more;
- the top's clock as signed off in run 06: insertion 650 to 700 ps in the engine strips and at the
  far end of the packet-buffer column against 595 ps, port-register skew 140 ps against 58.8 ps,
  clock-pin slew 177.6 ps at TT; run 11 feeds the strips and the column's far ends from the hub
  on their own nets, and its top port registers came within 69.7 ps of each other after the tree,
  none outside 50 ps of their mean (placement estimates); on global-route parasitics 10 lie over
  it, all at the spine's east end in the packet-buffer column, 250 um from the register tree's
  root. A trial that fed that part too brought 4,868 of the 7,471 top registers to 595 ps or
  less, but the column's tiles then came 45 to 80 ps after the rest and 153 port registers fell
  outside the window, so it was not kept: the column lies about 270 um further from the clock
  port than the hub (run 11). Not yet judged on a routed top;
- the top's `electrical` (802 data pins over 150 ps at SS), `ir` (7.34% on VSS against 1.5%, from
  one row's rail without vias, the grid since mended) and `routing` (one M6 short at a slice
  edge) (run 06);
- port-register skew and insertion across both levels (own check, flat): up to 842.2 ps at the
  slow corner, skew 323.8 ps slow, 246.4 ps typical, 205.7 ps fast against 100 ps (run 06);
- the B0 fit of the top: 2,495 cells against 1,163 (run 06);
- `levels` at the top stays open while the slice's run is not PASS (run 10 ends OPEN on
  `clocks`);
- the top's database holds the placed slice's abstract, not the routed one's (`macros`, run 06);
  the flow now floorplans the top against the routed slice, not yet judged on a routed top;
- the slice's `clocks`: five clock pins at 73.8 ps at TT against 60 ps, all on the leaf net
  `clknet_4_15__leaf__29320_`, whose route detours over 88.3 um (51.8 um on M3, about 3.0 kohm
  extracted) to loads about 25 um from its BUFx12, which has 28.3 ps at its output: the wire
  makes the slew. The floorplan sets global routing's clock layers to M4 to M6 (the platform's
  setting), yet most of the route lies on M3, and the global route's own guide already takes this
  path; an incremental reroute of the net on the routed slice went
  through the router's whole first iteration again and was stopped (run 10);
- the slice's hold at FF is +6.5 ps on its own; flat timing across both levels has not yet been
  run on this slice;
- three slice mutants survive (`tag_drop` stuck at 0, twice, and one term of the fill buffer's
  `full_next`); each changes the slice only under inputs that its protocol forbids, which the
  top never sends (evidence from traces, not a proof; run 07; the same three survive in run 10);
- the repair stage on the routed database (`flow/scripts/eco.tcl`) is off: its detailed routing
  on the slice read close to 600,000 violations in the first iteration (runs 05, 06). The likely
  cause, found in run 10: `extract_parasitics` rewrites the routed wires of the database that it
  runs on, and the stage extracts before it repairs and routes. The stage has not been tried
  again; the flavor ECO of run 10 makes its swaps on a database that was not extracted;
- global routing of the top sees the slices through a copy of their abstract without the M6
  obstruction, because the router closes the layer above a block's topmost obstruction and found
  no M7 over the slices (run 05); detailed routing and sign-off use the slices' own abstract;
- the slice scan chains hold 1,642 flops, 3% over the plan's about 1,600;
- cell counts are over the plan's estimates at both levels;
- the four-state reset check catches only about a third of single removed resets
  ([checks/reset/README.md](checks/reset/README.md));
- the refill staging path of the packet-buffer interface is unreachable, because no slice holds
  `fill_ready` low, so it is not covered by the bench;
- the store merge is written with fixed byte positions because Verilator 5.046 evaluates the
  negative-base part-select that Yosys writes for the variable form wrongly (run 00).

## Tools

Every tool below is taken from the machine image; `.ci/run` checks that each is there.

| tool | used for |
|---|---|
| `signoff` (installed sign-off command, `signoff help`) | the project's sign-off: every check of each level |
| OpenROAD-flow-scripts in `$FLOW_HOME`, with OpenROAD, OpenSTA and Yosys (`read_slang`) | synthesis to GDS, the views, the own timing checks |
| Verilator 5 | lint, the testbench (through `signoff`) and the scan shift simulation |
| Icarus Verilog 13 | the four-state reset simulation |
| KLayout (the Python module of `$PYTHON_EXE`) | the routed layout pictures |
| rumur (Debian package, installed by `make model`) | the Murphi model check, outside CI |
| Python 3, GNU make, bash | scripts |

## Building and testing

    make test              # the CI set (what .ci/run calls): prints "ci: N passed, N failed"
    make signoff           # both levels to GDS, signoff on each, then the own checks
    make lint              # Verilator lint of the whole RTL
    make bench             # signoff: lock, design, bench and coverage of the top
    make bench-slice       # the same for the slice, tested where it stands in the top
    make mutants           # signoff: mutants
    make slice-views       # phc_slice to GDS and its routed views (LEF, Liberty a corner, GDS)
    make top-final         # phc_top to GDS (builds the slice first)
    make early             # signoff --early on both levels
    make floorplan-check   # floorplan and scan rules on both placed databases
    make scan-check        # scan shift simulation through every chain of both levels
    make reset-check       # four-state reset simulation on RTL and netlists
    make flat-timing port-skew hold-buffers slvt-share b0-fit channel-check
    make pictures-routed   # layout pictures from each level's GDS
    make model             # Murphi model check (installs rumur; outside CI, about 9 minutes)

Each stage of the flow is its own target (`slice-synth`, `slice-place`, `slice-cts`,
`slice-route`, `slice-final`, and the same for `top-`). `NUM_CORES` sets the thread count of every
flow step (8 by default). A stage reruns when the content of its inputs changes. `build/` holds
every result and is never committed.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind `phc_sram_*`, `phc_clock_gate`, `phc_sync`, `phc_reset_sync` |
| `tb/` | the self-checking top-level testbench (twelve runs) |
| `model/` | the transaction-level reference model, the two Murphi models, own SRAM models |
| `flow/` | synthesis, SDC by mode, floorplan, pins, macros, power grid, scan, placement, clock tree, routing and view scripts of both levels |
| `checks/` | the project's own checks: scan shift, four-state reset, timing and area targets |
| `signoff/` | sign-off configuration of each level, the locked limits and the pending list |
| `designs/` | the design descriptions that `signoff` reads |
| `doc/` | specification, interfaces, design review table, model check, integration notes |
| `runs/` | the run table, run records, report excerpts, the sign-off figures and layout pictures |
| `tests/` | the CI step runner and the sign-off driver |
