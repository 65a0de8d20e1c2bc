# Enshrine-PHC

Enshrine-PHC is the packet head cache of one engine cluster of a network processor. It holds
the first 512 bytes of the packets that the cluster's eight RV32 packet engines are working on,
prefetches them at dispatch, answers 32-bit loads and stores in seven cycles, and writes dirty
heads back to the packet buffer on release. It is built in ASAP7 for 850 MHz (1.176 ns) at the
slow corner as two levels: the slice partition `phc_slice` (16 KB, four ways, eight SRAMs),
hardened once and placed four times, and the top level `phc_top` with the engine crossbars, the
dispatch prefetcher, the packet-buffer interface with its two staging SRAMs, and the register
port. The design holds 34 SRAMs.

![Placed slice](runs/pictures/phc_slice_placed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the hand-off notes for chip integration are in
[doc/integration.rst](doc/integration.rst).

## Status

FIGURES_PLACEHOLDER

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
    make bench             # signoff: lock, design and bench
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
