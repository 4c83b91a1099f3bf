.. ----------------------------------------------------------------------
.. place_10.rst
.. Placement after the solver's carry-save rework
.. ----------------------------------------------------------------------

==============================================
Run place_10: Solver Carry-Save Rework
==============================================

This run is ``make place`` at 8 threads on the RTL of commit 30a7caa, in
which every sum of products of ``odm_ldl`` is reduced by explicit 3:2 layers
before one carry-propagate adder. The solver alone synthesizes with
+0.86 ns of slack, but in the block its worst path improved only from
-2.68 to -1.37 ns, and more endpoints fail.

::

   Startpoint: u_ldl.g_mul[2].u_mul.p_sum[3]$_DFF_P_
   Endpoint:   u_ldl.leak_far[33]$_DFFE_PP_
      0.567    1.001 ^ _171535_/Y (sg13g2_nor2_1)          0.046 pF
      ...      about 22 alternating a21oi and o21ai levels
      0.408    7.639 ^ place34620/X (sg13g2_buf_16)        0.148 pF
     -1.368   slack (VIOLATED)

The final two-operand adder comes out of ABC as a chain close to a ripple
carry, and the solver's 3,300 flops spread over a band about 2.2 mm wide,
so single nets of 0.1 to 0.2 pF add about 0.7 ns. The FFT's failing paths
are select nets that placement buffered with chains of ``sg13g2_buf_1``,
which timing repair after the tree removes.

.. table:: Failing core_clk endpoints by register group (worst five)

   ===========================  =========  ==========
   Group                        Endpoints  Worst (ns)
   ===========================  =========  ==========
   ``u_ldl.leak_far``           14         -1.37
   ``u_ldl.n_q``                18         -1.25
   ``u_ldl.partial_w_q``        4          -1.24
   ``u_ldl.w_a_i``              18         -1.16
   ``u_fft.g_lane`` operands    85         -1.02
   ===========================  =========  ==========

In all, 414 endpoints fail and TNS is -204.3 ns. Hold at the fast corner is
-0.52 ns before the tree.

Two synthesis settings were tried on the same RTL and rejected. ABC's
mapping was given a required time of 4,500 ps through a wrapper of its
script, and the netlist came out identical to the cell, because ABC takes
the design's own worst delay when the required time cannot be met. ABC's
speed script (``ABC_AREA = 0``) gave 6% fewer cells but a placed WNS of
-5.25 ns. The next change is therefore in the solver's RTL.
