.. ----------------------------------------------------------------------
.. route_14.rst
.. Prefix rounding adders routed and signed off without the decks
.. ----------------------------------------------------------------------

==============================================================
Run route_14: Prefix Rounding Adders Routed
==============================================================

This run is ``make NUM_CORES=8 signoff`` in a fresh clone of commit
160d039, the same flow inputs as route_13. It built A0 to GDS, wrote
A0's views, ran every own check and built revision A1 (run a1_07). A0's
sign-off ran every check but ``drc`` to its end, and the run was stopped
while the decks were running, once the repair after routing had been
changed (route_15).

1 Flow
======

Up to global route every figure equalled route_13's, so the flow
repeats at eight threads. The table lists the stages.

.. table:: Stages of route_14

   ====================  ==========  ==========  ========================================
   Stage                 WNS (ns)    TNS (ns)    Note
   ====================  ==========  ==========  ========================================
   Placement             -0.060      -0.108      route_13: the same
   Clock tree            -0.143      -0.517      hold +0.099
   Global route          -0.017      -0.022      4 diode nets split, 0 overflow
   Detailed route        -0.112      -0.588      flow's extraction; 0 violations, 70 min
   Repair after routing  +0.011      n/a         23 gates sized, 21 pin swaps, 109 nets
   ====================  ==========  ==========  ========================================

The repair's last line showed one endpoint still under its 0.1 ns
margin::

    final |  0 |  23 |  0 |  0 |  21 | +0.0% |  0.011 | ... |  1 | u_ldl.mul_a\[0\]\[11\]$_DFFE_PP_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.

2 Sign-off
==========

Sign-off found three misses, each with one object.

.. table:: Sign-off misses of route_14

   ==================  ==================================================================
   Check               Report line
   ==================  ==================================================================
   slack               setup -0.014 ns, ``u_ldl.product_shifted[2][12]`` to
                       ``u_ldl.mul_a[0][11]``, 1 of 20,589 endpoints
   electrical          slew 0.748 ns at ``fb3.u_macro/B_BIST_BM[29]`` against 0.595 ns
                       (slow), 0.591 against 0.38 ns (fast)
   routing, lvs        ``diode_split_net_048742`` open: ``place35675/A`` does not reach
                       ``place35661/A``; the same net had partial parasitics
   ==================  ==================================================================

Hold was met at every corner and mode (+0.059 ns at the fast corner),
capacitance and fanout were met, and the ``hclk`` fanout miss of route_10
was gone. Bench, coverage, mutants, gatesim, equiv, rtl (on the RTL of
6c9113c), structure, crossings, placement, grid, antenna, power, IR,
corners, clocks, sdc, constrained, exceptions, macros and goals passed.
The own checks all passed, among them the pivot reserve (3.408 ns against
3.0 ns, route_10: 2.960 ns) and the split-net check. A1 (a1_07) used 58
spares, its front-end XOR was equal on 10 layers and its pivot stage met
setup by 1.160 ns with the guard. A1's sign-off did not run.

3 Causes
========

The worst path runs 2 mm from lane 2's rounding in the east to the
operand register of multiplier 0 in the west. On it an ``o21ai_1``, which
the library has in one strength only, drove 240 um of wire (73 fF) to a
``buf_4``, taking 0.93 ns with a 1.1 ns output slew. Sizing could not
touch it, and the resizer's rebuffering fails on routed nets (RSZ-0075).

The slew miss is a tie cell. The tie of ``B_BIST_BM[29]`` lay 150 um from
its pin, below the macro, because tie cells follow global placement and
the SRAM read-data registers move to their pins after it. 918 tie loads
were over 40 um from their tie.

The open net was made by the antenna diode split in the global-route
hook. The flow writes its guide file before that hook, so the net has no
guide. The repair after routing sized one of its loads, removed its wire
and left it to the incremental route, which gave it none, and the
detailed route then left it unrouted. The own split-net check reads only
nets that carry a wire, so it did not see the net.

4 Fixes
=======

Commit bfdbb50 moves a buffer that is the only load of a single-strength
gate on a failing path to that gate, and moves every single-load tie cell
over 20 um from its load to the load or to the outside of the macro edge
that holds the pin. Commit 80c1448 reconnects a pin of each touched net
without a guide, so the incremental route takes it, and fails the stage
on any net left without a wire. Both were run on this run's route as
route_15 and route_16.
