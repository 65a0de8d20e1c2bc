Enshrine-PHC documents
======================

- `Specification <plan.rst>`_: the design, its units, floorplan, clocking, power
  grid, and the sizes and margins derived for it.
- `Interfaces <interface.rst>`_: ports, formats, handshakes, registers, resets,
  and the outcome wherever requests meet.
- `Model check <model_check.rst>`_: the Murphi models of the miss, fill,
  release and writeback protocol and of the slice pipeline.
- `Design review <design_review.rst>`_: the findings against the plan and the
  tests and runs that cover them.
- `Integration notes <integration.rst>`_: hand-off views, clocks, resets,
  budgets, power and scan for the chip.
