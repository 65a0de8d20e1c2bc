Run 13: the slice's clock leaves at double spacing
===================================================

The RTL of commit 679e59d and the slice flow of commit c87d3d8 (with a5ae51a for the final
stage), built from the run 12 tree database of the same clean build (the tree stage's inputs did
not change). ``clock_leaf_ndr.tcl`` gives the 455 clock leaf nets a rule of double spacing at the
layer's own width, as the tree builder does for its upper nets. Figures at global route are the
flow's own, on global-route parasitics, so they are estimates.

.. list-table::
   :header-rows: 1

   * - after global routing and its repair (slow corner, estimates)
     - run 10 (no rule)
     - run 12 (double width and spacing)
     - run 13 (double spacing)
   * - routing demand, all layers
     - 28.20%
     - 29.78%
     - 29.79%
   * - gcells over capacity
     - 0
     - 0
     - 0
   * - slew repair: violations found, buffers inserted
     - 197; 323 buffers
     - 304; 521 buffers
     - 316; 546 buffers in 312 nets
   * - hold buffers added at global route
     - 570
     - 235
     - 425

Detailed routing on 12 threads read 7,421 violations halfway through its first iteration,
against 11,953 at 40% of run 12's, and ended its second iteration at 7,056 against run 12's
18,337. The build folder was lost with the machine during the third iteration, so this run gave
no routed layout. Run 15 rebuilt the same flow from a clean checkout and repeated these counts
exactly.
