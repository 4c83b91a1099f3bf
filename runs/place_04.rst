.. ----------------------------------------------------------------------
.. place_04.rst
.. Placement on the outline from 50% utilization
.. ----------------------------------------------------------------------

=============================================
Run place_04: Outline From 50% Utilization
=============================================

This run took the RTL with the carry-save multiplier (commit 011c25e) to
placement on the new outline of 2,759.04 x 1,379.70 um, with the SRAM
strips and pin groups moved to it and a target density of 0.65
(8 threads, about 16 min). It decided two things: the new outline holds
the design at 50% starting utilization, and the adders, not the
multipliers, now set the clock.

::

   [INFO RSZ-0026] Removed 84457 buffers.
   Design area 1886511 um^2 50% utilization.
   Design area 2009789 um^2 53% utilization.

The floorplan check passed every target but spare reach, which missed at
the north-east corner of the core, because the spare grid started half a
pitch from the south-west corner and left 61 um to the east edge.

::

   PASS  utilization    66.6% of the core with SRAMs, cells fill 58.1% of the free area (131270 cells, 1764718 um2)
   PASS  chains         16 chains of 599 600 ... 600 63 flops, 0 scan flops on no chain
   PASS  spare_count    4004 spare cells, 3.05% of placed cells, 568 spare flops
   FAIL  spare_reach    farthest row point 70.7 um from a spare flop and gate, at (2765.6, 1374.03), 3851 probes

Setup at the slow corner got worse than in place_03, although the
multiplier stage itself now passes. The worst paths run from the
carry-save product registers through one compression level into a 36 to
40-bit carry-propagate add, which synthesis with the ABC area script built
as a chain of about 50 nand and and-or gates (11.9 ns). The same chains
appear in the estimator's divider and in the solver's sums.

::

   Startpoint: u_ldl.g_mul[1].u_mul.p_carry[1]$_DFF_P_
   Endpoint:   u_ldl.energy[33]$_DFFE_PP_
     11.883   data arrival time
     -5.338   slack (VIOLATED)

.. table:: Before and after

   =====================  ==========  ==========
   Figure                 place_03    place_04
   =====================  ==========  ==========
   Core (mm2)             2.713       3.807
   Placed utilization     85.3%       66.6%
   Setup WNS (ns)         -1.21       -5.34
   Setup TNS (ns)         -96.3       -1,893
   Hold WNS, fast (ns)    -0.66       -0.53
   Spare reach (um)       143         70.7
   =====================  ==========  ==========

The spare grid is now stretched to whole pitches across the core
(place_05). The solver and the estimator were reworked to resolve their
products one stage earlier and to register the incoming product vectors,
and run place_05 also tries the ABC speed script against the carry
chains. Not run: clock tree, routing and the shift mode.
