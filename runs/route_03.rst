.. ----------------------------------------------------------------------
.. route_03.rst
.. First routed database, GDS and sign-off run
.. ----------------------------------------------------------------------

=================================================
Run route_03: First Routed Database and Sign-off
=================================================

This run continued the ``make signoff`` run of place_11 in its clone after
commit de07aa0, which gave the router its own derating
(``flow/route.tcl``). ``flow/stages.py`` kept synthesis, floorplan,
placement and the clock tree, whose inputs were unchanged in content, and
rebuilt routing and everything after it at 14 threads. The stamps of those
four stages were written by hand for this one run, because the commit also
changed ``flow/config.mk``, which the script counts as an input of
synthesis. The run is therefore not yet the rebuild from a clean checkout
that the sign-off needs.

Global routing ended without overflow. Detailed routing reached zero
violations after 11 iterations, and three rounds of antenna repair (104, 8
and fewer diodes) were each routed clean again.

::

   Metal3          726959        460097           63.29%             0 /  0 /  0
   Total          2570227       1131954           44.04%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.

.. table:: Stage times at 14 threads

   =====================================  =========
   Stage                                  Time
   =====================================  =========
   Global route with repair and antennas  26 min
   Detailed route with antenna rounds     37 min
   Fill, extraction and final report      5 min
   =====================================  =========

Repair after global routing reached WNS -0.699 ns with global-route
parasitics, and 233 hold buffers met hold. With the extracted parasitics
the slow corner reads much worse, because a few nets came out far longer
than their estimates, as in this path.

::

   Startpoint: u_fft.pipe[0][90]$_DFF_P_
   Endpoint:   u_fft.g_lane[0].u_lane.operand_a[1][6]$_DFFE_PP_
     11    0.333    1.710    1.265    5.793 v _299163_/Y (sg13g2_inv_1)
      1    0.251    3.272    3.489    9.282 ^ _299447_/Y (sg13g2_a21oi_1)
     -2.359   slack (VIOLATED)

The sign-off command ran in both modes at every corner. The following
table lists its verdicts, and ``signoff/pending`` holds each miss with its
figure.

.. table:: Sign-off checks on route_03

   =====================================================  =====================================================
   Passed                                                 Missed
   =====================================================  =====================================================
   design, bench, size, coverage, mutants, equiv,         structure (9 constant read bits, 18 unread inputs not
   placement, crossings, antenna, corners, macros,        listed), grid and ir (12,960 supply pins of spare
   gatesim, constrained, exceptions, sdc, power, routing  cells on no net), parasitics (3 spare tie nets),
                                                          electrical (151 slew and 109 capacitance misses, 17
                                                          scan ports without a buffer), slack, clocks, rtl
   =====================================================  =====================================================

Slack at the slow corner is -3.27 ns (943 of 20,491 endpoints). Hold
misses by 0.023 ns at the fast corner in ``func`` (17 endpoints), and by up
to 2.59 ns in ``shift``, where one test clock drives both trees and the
paths between the ``hclk`` and ``core_clk`` trees get no hold repair in the
flow. The ``rtl`` check finds the estimator's carry-save product pairs
rebuilt by synthesis (their sums agree, the vectors do not) and 52 egress
skid registers without a partner. The checks drc, lvs, levels, goals,
faults and record had not reported when this record was written.

The project checks ran on the final files. check-scan (16 chains, 10,335
flops, after the trace was allowed deeper buffer chains), check-reset,
check-tm2, check-final-floorplan and check-utilization passed. check-pivot
failed with 2.378 ns against the 3.0 ns reserve. The picture is
runs/route_03.png (Metal2 to Metal5 and TopMetal1).

The ``shift`` misses came from one test clock spanning both trees, whose
insertion delays differ by about 3 ns. Commit 3c05893 gives each clock pin
its own test clock. A run of ``slack``, ``clocks``, ``sdc``,
``constrained`` and ``exceptions`` on the same routed database with those
constraints left in ``shift`` only the 17 fast-corner hold misses of
-0.023 ns that ``func`` also has, and the port skew passed.

::

   fail hold/shift/fast_1p32V_m40C: -0.022883 ns (at least 0), u_estimator.diagonal[4]$_SDFFCE_PN1P_/Q to nm0.rdata[13]$_DFF_P_/SCD; 17 of 20485 endpoints miss
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed

The causes found so far lead to these changes for the next run: a global
connection after the spares are made (already in ``flow/place.tcl``), the
port and register lists under ``[[allow]]`` (already in the configuration),
buffers on the scan ports and repair of the long nets after extraction.
