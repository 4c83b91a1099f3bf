.. ----------------------------------------------------------------------
.. route_07.rst
.. Release run with the link stages at their edges
.. ----------------------------------------------------------------------

==================================================
Run route_07: Link Stages at Their Edges, Release
==================================================

This run is ``make NUM_CORES=8 signoff`` in a fresh clone of commit
6971feb. Its flow ran through without a stop, and the target ended with
an error because A0's sign-off failed and A1's sign-off process was
killed for lack of memory (runs/a1_03.rst). Commit 3e4a3a0 was pulled into
the clone before A1 was built, for the A1 frozen table without its
spare-flop exception (the ECO script changed only in a comment). It
carries four changes over route_06, each from a cause read on route_06's
database:

- The link stages are placed beside their pins (runs/place_15.rst). In
  route_06 both stages stood in the west column, and the tree reached
  them through 0.43 to 0.46 ns leaf wires, which broke the port skew bar.
- A register on a branch net gets a leaf buffer of its own only where its
  clock slew at the slow corner exceeds 0.1 ns
  (``CLOCK_SINK_SLEW_NS``). The extra stage had put link registers 0.11 ns
  later than their leaf. In this run 23 registers got one and 470 stayed
  on their branch.
- The hold margin of every repair is 0.1 ns (0.05 ns in route_06, which
  left -0.019 ns after routing).
- Every spare cluster holds an antenna diode, the STATUS cluster two and
  the guard group four, tied low until used. The A1 ECO joins the
  nearest free one to a gate pin whose net breaks the antenna rule
  (run a1_03).

1 Flow
======

The following table gives each stage's figures as the flow reports them,
at the slow corner for setup and the fast corner for hold.

.. table:: Stages of route_07

   ====================  ==========  ==========  ==========  ==========================================
   Stage                 Time (min)  WNS (ns)    Hold (ns)   Note
   ====================  ==========  ==========  ==========  ==========================================
   Synthesis             1.5         n/a         n/a         86,917 cells without ABC buffers
   Placement             14.1        -0.139      n/a         TNS -5.7 ns, 288 link registers at their pins
   Clock tree            19.2        -0.351      +0.097      TNS -14.9 ns, 11 link hold delay cells
   Global route          13.6        -0.309      +0.100      TNS -16.2 ns, 0 overflow
   Detailed route        64.7        -0.275      +0.061      0 violations, 0 antenna nets, extracted
   Repair after routing  12.7        -0.190      n/a         22 gates sized, 22 pin swaps, 95 nets
   Final and GDS         5.6         n/a         n/a         129,221 cells, 68.5% of the core
   ====================  ==========  ==========  ==========  ==========================================

The detailed-route figures come from the flow's extraction at the start of
the repair after routing, and that stage's figure is its own estimate on
the old wires. Sign-off read -0.281 ns, so the estimate was 0.09 ns
better (0.19 ns in route_06). The detailed route took 65 minutes against
46 in route_06.

2 Sign-off
==========

The command ran on the final database in the same checkout, while A1 was
built, and ended with SIGNOFF FAIL: 26 checks passed, ``clocks`` and
``record`` failed and ``slack`` stayed open. Its figures are given in the
following table.

.. table:: Sign-off checks of route_07

   ===============  ===========  ==================================================================
   Check            Result       Figure or cause
   ===============  ===========  ==================================================================
   design, bench    pass         16 runs
   placement, size  pass
   structure        pass
   antenna          pass
   equiv, rtl       pass
   coverage         pass
   mutants          pass
   grid             pass
   crossings        pass
   corners          pass
   gatesim          pass         24 of 24 items
   constrained      pass
   exceptions, sdc  pass
   macros, power    pass
   routing          pass
   parasitics       pass         no net split (route_06: two spare tie nets)
   ir               pass         0.51% on VDD, 0.14% on VSS at 133.4 mW of workload power
   electrical       pass
   slack            open         setup -0.281 ns at the slow corner, 51 of 20,481 endpoints,
                                 6.4 ns in all; hold met at every corner (fast: +0.060 ns)
   clocks           fail (1)     port skew 0.339 ns against 0.5, 0 of 491 port registers over
                                 (route_06: 0.537 ns)
   lvs              pass         12 of 12 items
   drc              pass         every deck part with no marker, 7,872 s
   goals            pass         block period and outline (3,897,494 um2)
   levels, faults   n/a          no hardened block, no fault listed
   record           fail         wire length 7.645e6 um against 7.414e6 recorded from route_06
   ===============  ===========  ==================================================================

