.. ----------------------------------------------------------------------
.. route_06.rst
.. Release run with the lane controls at their loads
.. ----------------------------------------------------------------------

====================================================
Run route_06: Lane Controls at Their Loads, Release
====================================================

This run is ``make NUM_CORES=8 signoff`` in a fresh clone, started at
commit 9998a13 (run B of place_14). Its synthesis, floorplan, placement
and clock tree are those of 9998a13. Three faults of the stages after the
tree stopped it, and each fix went into the clone before the stage that
reads it ran again:

- 337e6c5 (``flow/route.tcl``): spare flops released to legalization from
  the global route on. With the flops fixed, a repair sized one up over
  its neighbour (DPL-0033); held as dont_touch, a flop stopped the hold
  repair of its own scan input (RSZ-3009).
- 281c17e (``flow/eco_size.tcl``): the repair after routing leaves out the
  guides of the nets that the global-route hook removed (GRT-0234), and
  its incremental route may end congested for the touched nets (GRT-0116).
  Its fill, final report and GDS steps were run with the flow's make
  targets, and the stage keys then recorded, so that ``make signoff``
  went on from the final database.
- 33548e3 (``flow/a1_eco.tcl``, ``flow/guides.tcl``): the A1 ECO met the
  same GRT-0234, and its steps were run again by hand (section 4).

Every stage of A0 therefore ran the files of commit 337e6c5 with the
repair script of 281c17e, whose behaviour 33548e3 keeps.

1 Flow
======

The following table gives each stage's figures as the flow reports them,
at the slow corner for setup and the fast corner for hold.

.. table:: Stages of route_06

   ====================  ==========  ==========  ==========  ==========================================
   Stage                 Time (min)  WNS (ns)    Hold (ns)   Note
   ====================  ==========  ==========  ==========  ==========================================
   Synthesis             1.3         n/a         n/a         86,917 cells without ABC buffers
   Placement             10.7        -0.123      n/a         TNS -2.2 ns, 16 registers at their loads
   Clock tree            16.9        -0.369      -0.003      TNS -17.9 ns
   Global route          17.9        -0.265      +0.050      0 overflow, global-route estimate
   Detailed route        46.1        -0.306      -0.016      0 violations, 0 antenna nets, extracted
   Repair after routing  9.8         n/a         n/a         21 gates sized, 35 pin swaps, 122 nets
   Final and GDS         4.1         n/a         n/a         127,869 cells, 68.1% of the core
   ====================  ==========  ==========  ==========  ==========================================

The detailed-route figures come from the flow's extraction at the start of
the repair after routing. That stage gave no figure of its own after the
repair, since it extracts nothing after its reroute (its estimate on the
old wires was -0.236 ns). The detailed route took 46 minutes against 58
in route_05.

2 Sign-off
==========

The command ran on the final database in the same checkout, while A1 was
built, and ended with SIGNOFF FAIL. Its figures are given in the following
table. Two of its failures were pending rows with nothing left under them
(``electrical`` and ``drc``), which are now gone from the list.

.. table:: Sign-off checks of route_06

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
   ir               pass         0.57% on VDD, 0.10% on VSS at 136 mW of workload power
   electrical       pass         (route_05: three SRAM control slews and one pin at 348 fF)
   slack            open         setup -0.422 ns at the slow corner, 96 of 20,481 endpoints,
                                 16.3 ns in all; hold -0.019 ns at the fast corner, 5 endpoints
   clocks           fail         port skew 0.537 ns against 0.5 at the slow corner, 11 of 490
                                 port registers, all in the link columns
   parasitics       open         two spare tie nets in two resistor groups each
   lvs              pass         12 of 12 items
   drc              pass         every deck part with no marker, 5,731 s
   goals            pass         block period and outline (3,897,494 um2)
   levels, faults   n/a          no hardened block, no fault listed
   record           fail         ``runs/signoff.csv`` had no row (section 4)
   ===============  ===========  ==================================================================

Every setup miss is in the solver, from the multipliers' carry-save
outputs: 29 endpoints of ``leak`` (worst, -0.422 ns), 17 of ``w_a_i``,
47 of ``product_shifted``, two of ``n_high_i`` and one of ``mul_b``. The
FFT lanes, whose operand selects were route_05's worst paths, meet setup.
The hold misses are scan inputs of a spare flop and two link registers
(-0.019 to -0.003 ns) and one link input (-0.002 ns). The link registers
are clocked up to 0.54 ns after the mean arrival of the port registers
(3.920 against 3.384 ns), which breaks the port skew bar and leaves their
scan inputs short of hold.

The two tie nets with partial parasitics are ``spare_c37_r05_low1`` and
``spare_c13_r06_low0``. ``make check-rc-split`` found the routing of each
in one piece, so the split is the extraction's (the pending list).

The decks ran in nine KLayout sessions, each ending with no marker. Their
times are given in the following table.

.. table:: DRC decks of route_06

   ==========  ==========  ==========
   Deck        Markers     Time (s)
   ==========  ==========  ==========
   front       0           434
   back        0           445
   wells       0           378
   extra0      0           5,277
   extra1      0           706
   extra2      0           955
   extra3      0           903
   extra4      0           4,096
   extra5      0           539
   ==========  ==========  ==========

3 Own Checks
============

``make -k own-checks`` ran on the final results in the same checkout, and
every check passed::

   PASS  check-scan  2 of 2 checks passed in 39 s
   PASS  check-reset  2 of 2 checks passed in 25 s
   PASS  check-tm2  2 of 2 checks passed in 3 s
   PASS  pivot_slack  worst slack 3.491 ns against a reserve of 3.0 ns
   PASS  rc_split  2 of 123596 nets split by the extraction, routing of each in one piece
   PASS  spare_reach  farthest row point 53.6 um from a spare flop and gate
   PASS  check-final-floorplan  16 of 16 checks passed in 102 s
   PASS  start_utilization  50.7% of the core

``make signoff`` wrote A0's twelve hand-off view files under
``build/handoff/a0`` before the sign-off run. The spare cells are 4.00% of
the placed cells (5,110 with 726 flops).
The spare reach (62.7 um in route_05) is met since the spare gates stay
fixed from the tree on.

4 Record
========

After the run, ``signoff run --record`` ran again on the same final
database with every check but the decks and LVS (``--only``), and wrote
the run's 14 main figures to ``runs/signoff.csv``, which is committed. A
later run's ``record`` check compares its figures with these, within 2%
(a slack within 2% of the period).

5 Revision A1
=============

Revision A1 was started on this run's final database after the fix of
33548e3 (run a1_02). Its antenna round did not converge and the run was
stopped, so no A1 sign-off came from this run (runs/a1_02.rst).
