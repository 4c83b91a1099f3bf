.. ----------------------------------------------------------------------
.. route_13.rst
.. Prefix rounding adders through global route
.. ----------------------------------------------------------------------

================================================================
Run route_13: Prefix Rounding Adders through Global Route
================================================================

This run is ``make NUM_CORES=8 signoff`` in a fresh clone of commit
50d5766, the first full run with the rounding increments and the
estimator's accumulator sums as kept prefix adders (6c9113c), the
constants propagated into kept adders and the antenna diode split
(7955d2d) and the electrical sizing after routing (50d5766). The machine
was shut down while the run was in detailed routing, so it has no final
database and no sign-off. Its figures up to global route decided that the
same commit goes on to a full run (route_14).

1 Flow
======

The following table compares the flow's own figures with route_12, the
previous run, and route_10, the last run that reached sign-off.

.. table:: Stages of route_13

   ====================  ==========  ==========  ==========  ==========  ==========================================
   Stage                 WNS (ns)    TNS (ns)    route_12    route_10    Note
   ====================  ==========  ==========  ==========  ==========  ==========================================
   Placement             -0.060      -0.108      -0.715      -0.158      worst in the solver
   Clock tree            -0.143      -0.517      -1.062      -0.127      hold +0.099
   Global route          -0.017      -0.022      n/a         n/a         hold +0.100, 0 overflow
   ====================  ==========  ==========  ==========  ==========  ==========================================

The clock fanout split (``flow/clock_fanout.tcl``) found one clock net
over the limit, the root of ``hclk``, and split it with two buffers. The
link hold repair added 34 delay cells at the link inputs. At global
route the diode split (``flow/diode_fanout.tcl``) found four nets over a
fanout of 8 and added one buffer to each.

The tree's database was also timed outside the flow, at the slow corner
with placement parasitics and the propagated tree. Every ``core_clk``
endpoint met there, the worst ``u_ldl.mul_a[0][15]`` at +0.140 ns, so
the flow's -0.143 ns after the tree comes from its own wire estimate of
the repaired nets.

2 What Was Not Run
==================

Detailed routing did not end, so the repair after routing, the
electrical sizing, the final database, the hand-off views, the own
checks, revision A1 and sign-off were not run on this commit. The
``rtl`` and ``equiv`` checks of commit 6c9113c wait for route_14.
