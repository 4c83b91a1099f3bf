.. ----------------------------------------------------------------------
.. route_04.rst
.. Clean-checkout make signoff of commit da44acb
.. ----------------------------------------------------------------------

=====================================================
Run route_04: make signoff of Commit da44acb
=====================================================

This run is ``make NUM_CORES=8 signoff`` in a fresh clone of commit
da44acb (frozen RTL, FFT banks at the core edges, setup repair at
placement) with an empty HOME. It built every stage from the RTL to the
GDS, wrote the hand-off views one corner a session, ran
``signoff run signoff/clogher_odm.toml`` and then the project's own checks.
Its placement is recorded in place_12 and is the same database as CI's
placement of that commit (the detailed-placement logs of both give the
same hash).

1 Flow
======

The following table gives each stage's figures as the flow reports them.

.. table:: Stages of route_04

   ====================  ==========  ==========  ==========  ====================================
   Stage                 Time (min)  WNS (ns)    Hold (ns)   Note
   ====================  ==========  ==========  ==========  ====================================
   Synthesis             2.0         n/a         n/a         86,297 cells without ABC buffers
   Placement             14.9        -0.312      -0.66       setup repair, 92 rebuffer cells removed
   Clock tree            7.1         -0.755      +0.050      1,211 hold buffers, TNS -22.6 ns
   Global route          21.5        -0.637      n/a         0 overflow, 368 buffers, 623 resized
   Detailed route        77.2        n/a         n/a         0 violations, 1 antenna net left
   Final and GDS         4.4         n/a         n/a         design area 2.529 mm2 (66%)
   ====================  ==========  ==========  ==========  ====================================

::

   Metal2          310259        156698           50.51%             0 /  0 /  0
   Metal3          726479        420794           57.92%             0 /  0 /  0
   Total          2570471        963424           37.48%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 1 net violations.

2 Sign-off
==========

The sign-off figures below are the command's own, with extracted
parasitics and 5% OCV.

.. table:: Sign-off checks of route_04

   ===============  ===========  ==================================================================
   Check            Result       Figure or cause
   ===============  ===========  ==================================================================
   lock, design     pass
   bench            pass         12 runs, block_cycles 15,197
   coverage         pass         98.7% lines, 97.6% branches
   mutants          pass         29 of 30, 15 of 20 in control
   gatesim          pass         24 of 24 items
   size             pass
   equiv, rtl       pass         rtl with the two [[retimed]] entries
   structure        pass         9 constant outputs and 18 unread inputs, each listed
   crossings        pass
   placement        pass
   macros           pass
   routing          pass
   lvs              pass
   corners          pass
   power            pass         the drop analysis below counts 130 mW
   sdc, constrained pass
   exceptions       pass
   grid             open         13,140 spare supply pins on no net
   ir               open         blocked by the same pins
   parasitics       open         2 spare tie nets with partial parasitics
   electrical       open         29 slew and 18 capacitance misses at the slow corner
   slack            open         setup -1.820 ns (713 endpoints), hold -0.063 ns (17 endpoints)
   clocks           open         6 spare flop clock pins at 236.6 ps, typical corner
   antenna          fail         est_mul_carry[91], ratio 226.4
   drc              not ended    eight of nine decks ended without an error, the maximum deck still running
   levels to record not ended    behind drc
   ===============  ===========  ==================================================================

The setup misses are all at the slow corner in ``func``. Shift mode and the
typical and fast corners meet setup. The worst path runs from the solver's
carrier count to ``n_i`` (the ``b = 0`` test of carrier 0) through a string
of ten rebuffer cells of 0.1 ns each, left by the repair of the global
route stage, and ends in an a221oi_1 driving 86 fF::

   1   7.2920  0.0587  0.2137  6.4845 v rebuffer46551/X (sg13g2_buf_1)
   ...
   1   14.8511 0.0563  0.1355  7.5221 v rebuffer46542/X (sg13g2_buf_2)
   1   85.8280 1.7170  1.4933 11.3577 ^ _232265_/Y (sg13g2_a221oi_1)
                                     -1.8195   slack (VIOLATED)

