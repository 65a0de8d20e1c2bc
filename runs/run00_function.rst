Run 00: function checks on the RTL
==================================

The sign-off command was run on the top with ``--only lock,design,bench,coverage,mutants``. The
bench is the self-checking top-level testbench with its twelve runs; the slices are tested where
they stand, every copy with traffic of every kind.

The mutants check first stopped before any mutant was drawn::

    error run: with no mutant on, run test=workload of phc_tb does not pass on the RTL as Yosys
    reads it: BENCH FAIL, after: ERROR cycle 221 (259896): engine 4 load handle 2b655 word 39
    returned 00000000, expected 9637fd9f

The RTL and the Yosys-read design were simulated side by side. They agreed up to the first
store, whose merged row carried zero in place of the stored word. The store merge wrote byte
lanes through a part-select with a variable base. Yosys reads it correctly, but writes it back
as a select with a negative base (``_31227_[$signed(_13416_) +: 128]``), which Verilator 5.046
evaluates at bit 0 and flags with a SELRANGE warning. Icarus evaluates the same file correctly.
The merge now writes each byte lane at a fixed position under a word compare, which is the same
logic, and the check ran.

.. list-table::
   :header-rows: 1

   * - check
     - first result
     - after the better tests
   * - bench
     - 16 of 16 items
     - 16 of 16 items
   * - coverage
     - lines 97.5%, branches 97.2%
     - unchanged
   * - mutants, all modules
     - 93.3% caught, 2 survivors
     - 100%
   * - mutants, control logic
     - 80.0% caught, 4 survivors
     - 95%, one survivor

Each survivor got a phase in an existing run: the replacement order of every set of every slice
(``evict_reload``), misses against writebacks still in flight (``evict_reload``), and a store
that waits in the store buffer while a fill of another way of its set installs
(``store_burst``). The remaining survivor (``set_valid[victim_way]`` stuck at 1 in the dirty
victim test) cannot change an output: a dirty bit is only ever set on a valid line, so the term
is redundant. The sign-off tool's own proof of this did not finish within its time limit.

Not covered: the refill staging path of the packet-buffer interface, because no slice ever
holds ``fill_ready`` low in the current design, and the ``test_mode`` arm of the reset
synchronizers.
