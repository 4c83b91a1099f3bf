.. ----------------------------------------------------------------------
.. place_14.rst
.. Lane controls at their loads and the flow slew limit
.. ----------------------------------------------------------------------

===============================================================
Run place_14: Lane Controls at Their Loads, Flow Slew Limit
===============================================================

route_05 left two kinds of setup miss and two kinds of electrical miss
(runs/route_05.rst). This series reads their causes on route_05's final
database and judges the fixes on the synthesized netlist of commit
589d572, which the fixes do not change. Every figure is the flow's own,
at the slow corner with the fitted wire model: placement after its setup
repair with ideal clocks, the clock tree after its repair with the tree
propagated, and the global route after the stock repair with global-route
parasitics.

1 Causes in route_05
====================

Each FFT lane registers its own operand controls so that the wire from
the shared decode falls in a cycle of its own. Global placement put lane
1's copies at x = 730 to 840 um, beside the decode, while lane 1 stands
at x = 1,600 to 2,700 um. The worst path therefore left lane 1's
``select_sample`` through a buf_4 that drove 1 mm of wire (251 fF) and
crossed the die again in an a21oi_1 on 167 fF (2.14 ns of slew). The other
group of misses is the solver, whose multipliers stand at x = 1,031 to
2,303 um and whose ``product_shifted`` registers spread from x = 40 to
2,723 um.

The slew of hb0's ``A_WEN`` (0.810 ns at the pin against the macro's
0.595 ns) came from a nand2_1 that drove 155 fF at 1.44 ns into the
nor2b_1 in front of the pin. Neither that net nor the a21oi_1 above broke
the library's 2.5 ns, so no repair touched them. ``u_fft.pair_e6`` drove
348 fF after routing against 300 fF.

2 Changes
=========

- ``flow/local_registers.tcl`` puts each register that ``LOCAL_REGISTERS``
  names at the median of its loads after global placement, and
  legalization takes it from there. The list holds the operand controls of
  both lanes and the solver's ``b_zero`` and ``c_zero``.
- ``flow/read_constraints.tcl`` gives the flow a slew limit of 1.2 ns
  (``FLOW_MAX_TRANSITION_NS``), which sign-off does not read, and
  ``SLEW_MARGIN`` and ``CAP_MARGIN`` of 20% give every repair of slew and
  load a margin for the wire that detailed routing adds.

3 Results
=========

The following table gives the three placements. Run A is the flow of
589d572, run B adds both changes (commit 9998a13) and run C adds to B a
timing-driven net weight of up to 4 in global placement.

.. table:: Placement trials on one netlist

   =====  ========  ==========  ==========  ==========  ==========  ==========  ==========
   Run    Threads   Placed WNS  Placed TNS  Tree WNS    Tree TNS    Tree hold   Route WNS
   =====  ========  ==========  ==========  ==========  ==========  ==========  ==========
   A      8         -0.461      -29.9       n/a         n/a         n/a         n/a
   B      3, 5      -0.123      -2.2        -0.369      -17.9       -0.003      -0.264
   C      3         -0.286      -4.0        n/a         n/a         n/a         n/a
   =====  ========  ==========  ==========  ==========  ==========  ==========  ==========

Run A was stopped in its clock-tree stage, and run C after placement. In
run B lane 1's ``select_sample`` moved from x = 761 to 1,059 um and its
``data_load`` from 840 to 1,287 um. From the tree on, every failing path
but a few FFT ones at -0.07 ns or better is in the solver (167 endpoints
at the tree, the worst ``u_ldl.w_a_i`` from the multiplier's carry-save
outputs through a five-input sum, the final add and the saturation).

Run B's global-route stage then stopped in its antenna repair on
DPL-0033: the repair had sized the spare flop ``spare_c04_r16_flop`` up
to sdfrbpq_2, and since spare cells are fixed from the tree on it
overlapped its cluster's mux. Commit e6943fa held every spare flop
(dont_touch) from the global route on, and the release run then stopped
in the hold repair of a spare flop's scan input (RSZ-3009, no load left
to buffer). From commit 337e6c5 the spare flops are released to
legalization from the global route on, and the spare gates stay fixed.
The release run route_06 ran the same clock tree as run B and gave the
same tree figures at 8 threads.
