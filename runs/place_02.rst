.. ----------------------------------------------------------------------
.. place_02.rst
.. Placement after the reset and spare changes
.. ----------------------------------------------------------------------

=====================================
Run place_02: Reset and Spare Changes
=====================================

This run repeats place_01 with the grid spare flops tied out of reset,
the stale AHB reset crossing removed from the constraints, and the units'
newer RTL. It took 10.5 min with 6 threads, of which global placement was
4.1 min.

::

   [INFO GPL-0101]    Iter: 935, overflow: 0.193, keep resizer changes at: 1, HPWL: 4602831023
         977 |   0.0997 |  4.445626e+06 |          |  2.96e-07 |
   Design area 2289079 um^2 84% utilization.

Reset recovery no longer appears among the failing paths. The worst
setup path now runs from a product register of an FFT lane multiplier,
through the estimator's first adder level, into
u_estimator.level1[0][36] (8.43 ns against 6.57 ns required). The worst
slack of each unit at the slow corner is given below.

.. table:: Worst slack by unit, slow corner

   =============  =========  ==========
   Unit           WNS (ns)   Endpoints
   =============  =========  ==========
   odm_estimator  -1.86      82
   odm_fft        -1.18      123
   odm_ldl        -1.02      232
   odm_ingress    -0.24      47
   =============  =========  ==========

The floorplan check still failed on utilization (84.4%) and on spare
reach. The spare failure was a row sliver at the top of the 40 um
channel between hb2 and hb3, 138 um from the nearest cluster, where the
soft blockage let cells in. The channels were made hard blockages for
run place_03. The early sign-off run passed lock, sdc, constrained and exceptions once
port entries for irq, the scan ports, the clock and reset pins and the
shift mode were added to a scratch copy of the configuration. Without
them it failed sdc (no budget for those ports) and exceptions (the
removed AHB reset crossing matched no path).

Run place_03 repeated the floorplan and placement on a later synthesis
(150,103 cells with 78,275 ABC buffers) with hard channel blockages. Its
worst setup slack is -1.21 ns on the same estimator path. The spare check
still fails at (1765.28, 1173.69), a sliver of the top row 20 um wide
between the keep-outs of hb2 and hb3 and above the channel blockage,
which ends at the macro edge. The channel blockage must span the
keep-out height as well. That change was not run.