The other setup misses are in the FFT operand selects (``u_fft.state``
and ``u_fft.pipe`` to ``operand_b``, -1.22 ns). The hold misses are link
inputs at the west edge, whose registers are clocked 0.22 ns after the
mean latency that the port budget follows::

   1   62.9506 0.0721  0.0573  1.4411 v link_in[132] (in)
   1    3.5037 0.0166  0.0558  1.4969 v input11042/X (sg13g2_buf_1)
                                      -0.0630   slack (VIOLATED)

The 13,140 unconnected supply pins belong to the spare gates and ties:
global_connect skips cells marked dont_touch. ``flow/place.tcl`` now
releases them for global_connect. With the same commands applied to this
run's final database (outside the flow), grid passes and ir passes with a
static drop of 1.20% on VDD and 0.18% on VSS at 130 mW.

3 Own Checks
============

``make -k own-checks`` was run on this run's final results while the
DRC decks of the sign-off command were still running, with its work
folder apart from the one that ``make signoff`` uses. Every check passed::

   PASS  scan_shift  every chain delivers the pattern after its traced length, 940 cycles, 44 s
   PASS  check-reset  2 of 2 checks passed in 31 s
   PASS  check-tm2  2 of 2 checks passed in 3 s
   PASS  pivot_slack  worst slack 3.257 ns against a reserve of 3.0 ns, u_ldl.pivot[15]$_DFFE_PP_/Q
         to u_ldl.norm_shift[0]$_SDFFCE_PP0P_/D, slow corner, 6_final.spef, propagated clocks
   PASS  spare_count    5110 spare cells, 4.15% of placed cells, 726 spare flops
   PASS  spare_reach    farthest row point 52.6 um from a spare flop and gate, at (2436.16, 54.81), 3875 probes
   PASS  check-final-floorplan  16 of 16 checks passed in 119 s
   PASS  start_utilization  50.6% of the core (86297 cells 1157108 um2, SRAMs 769382 um2, core 3806647 um2)

4 Repair After Routing, Trial
=============================

A repair stage on extracted wires was tried on this run's detailed-routed
database (``5_2_route.odb``), at 4 threads in a work folder of its own. It
is ``flow/eco.tcl``, which is not hooked into ``flow/config.mk`` yet; the
trial ran the flow's fill step with it as ``PRE_FILLCELL_TCL`` and with
``ECO_TNS_END_PERCENT=20 ECO_HOLD_MARGIN_NS=0.05 ECO_ANTENNA_ROUNDS=5`` on
make's command line. The stage extracts the wires with OpenRCX,
repairs slew and load, removes the rebuffer strings (219 cells in 17
strings), repairs setup on the worst fifth of the failing endpoints and
hold with a margin of 0.05 ns, legalizes, and then routes the whole design
again from a new global route with antenna repair after both routes. A
first version kept the wires of unchanged nets and routed only the changed
ones, and the detailed router then stopped on non-orthogonal wire pieces
(DRT-1010) beside changed pins, so the trial routes everything again.

.. table:: Repair after routing on route_04 (OpenRCX extraction, slow corner for setup)

   ==========================  ==========  ==========
   Figure                      Before      After
   ==========================  ==========  ==========
   WNS (ns)                    -1.452      -1.041
   TNS (ns)                    -71.3       -30.7
   Worst hold (ns)             -0.054      -0.017
   Slew and load misses        15          14
   Detailed-route violations   0           0
   Antenna nets                1           0
   ==========================  ==========  ==========

The stage took about 100 minutes, most of it in the second detailed route.
Its result was not run through the sign-off command, whose extraction gave
-1.820 ns where OpenRCX gives -1.452 ns on the same database.
