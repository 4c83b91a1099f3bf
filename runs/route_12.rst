.. ----------------------------------------------------------------------
.. route_12.rst
.. Rounding increment found as a carry chain after the tree
.. ----------------------------------------------------------------------

==============================================================
Run route_12: Rounding Increment Mapped as a Chain
==============================================================

This run is ``make NUM_CORES=8 signoff`` in a fresh clone of commit
28c11ba, the first run with the estimator's tree sums as prefix adders,
the clock fanout split and the pivot copy. It was stopped in its global
route stage, because its clock tree stage had read far worse than
route_10 and route_11 and the cause was found in the tree's database.

1 Flow
======

The following table compares the flow's own figures with route_10.

.. table:: Stages of route_12 against route_10

   ====================  ==================  ==================  ==========================================
   Stage                 WNS (ns)            TNS (ns)            Note
   ====================  ==================  ==================  ==========================================
   Placement             -0.715 (-0.158)     -5.65               worst ``u_ldl.mul_a[2][14]``
   Clock tree            -1.062 (-0.127)     -14.91              hold +0.100; no clock net split (FLW-0952)
   ====================  ==================  ==================  ==========================================

2 Cause
=======

The tree's database was timed at the slow corner with placement
parasitics and the propagated tree. Every one of the 30 failing
endpoints was a solver multiplier operand register (``u_ldl.mul_a``),
and the worst path ran from ``u_ldl.product_shifted[3][1]`` through 17
alternating ``nor2_2`` and ``inv_16`` gates (3.4 ns) before the
saturation and the operand select::

    u_ldl.mul_a[2][14]$_DFFE_PP_/D   -0.857 (VIOLATED)
    u_ldl.mul_a[2][10]$_DFFE_PP_/D   -0.822 (VIOLATED)
    u_ldl.mul_a[2][13]$_DFFE_PP_/D   -0.803 (VIOLATED)

The chain is the 17-bit increment of the rounding of U1 and U2, which
was mapped flat and folded into a ripple. It was the same in earlier
runs, and ABC's area recovery happened to keep it shorter there. The
next endpoints were ``u_egress.skid_data`` (+0.065 ns, from the
``m_axis_tready`` port through a hold delay cell) and
``u_estimator.noise[37]`` (+0.067 ns, the accumulation of the noise sum,
also a chain).

3 Fixes
=======

Commit 6c9113c gives each rounding point of the solver its own
``odm_adder`` (18 bits for U1 and U2 on lanes 0, 2 and 3, 22 bits for y
on lanes 1 and 2) and makes the estimator's noise and shared accumulator
sums ``odm_adder`` instances. The adders get their constant operands
through the hierarchy optimization of commit 7955d2d, which also removes
the tied gate inside a product adder that caused route_11's 2.99 ns
slew. Commit 7955d2d splits nets that the antenna diodes take over a
fanout of 8 (route_11's ``place38081`` drove 7 gates and 10 diodes), and
commit 50d5766 sizes up the driver of every net over its slew or load
limit in the repair after routing (route_11's FFT register at 324.5 fF).
Both repairs were tried on route_11's final database; the full flow with
all three commits is run route_13.

The LDL and estimator unit benches and the top bench pass on commit
6c9113c. A synthesis of the solver alone gave a worst slack of +1.601 ns
(without placement), against +1.841 ns before. Its worst path moved to
the Newton step's reciprocal, which the unit estimate varies by about
0.25 ns from one mapping to the next.
