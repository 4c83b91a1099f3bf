.. ----------------------------------------------------------------------
.. route_05.rst
.. Clean-checkout make signoff with the fitted wire model
.. ----------------------------------------------------------------------

=====================================================
Run route_05: Fitted Wire Model, RTL Timing Changes
=====================================================

This run is ``make NUM_CORES=8 signoff`` in a fresh clone with an empty
HOME. It started at commit bc37368 (the wire model fitted in
route_04_correlation, the two RTL changes listed in the freeze section, the
SRAM read registers at their pins, leaf buffers for registers on branch
nets, delay cells at the link inputs, string removal after the tree and the
global route, and the repair after routing as a stage). Three fixes were
pulled into its checkout before the stage that reads them started:
bb508f9 (the tree hook crashed on EST-0104), 0084f88 (the link hold script
read bracketed names as wildcards) and 1d4005a (the repair after routing
routes every net again). Every stage therefore ran the files of commit
1d4005a.

1 Flow
======

The following table gives each stage's figures as the flow reports them.
From placement on, the estimates use the fitted wire model, so they are
harder than route_04's.

.. table:: Stages of route_05

   ====================  ==========  ==========  ==========  ==========================================
   Stage                 Time (min)  WNS (ns)    Hold (ns)   Note
   ====================  ==========  ==========  ==========  ==========================================
   Synthesis             1.7         n/a         n/a         86,917 cells without ABC buffers
   Placement             14.3        -0.746      n/a         -2.901 before repair, TNS -12.0 ns
   Clock tree            18.6        -0.788      +0.047      TNS -29.3 ns, 1,273 hold buffers
   Global route          18.8        -1.236      +0.049      0 overflow, global-route estimate
   Detailed route        57.5        -0.714      +0.027      0 violations, 0 antenna nets, extracted
   Repair after routing  85          -1.653      +0.060      not kept, see section 3
   Final and GDS         6           -0.714      n/a         design area 2.576 mm2 (67.7%)
   ====================  ==========  ==========  ==========  ==========================================

The tree hook moved 497 registers from branch nets to leaf buffers of their
own, removed 229 rebuffer cells in 16 strings and gave 31 link inputs a
delay cell. The global-route hook found no string. The placement repair
removed 82 rebuffer cells in 7 strings.

2 Sign-off
==========

The final database was made from the detailed route without the repair
stage (section 3): the flow's fill, final report and GDS steps were run by
hand on 5_2_route.odb with ``PRE_FILLCELL_TCL`` empty, which is the flow of
commit febf8d1. The command then ran on it in the same checkout. Its
figures are given in the following table.

