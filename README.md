# Enshrine-PHC

Enshrine-PHC is the packet head cache of one engine cluster of a network processor. It holds
the first 512 bytes of the packets that the cluster's eight RV32 packet engines are working on,
prefetches them at dispatch, answers 32-bit loads and stores in seven cycles, and writes dirty
heads back to the packet buffer on release. It is built in ASAP7 for 850 MHz (1.176 ns) at the
slow corner as two levels: the slice partition `phc_slice` (16 KB, four ways, eight SRAMs),
hardened once and placed four times, and the top level `phc_top` with the engine crossbars, the
dispatch prefetcher, the packet-buffer interface with its two staging SRAMs, and the register
port. The design holds 34 SRAMs.

![Placed top level: four slices, the spine between them, the staging SRAMs at the east edge](runs/pictures/phc_top_placed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the hand-off notes for chip integration are in
[doc/integration.rst](doc/integration.rst).

## Status

The RTL, the testbench, the model check and the flow through placement are in place at both
levels. Nothing is routed yet, so the design is **not signed off**: every check that needs a
routed layout stands in [signoff/pending](signoff/pending). The figures below come from commit
bd666c8 (RTL and flow; the bench figures also hold at the later documentation commits) and the runs named in [runs/index.rst](runs/index.rst). Placed timing uses
ideal clocks and the typical-only SRAM views with their 10% derate, so every timing figure is an
estimate.

| target (statement of work, architecture plan) | measured | run |
|---|---|---|
| 850 MHz (1.176 ns) at SS, setup | worst slack: slice +69.7 ps, top +72.1 ps; TNS 0 at both (placed, ideal clocks) | 02 |
| about 24,000 cells a slice, 14,000 at the top | slice 30,862 after synthesis, 31,932 placed; top 32,247 after synthesis, 42,667 placed | 02 |
| `MSHR_ENTRIES` 8 to 24, nearest 24,000 cells | 8 (trial: 25,905 / 26,871 / 28,204 cells at 8 / 16 / 24 on an earlier RTL; 30,862 at 8 now) | 01, 02 |
| starting utilization 54% in each slice | 54.1% at the floorplan (179.5 x 107.5 um core) | 02 |
| channels between slices at most 10 um | 8 um | 02 |
| top about 1.6:1 | 457.1 x 284.9 um core, 1.60:1 | 02 |
| SLVT at most 25% of cells | 0.0% at both levels (placed) | 02 |
| layers: slices M1 to M6, top M1 to M7 | set in the flow, held by the floorplan check | 02 |
| hit latency at most 7 cycles | exactly 7, asserted by the bench | 00 |
| `slice_access_rate` 1.0 | 1.000 | 00 |
| `pb_read_cycles_per_line` at most 2.0 | 2.000 | 00 |
| `pb_write_cycles_per_line` at most 2.0 | 2.000 | 00 |
| bench, coverage, mutants | 16 of 16 items; lines 97.5%, branches 97.2%; mutants 100% and 95% (one equivalent survivor) | 00 |
| scan chains at most about 1,600 flops | slice chains 1,636 (open, listed in pending); top chains of its own flops about 1,040 | 02 |
| uncertainty, derates, port budgets, max transition | in the SDC of each mode; `signoff --early` passes on the slice in func, capture and shift | 02 |
| insertion delay 595 ps, skew 100 ps | open: no clock tree yet | |
| hold buffers under 10% of cell area | open: no hold repair yet | |
| static IR drop 2.5% (1.0% slice, 1.5% top) | open: not analysed yet | |
| max transition 150 / 120 ps at SS | open: judged after routing | |
| B0 hold and transition change | open: needs the routed A0 databases | |

What is closed:
- the specification ([doc/plan.rst](doc/plan.rst), [doc/interface.rst](doc/interface.rst)),
  the design review table ([doc/design_review.rst](doc/design_review.rst)) and the Murphi model
  check ([doc/model_check.rst](doc/model_check.rst), `make model`, five runs pass);
- the whole RTL at full size, with `MSHR_ENTRIES` set by trial synthesis;
- the self-checking testbench and reference model, passing `signoff --only lock,design,bench`,
  coverage and mutants;
- the SDC of both levels for func, capture and shift; synthesis with clock gates and scan flops;
  floorplan, pins, macros, power grid, scan stitching and placement of both levels;
  the slice's abstract views for the top.

What is open:
- clock trees, routing, GDS and the full `signoff run` at both levels, and the project's own
  scripts for the targets that `signoff` does not measure (scan shift simulation, four-state
  reset simulation, flat timing, port-register skew, hold-buffer area, the B0 fit);
- the slice scan chains hold 1,636 flops, 2% over the plan's about 1,600, because the five-line
  victim buffer that the write-throughput goal needs holds 2,665 flops;
- the top's cell count is over the plan's estimate (32,247 against 14,000), mostly the
  256-bit datapaths and line table of the packet-buffer interface and the two-entry hop stage of
  the engine ports; the slice is over its estimate too (30,862 against 24,000);
- the refill staging path of the packet-buffer interface is unreachable in the current design,
  because no slice holds `fill_ready` low, so it is not covered by the bench;
- a miss can wait without bound under sustained misses to one set (no fairness is specified);
- the store merge is written with fixed byte positions because Verilator 5.046 evaluates the
  negative-base part-select that Yosys writes for the variable form wrongly (run 00).

## Tools

Every tool below is taken from the machine image; `.ci/run` checks that each is there.

| tool | used for |
|---|---|
| `signoff` (installed sign-off command, `signoff help`) | the project's sign-off: bench, coverage, mutants, early constraint checks, and later every layout and timing check |
| OpenROAD-flow-scripts in `$FLOW_HOME`, with OpenROAD and Yosys (`read_slang`) | synthesis, floorplan, power grid, placement, views |
| Verilator 5 | lint and the testbench (through `signoff`) |
| Icarus Verilog 13 | four-state checks (planned) |
| rumur (Debian package, installed by `make model`) | the Murphi model check, outside CI |
| Python 3, GNU make, bash | scripts |

## Building and testing

    make test              # the CI set (what .ci/run calls): prints "ci: N passed, N failed"
    make lint              # Verilator lint of the whole RTL
    make bench             # signoff: lock, design and bench of the top
    make bench-slice       # the same for the slice, tested where it stands in the top
    make mutants           # signoff: mutants (also in make test)
    make slice-place       # phc_slice through placement, under build/phc_slice
    make slice-views       # the slice's abstract LEF and Liberty from its placed database
    make top-place         # phc_top through placement, under build/phc_top
    make early             # signoff --early on both levels
    make floorplan-check   # floorplan and scan rules on both placed databases
    make model             # Murphi model check (installs rumur; outside CI, about 9 minutes)

`NUM_CORES` sets the thread count of every flow step (8 by default). A stage reruns when the
content of its inputs changes. `build/` holds every result and is never committed.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind `phc_sram_*`, `phc_clock_gate`, `phc_sync`, `phc_reset_sync` |
| `tb/` | the self-checking top-level testbench (twelve runs) |
| `model/` | the transaction-level reference model, the two Murphi models, own SRAM models |
| `flow/` | synthesis, SDC by mode, floorplan, pins, macros, power grid, scan and placement scripts of both levels |
| `signoff/` | sign-off configuration of each level, the locked limits and the pending list |
| `designs/` | the design descriptions that `signoff` reads |
| `doc/` | specification, interfaces, design review table, model check, integration notes |
| `runs/` | the run table, run records, report excerpts and layout pictures |
| `tests/` | the CI step runner |
