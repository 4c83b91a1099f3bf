.. ----------------------------------------------------------------------
.. place_09.rst
.. CI commands after the timing rework of five units
.. ----------------------------------------------------------------------

============================================
Run place_09: Timing Rework of Five Units
============================================

This run is ``.ci/run`` on a clean clone of commit 2c169b2, with an empty
HOME. It ended with ``CI PASS`` after 16 minutes. The commit reworked the
worst placed path of each unit in place_08: the solver's variable shift
moved into the cycle after its resolving add, ingress got one adder pair
per buffer, the sequencer loads its best energy a cycle after the compare,
the FFT's null-energy tree was split over two stages, and the estimator's
divider steps without restoring. Every change is bit-exact and keeps the
cycle counts at the unit ports.

::

   PASS  bench        16 of 16 items passed, 10 s
   PASS  coverage     3 of 3 items passed, 13 s
   PASS  mutants      2 of 2 items passed, 141 s
   PASS  utilization    69.7% of the core with SRAMs, cells fill 62.0% of the free area (140548 cells, 1882152 um2)
   PASS  spare_reach    farthest row point 51.7 um from a spare flop and gate, at (1630.08, 935.55), 3851 probes

Coverage is 98.7% of lines and 97.7% of branches, and the mutants caught
are 27 of 30 over all modules and 15 of 20 in control logic.

Only the solver still fails setup at the slow corner. Its worst paths now
run from the carry-save product registers into the 36-bit ``energy`` sum
of the factorization loop.

::

   Startpoint: u_ldl.g_mul[1].u_mul.p_carry[1]$_DFF_P_
   Endpoint:   u_ldl.energy[32]$_DFFE_PP_
     -2.68   slack (VIOLATED)
   worst slack max -2.677
   tns max -136.407
   worst slack min -0.560

.. table:: Failing core_clk endpoints by unit

   =============  ==============  ==============
   Unit           place_08        place_09
   =============  ==============  ==============
   odm_ldl        347 (-3.23)     203 (-2.68)
   odm_ingress    124 (-1.43)     0
   odm_fft        100 (-1.37)     0
   odm_sequencer  40 (-0.88)      0
   odm_estimator  40 (-0.74)      0
   =============  ==============  ==============

The next change is the solver's ``energy`` sum, which adds the carry-save
vectors of two products into a 36-bit result in the cycle after the
multipliers, and the other sums of products in the same loop. The
placement is runs/place_09.png. Not run: clock tree, routing and the shift
mode.