(1) Every item of ``clocks`` passed. The check failed on the pending row
of route_06's port skew, with nothing left under it, and that row is now
gone from the list. The parasitics row is gone for the same reason.

The setup misses are 17 endpoints of ``w_a_i`` (worst, -0.281 ns), 17 of
``x1_q``, five of ``mul_b``, two of ``n_high_i``, one each of ``n_i``,
``n_q``, ``back_sum_i``, ``x1_i``, ``mul_a`` and a multiplier product
register, all in the solver, and four in an FFT lane (-0.095 ns). The
``leak`` and ``product_shifted`` paths, 76 of route_06's misses, meet
setup. The worst path runs from a multiplier's carry-save output through
the five-input sum of ``w``, its final add and the saturation in one cycle.

``record`` compares the main figures with ``runs/signoff.csv``, which
held route_06's. The wire length rose by 3.1% (7.645e6 against 7.414e6
um), since the link's 144 bits now cross the die between the two stage
columns, and every other figure stayed within its bound. The file was
renewed from route_07 by ``signoff run --record`` (with ``--only`` size, placement, routing, power, slack, exceptions and goals on route_07's final database; the block period and the timed endpoint count kept their values, which equal route_07's).

The decks ran beside A1's, four KLayout sessions at a time, which is why
they took 7,872 s against 5,731 s in route_06.

The extraction of route_05 and route_06 split two spare tie nets into two
resistor groups each. In route_07 no net was split, by the command or by
``make check-rc-split``, so the ``tool:`` row has nothing under it and is
removed. The fault is recorded in route_06.rst.

3 Own Checks
============

``make signoff`` ran every own check on the final results in the same
checkout, and every one passed::

   PASS  check-scan  2 of 2 checks passed in 90 s
   PASS  check-reset  2 of 2 checks passed in 52 s
   PASS  check-tm2  2 of 2 checks passed in 6 s
   PASS  pivot_slack  worst slack 3.555 ns against a reserve of 3.0 ns
   PASS  rc_split  no net split by the extraction among 124259 nets
   PASS  spare_reach  farthest row point 51.8 um from a spare flop and gate, at (10.08, 134.19)
   PASS  check-final-floorplan  17 of 17 checks passed in 134 s
   PASS  start_utilization  50.7% of the core

The spare cells are 3.95% of the placed cells (5,110 with 726 flops, the
diodes not counted). ``make signoff`` wrote A0's hand-off views under
``build/handoff/a0``.

4 Tried and Not Kept
====================

A repair after routing that may also buffer was tried on route_06's
detailed route: ``repair_timing`` without ``-skip_buffering`` inside the
incremental global route. It stopped at once on RSZ-0074 (no route tree
for a new buffer's net), so the stage still only sizes gates and swaps
pins.

5 Before and After
==================

The following table compares the sign-off figures of route_06 and
route_07.

.. table:: route_06 against route_07

   ===========================  ===================  ===================
   Figure                       route_06             route_07
   ===========================  ===================  ===================
   Setup WNS, slow              -0.422 ns            -0.281 ns
   Setup endpoints, TNS         96, -16.3 ns         51, -6.4 ns
   Hold, fast                   -0.019 ns            +0.060 ns
   Port skew                    0.537 ns             0.339 ns
   Split tie nets               2                    0
   Cells, core share            127,869, 68.1%       129,221, 68.5%
   Spare reach                  53.6 um              51.8 um
   Pivot reserve                3.491 ns             3.555 ns
   ===========================  ===================  ===================
