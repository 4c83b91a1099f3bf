.. ----------------------------------------------------------------------
.. place_12.rst
.. Setup repair at placement and edge FFT banks
.. ----------------------------------------------------------------------

=============================================================
Run place_12: Setup Repair at Placement and Edge FFT Banks
=============================================================

The placed WNS of place_11 (-1.70 ns) was taken after the stock placement
stage, which repairs only slew, load and fanout, so every failing path was
judged before any sizing. This series adds setup repair to placement
(``flow/place_repair.tcl``, hooked after the stock repair), then looks at
what is left. All runs are placements at 4 threads with the committed
stage-3 scripts. Timing is at the slow corner with placement parasitics,
ideal clocks and the functional constraints, as in the run table.

1 Repair on the netlist of route_03
===================================

On the netlist and floorplan of route_03 (commit c981835), repair of the
worst fifth of the failing endpoints took WNS from -1.871 to -0.400 ns in
about 290 iterations, and 1,300 more moved only the total. Detailed
placement then left -0.459 ns, TNS -16.9 ns, 114 failing endpoints, 91 of
them in the solver::

   [INFO RSZ-0099] Repairing 87 out of 436 (20.00%) violating endpoints...
   worst slack max -0.400

The worst path (``n_product_q`` to ``n_q``) ran through 27 buffers of
0.1 ns each, all at one place, which the repair had strung in series. With
the string removed and the cells sized again without new buffers, the same
endpoints reached -0.370 ns. The placement hook now removes strings of
three or more rebuffer cells after the repair, and the iterations are
bounded at 600.

Two other ideas were judged on the same netlist and rejected:

- A target density of 0.72 and of 0.80 gave -2.48 and -2.37 ns before
  repair and -1.46 and -1.33 ns after 600 iterations, against -1.87 and
  -0.40 ns at 0.65.
- An inclusive region for the solver's 3,311 flops (1,360 x 278 um, then
  1,000 x 278 um, in band C) stopped global placement with GPL-0307. The
  placer counted 984,896 um2 of fixed cells in a region of 378,080 um2
  (a utilization of -17.8%), which is about the area of every SRAM and
  keep-out of the die, so the region never spread.

2 RTL and floorplan
===================

Two RTL changes to the solver went in at the same time (commit 2ffede4):
the pivot magnitude by a prefix OR instead of a negation, for the pivot
reserve, and the n subtraction of cycle 5 on the 23 bits above the
rounding point. Both are bit-exact against the earlier expressions
(exhaustive for the magnitude, two million random cases for n) and the
unit bench and the top-level bench pass.

With this netlist and the mid-die banks the placement came out worse than
above, at -2.736 ns before repair and -1.511 ns (TNS -203 ns, 333
endpoints) after it. Every failing endpoint was in the solver. Its
registers spanned the die: the pivot and leak registers at x = 30 to
250 um, the multiplier outputs at x = 1,320 to 2,540 um. Two floorplans
were then placed from the same synthesis.

.. table:: Floorplans on the netlist of commit 2ffede4

   =======================================  ===========  ===========  ==========  =========
   FFT banks                                WNS before   WNS after    TNS after   Endpoints
   =======================================  ===========  ===========  ==========  =========
   both strips mid-die (as route_03)        -2.736       -1.511       -202.8      333
   bank strip 2 at the edges                -1.694       -1.013       n/a         n/a
   both strips at the west and east edges   -1.309       -0.171       -5.0        92
   =======================================  ===========  ===========  ==========  =========

"After" is the placed database after repair and detailed placement, except
for the second row, which gives the repair's own figure and was not timed
further. With both strips at the edges, repair reached -0.260 ns, string
removal and sizing -0.132 ns, and detailed placement -0.171 ns. The solver
keeps 89 failing endpoints, the estimator one at -0.139 ns and the FFT two.

The solver's registers still span most of the width in this placement
(5% to 95% of them between x = 170 and 2,522 um), so the gain does not come
from a more compact solver as a whole. Its operand and result registers
(``mul_a``, ``mul_b``, ``n``, ``w``, ``x1``, ``recip``) lie between x = 560
and 1,400 um. Each floorplan rests on one placement, and placements of one
floorplan differed by 0.9 ns before repair (the first two runs of the mid-
die banks), so the release run of commit da44acb is the second sample.

3 Result
========

The floorplan with the FFT banks at the edges was taken (commit da44acb),
and its link pins leave out the rows of the edge banks. The ``make
signoff`` run of that commit in a clean clone (8 threads, as in CI) is the
second sample of it. Its placement, timed with ``flow/timing.tcl``:

.. table:: Placement of commit da44acb

   ================================  ===========
   Figure                            Value
   ================================  ===========
   WNS before repair (ns)            -1.644
   WNS after repair (ns)             -0.421
   WNS after strings and sizing      -0.274
   core_clk WNS, placed (ns)         -0.312
   core_clk TNS, placed (ns)         -9.1
   Failing endpoints                 105
   hclk WNS (ns)                     +6.57
   Pivot-to-normalizer slack (ns)    3.577
   ================================  ===========

::

   [INFO FLW-0930] Placement repair: 92 rebuffer cells in 5 strings.
   u_ldl.w_a_q[3]$_SDFFE_PP0P_/D (sg13g2_sdfrbpq_1)    6.59    6.90   -0.31 (VIOLATED)

.. image:: place_12.png
   :width: 600

The picture shows the placement of commit da44acb (SRAMs grey, scan flops
dark blue, spare clusters red). The corners beside the north and south
strips hold only spare clusters.

So the placed design is within 5% of the period (-0.36 ns) at the slow
corner, with 102 of the 105 failing endpoints in the solver's products
and 3 in the estimator. The pivot slack is the placement estimate of
``checks/pivot_slack.tcl`` with ideal clocks. Routing of this floorplan is
recorded in route_04.