.. table:: Sign-off checks of route_05

   ===============  ===========  ==================================================================
   Check            Result       Figure or cause
   ===============  ===========  ==================================================================
   design, bench    pass         16 runs, block_cycles 15,197
   coverage         pass
   mutants          pass
   gatesim          pass         24 of 24 items
   size, equiv      pass
   structure        pass
   crossings        pass
   placement        pass
   macros           pass
   corners          pass
   power            pass
   sdc              pass
   constrained      pass
   exceptions       pass
   grid             pass         the spare supply pins are connected (route_04's miss)
   ir               pass         0.50% on VDD, 0.14% on VSS at 134.6 mW of workload power
   routing          pass
   antenna          pass         (route_04: one net)
   clocks           pass         (route_04: six spare flop clock pins at 236.6 ps)
   slack            open         setup -0.714 ns at the slow corner, 80 of 20,479 endpoints,
                                 13.2 ns in all (route_04: -1.820 ns, 713, 266.1 ns). Hold met.
   electrical       open         slew of ``hb0`` A_WEN and A_REN and ``nm1`` A_WEN, 0.810, 0.653 and
                                 0.630 ns against the macro's 0.595 ns, ``u_fft.pair_e6`` driving
                                 348 fF against 300
   parasitics       open         one spare tie net, ``spare_c33_r17_low1``
   ===============  ===========  ==================================================================

The worst setup path starts at lane 1's own copy of ``select_sample``,
which drives 251 fF through a buf_4, and ends in an a21oi_1 driving
167 fF::

   1  251.3834  0.4065  0.4568  4.2787 ^ place46608/X (sg13g2_buf_4)
   1  167.2449  2.1355  1.6671  7.9519 ^ _292211_/Y (sg13g2_a21oi_1)
                                      -0.7138   slack (VIOLATED)

The remaining 80 endpoints are FFT operand registers of lane 1 and the
solver's ``product_shifted`` sums. Setup at the typical and fast corners,
shift mode and hold everywhere are met.

The spare tie net has partial parasitics as route_04's two did. Its SPEF
entry holds two resistor groups with no resistor between them, one at the
tie cell's output and one at the loads, although the routed net is one
connected tree (nets.def) and LVS passes.

3 Repair After Routing
======================

On the extracted detailed route (-0.714 ns, TNS -13.2 ns) the stage's
repair reached -0.410 ns by its own estimate, with 43 resized gates, 119
pin swaps, 19 buffers from the slew, load and fanout repair and 524 hold
buffers, and then routed every net again (0 violations, 0 antenna nets
after two rounds). Its extraction read -1.653 ns and TNS -231.0 ns. The
worst paths were now reset recovery checks in ``u_fft``, through two
buf_1 cells that the fanout repair had put on the reset tree, driving
327 fF and 214 fF::

   6  0.327  2.059  1.475  6.032 ^ fanout53478/X (sg13g2_buf_1)
   8  0.214  1.349  1.549  7.582 ^ fanout53477/X (sg13g2_buf_1)
                                   -1.653   slack (VIOLATED)

Its result was not kept, and the stage was off in ``flow/config.mk`` from
commit febf8d1. Two ways to reroute only the touched nets had been tried
first on route_04's database (4 threads). Keeping the wires of unchanged
nets stopped the detailed router on non-orthogonal pieces at off-grid SRAM
and block pins (DRT-1010, 33 nets). With those nets routed again too
(6,918 nets), the first pass of the router met 973,179 errors (406,545
Metal3 shorts, 261,512 Metal2 minimum-area errors) against the kept wires
and the new cells under them, and was stopped.

A third try repaired by sizing alone: no buffers, no cloning, no buffer
removal, gates sized and like pins swapped on the worst fifth of the
failing endpoints with a 0.1 ns margin, unchanged cells locked, and only
the nets of changed cells routed again against route_05's global route
(``flow/eco_size.tcl``, run at 4 threads on route_05's detailed route).
The extraction ran in a session of its own. In the same session as the
repair it had rewritten the kept wires, and the router read those as the
non-orthogonal pieces of DRT-1010, which the A1 ECO, extracting nothing,
never met. The figures are given in the following table.

.. table:: Sizing repair after routing on route_05

   ==========================  ==========  ==========
   Figure                      Before      After
   ==========================  ==========  ==========
   WNS, slow corner (ns)       -0.714      -0.559
   TNS (ns)                    -13.2       -12.2
   Resized gates, pin swaps    n/a         18, 36
   Nets routed again           n/a         120
   Route violations            0           0
   Antenna nets                0           0
   Time (min)                  n/a         29
   ==========================  ==========  ==========

The figures after come from the flow's own extraction with the slow
corner's 1.12, read in a separate session. Hold and the sign-off command
were not run on it. It is the repair stage of the flow since the commit
that adds it, and no ``make signoff`` has run it yet.

4 Own Checks
============

``make -k own-checks`` ran on the final results in the same checkout.
Every check passed except one item of the final floorplan check::

   PASS  check-scan  2 of 2 checks passed in 65 s
   PASS  check-reset  2 of 2 checks passed in 42 s
   PASS  check-tm2  2 of 2 checks passed in 5 s
   PASS  pivot_slack  worst slack 3.524 ns against a reserve of 3.0 ns, slow corner,
         6_final.spef x 1.12, propagated clocks
   FAIL  spare_reach    farthest row point 62.7 um from a spare flop and gate, at (2670.08, 576.45)
   PASS  check-utilization  1 of 1 checks passed in 2 s

At placement the reach was 51.8 um (CI's check of the same placement). The
legalization after the later repairs moved the NAND2 and NOR2 of cluster
c39_r08 57 um east. Since commit 8d75901 every spare cell is fixed in
place before the clock tree (``flow/spares_fixed.tcl``), not yet rebuilt
through the flow.

5 Also Found
============

The pivot strobe register ``u_ldl.pivot_valid`` was removed by the
floorplan's dead-logic removal, because it has no load in A0 (it is in
``1_synth.odb`` and in no later database). The A1 ECO therefore builds the
strobe from a grid spare flop. Since commit 10a3a17 the register is held
through that step (``flow/keep_registers.tcl``); a floorplan run of the
route_05 netlist keeps it and swaps it for its scan twin.

6 DRC
=====

The command runs the kit's rule decks in nine KLayout sessions: the main
deck in three parts (front end, back end, wells) and the extra rules in
six, a few at a time. When the ``make signoff`` run ended, two extra
parts had been running for 88 minutes and the main deck had not started. ``signoff run --only drc`` then ran
on the same final database in the same checkout, at the lowest priority
beside other runs, and every deck ended with no marker. The check took
5,668 s in all, and its only failure was the pending row, which had
nothing left to hold. The time of each deck is given in the following
table.

.. table:: DRC decks of route_05

   ==========  ==========  ==========
   Deck        Markers     Time (s)
   ==========  ==========  ==========
   front       0           435
   back        0           427
   wells       0           380
   extra0      0           5,409
   extra1      0           675
   extra2      0           921
   extra3      0           897
   extra4      0           4,421
   extra5      0           533
   ==========  ==========  ==========

``lvs`` passed (12 of 12 items). ``rtl`` passed (7 of 7).

7 Not Run
=========

The hand-off views of this run were not written by ``make signoff``, whose
run was stopped during the repair stage. ``levels``, ``goals``, ``faults``
and ``record`` come after the decks and had not reported when the
``make signoff`` run ended.
