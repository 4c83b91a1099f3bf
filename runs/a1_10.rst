.. ----------------------------------------------------------------------
.. a1_10.rst
.. Revision A1 as a metal-only ECO on route_23
.. ----------------------------------------------------------------------

=============================================
Run a1_10: Revision A1 on route_23
=============================================

a1_10 is ``make a1-source a1-synth a1-eco A1_THREADS=4`` on route_23's
final database (commit 7836ead for A0, the A1 patch and ECO script of
release 1.0 unchanged), followed by ``make a1-own-checks`` and
``signoff run signoff/clogher_odm_a1.toml --only`` every check but
``drc``, ``mutants`` and ``coverage`` (``--out build/signoff_a1_part``).

1 ECO
=====

The ECO kept every instance of route_23 and used 57 spare cells (59 on
route_17)::

    [INFO FLW-0998] A1 ECO: after the edits, 455187 instances, masters, locations and orientations as at the start.
    [INFO FLW-0972] A1 ECO: 137 touched nets, 81 wires removed, 57 spares used, ...
    [INFO FLW-0937] A1 ECO: detailed route took 2795 s.
    [INFO FLW-0998] A1 ECO: after routing, 455187 instances, masters, locations and orientations as at the start.

The detailed route ran beside route_23's sign-off and CI, so its time is
longer than the ECO's alone.

2 Own Checks
============

Every own check of A1 passed. The following table gives the figures.

.. table:: Own checks of a1_10

   ==========================  ================================================
   Check                       Result
   ==========================  ================================================
   Pivot stage with the guard  +0.975 ns at the slow corner, extraction x 1.12
   Split nets                  3 nets split by the extraction, each routed whole
   Front-end XOR               10 front-end layers equal
   Spare note                  57 used, 5,784 free, reach 55.7 um
   Guard bench                 5 of 5 runs passed
   ==========================  ================================================

The spare note (``doc/spares.rst``) is written again from this build.

3 Sign-off
==========

The sign-off without the decks passed 23 checks, ``frozen`` (9 of 9),
``lvs`` (12 of 12), ``gatesim``, ``equiv``, ``ir`` and ``goals`` among
them. It failed on the same three checks as route_23's::

    FAIL  slack        setup/func/slow_1p08V_125C: -0.016587 ns, u_ldl.g_mul[0].u_mul.p_carry[1]$_DFF_P_/Q
                       to u_ldl.back_sum_i[23]$_DFFE_PP_/D; 1 of 20945 endpoints miss
    FAIL  clocks       port_skew/func/slow_1p08V_125C/core_clk: 0.85115 ns (at most 0.5)
    FAIL  parasitics   spare_c32_r08_low1, spare_c19_r00_low0, spare_c23_r11_low1 split by the extraction
    SIGNOFF FAIL clogher_odm_a1 (not signed off): 23 passed; failed: parasitics, slack, clocks;
    open: size, record; not applicable: rebuilt, levels, faults; not run: coverage, mutants, drc

The workload power is 102.26 mW (48,223 nJ), hold +0.050 ns at the fast corner
and the IR drop 0.42%. The rows of ``tb/pending`` for A1 were added after
this run. The decks of ``drc`` were not run.
