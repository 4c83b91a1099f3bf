.. ----------------------------------------------------------------------
.. place_06.rst
.. Placement from a clean clone with the CI commands
.. ----------------------------------------------------------------------

============================================
Run place_06: CI Commands, Spare Grid 68 um
============================================

This run is the flow part of ``.ci/run`` on a clean clone of commit
29ee97f (``make place``, ``make check-floorplan`` and ``make early``,
8 threads, about 20 min in all). It keeps the ABC area script and has the
spare grid at 68 um, stretched to whole pitches with the outer clusters
half a pitch from the edges. It decided that the CI commands pass: every
floorplan and scan target is met and the early sign-off passes.

::

   PASS  utilization    67.4% of the core with SRAMs, cells fill 59.1% of the free area (131690 cells, 1796031 um2)
   PASS  chains         16 chains of 666 667 ... 667 63 flops, 0 scan flops on no chain
   PASS  spare_count    5103 spare cells, 3.88% of placed cells, 725 spare flops
   PASS  spare_reach    farthest row point 58.2 um from a spare flop and gate, at (10.08, 13.23), 3851 probes
   PASS  constrained  19 of 19 items passed, 50 s
   PASS  sdc          21 of 21 items passed, 50 s
   PASS  exceptions   3 of 3 items passed, 50 s

Spare reach passed with 1.8 um to spare at the south-west corner, where
legalization moved the cluster by about 12 um. The outer clusters now sit
a third of a pitch from the edges (place_08).

Setup at the slow corner is -4.42 ns, on the solver's sums of products,
which are still built as carry chains.

::

   u_ldl.energy[34]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    6.56   10.98   -4.42 (VIOLATED)

Not run: clock tree, routing and the shift mode.
