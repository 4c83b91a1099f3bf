.. ----------------------------------------------------------------------
.. place_05.rst
.. Placement with the ABC speed script
.. ----------------------------------------------------------------------

==========================================
Run place_05: ABC Speed Script
==========================================

This run tried the ABC speed script (``ABC_AREA=0``) against the carry
chains of place_04, on the RTL in which the solver resolves its
individually rounded products a cycle before it shifts them and the
estimator registers the product vectors on entry. The spare grid was
stretched across the core. Everything else was as in place_04 (8 threads,
about 17 min).

::

   [INFO RSZ-0026] Removed 82854 buffers.
   Design area 2001347 um^2 53% utilization.

The speed script made setup worse, not better. The worst path is again a
sum of carry-save products in the solver, now 13.3 ns through about 70
cells, so the chains do not come from the area recovery of ABC.

::

   Startpoint: u_ldl.g_mul[3].u_mul.p_carry[1]$_DFF_P_
   Endpoint:   u_ldl.w_a_q[9]$_SDFFE_PP0P_
     13.287   data arrival time
     -6.747   slack (VIOLATED)

The stretched spare grid cleared the corner of place_04, but legalization
moved cluster cells by up to 10 um and left one point at the west edge out
of reach.

::

   FAIL  spare_reach    farthest row point 62.7 um from a spare flop and gate, at (10.08, 455.49), 3851 probes

.. table:: Before and after

   =====================  ==========  ==========
   Figure                 place_04    place_05
   =====================  ==========  ==========
   ABC script             area        speed
   Setup WNS (ns)         -5.34       -6.75
   Setup TNS (ns)         -1,893      -2,604
   Hold WNS, fast (ns)    -0.53       -0.44
   Placed utilization     66.6%       69.1%
   Spare reach (um)       70.7        62.7
   =====================  ==========  ==========

The flow keeps the area script. The spare grid is now 68 um. The
structure of the wide sums (how Yosys maps a sum of several carry-save
vectors) is the next thing to fix. Not run: clock tree, routing and the
shift mode.
