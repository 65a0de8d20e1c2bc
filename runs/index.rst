Runs
====

One row a run that decided something. Timing is setup at the slow corner with placement
parasitics and ideal clocks, with the specification's derates and uncertainty, so it is an
estimate until the clock tree and routing exist. Hold, overflow and DRC are not measured before
routing. Area is standard-cell area without taps and fill.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - RTL
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells
     - area
   * - `00 <run00_function.rst>`_
     - top (function)
     - 9ef1285, ce516c7, bd666c8
     - bench, coverage, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `01 <run01_first_placement.rst>`_
     - phc_slice
     - working tree before 6f336a7
     - detailed placement
     - +112.3 ps
     - 0
     - not run
     - not run
     - not run
     - 31,452
     - 4,659 um2
   * - `01 <run01_first_placement.rst>`_
     - phc_top
     - working tree before 6f336a7
     - detailed placement
     - -205.4 ps
     - -2,343 ps
     - not run
     - not run
     - not run
     - 40,101
     - 5,738 um2
   * - `02 <run02_placement_mshr8.rst>`_
     - phc_slice
     - bd666c8
     - detailed placement
     - +69.7 ps
     - 0
     - not run
     - not run
     - not run
     - 31,932
     - 4,899 um2
   * - `02 <run02_placement_mshr8.rst>`_
     - phc_top
     - bd666c8
     - detailed placement
     - +72.1 ps
     - 0
     - not run
     - not run
     - not run
     - 42,667
     - 6,154 um2
