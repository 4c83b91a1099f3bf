.. ----------------------------------------------------------------------
.. route_10.rst
.. Solver adders kept as prefix adders
.. ----------------------------------------------------------------------

=============================================
Run route_10: Solver Adders as Prefix Adders
=============================================

This run is ``make NUM_CORES=8 signoff`` in a fresh clone of commit
a434609. It is the third start of the run: the first two (commits
c4ec6c7 and 79a8f4d) were stopped in placement when the next form of the
change was ready, and are not listed.

1 Cause and change
==================

The worst paths of route_08 and route_09 ran from a multiplier's output
register through a sum of four or five products, a 36 to 40-bit sum. A
synthesis of the solver alone with the flow's settings showed the cause.
The path into ``back_sum_q`` took 40 gates and 5.24 ns without any wire,
about 35 of them in a carry chain::

    0.294    0.294 ^ g_mul[2].u_mul.p_sum[5]$_DFF_P_/Q (sg13g2_dfrbpq_1)
    ...          (23 cells of a21oi, o21ai, nand2 and nor2 in series)

ABC maps the flat netlist against one required time, that of its slowest
cone, the multiplier trees, and its area recovery folded the
Kogge-Stone adders that Yosys had built into carry chains that just meet
that delay. The delay target of ABC does not reach this script (its
``-D`` changed nothing at 7,142, 4,500, 3,500, 2,000 and 1,200 ps).

Every carry-propagate adder of the solver is now an instance of
``odm_adder`` (products, pivot, Newton step, energy, ``n``, ``w``, leak,
diagonal, back substitution: 22 instances). Synthesis keeps the module,
so ABC maps each adder alone, and the module builds a Han-Carlson
network with a kept net for the group generate of each level, because
kept alone ABC still mapped part of it as a chain. In the solver's own
synthesis:

.. table:: Solver synthesized alone (flow settings, slow corner, no wires)

   ======================================  ============  ============  ============
   Figure                                  Inline        Kept, mapped  Han-Carlson
                                                         by ABC        kept levels
   ======================================  ============  ============  ============
   Path into ``back_sum_q`` (ns)           5.24          4.93          4.09
   of it in the final adder (ns)           not taken     2.60          1.75
   Worst slack of the unit (ns)            +0.760        +1.166        +1.759
   Area (um2)                              378,170       333,925       362,038
   ======================================  ============  ============  ============

The adder has its own unit test (every input pair at 3, 5, 8 and 9 bits,
random pairs at the widths in use, Verilator and Icarus). The unit and
top-level benches, ``equiv`` and ``rtl`` pass.

2 Flow
======

.. table:: Stages of route_10 against route_09

   ====================  ==========  ==================  ==================  ================================
   Stage                 Time (min)  WNS (ns)            Hold (ns)           Note
   ====================  ==========  ==================  ==================  ================================
   Synthesis             1.5         n/a                 n/a                 88,906 cells (route_09: 86,899)
   Placement             10.0        -0.158 (-0.079)     n/a                 TNS -0.16 ns (-0.36), 1 endpoint
   Clock tree            5.5         -0.127 (-0.196)     +0.099 (+0.091)     TNS -0.55 ns (-2.79)
   Global route          11.3        -0.147 (-0.225)     +0.100 (+0.023)     TNS -1.64 ns (-4.68), 0 overflow
   Detailed route        54.2        -0.207 (-0.248)     +0.067 (-0.006)     25 endpoints, extracted
   Repair after routing  11.9        -0.021 (-0.143)     n/a                 28 gates sized, 110 nets
   ====================  ==========  ==================  ==================  ================================

Placement, tree and global route took less than half their time in
route_09, since the repair had less to do. The final database holds
127,517 cells, 68.1% of the core with the SRAMs.

3 Sign-off
==========

A0's sign-off ran in the background of the target, as in route_08. All
checks but ``drc`` had ended when this record was written:

.. table:: Sign-off of route_10 (A0)

   =====================  ===========================  =============================================
   Check                  Result                       Figure
   =====================  ===========================  =============================================
   slack                  open (35 of 36)              setup -0.019 ns at the slow corner, 2 of
                                                       20,557 endpoints, 0.025 ns in all
                                                       (``u_ldl.w_a_held_i[16]``,
                                                       ``u_ldl.leak_far[32]`` -0.006); hold +0.068
                                                       ns at the fast corner
   clocks                 fail (16 of 17)              only the pending row of route_08's spare
                                                       flops, which this run's tree made stale
   electrical             fail (13 of 19)              fanout 16 at ``clkbuf_0_hclk/X`` against 8,
                                                       in both modes at every corner
   parasitics             fail (0 of 3)                ``spare_c04_r14_low1`` has partial
                                                       parasitics at every corner
   ir                     pass                         VDD 0.54 %, VSS 0.11 % (route_08: 1.51 %)
   lvs                    pass                         12 of 12
   every other check      pass                         bench, equiv, rtl, gatesim, mutants,
                                                       coverage, crossings, routing, antenna, grid,
                                                       corners, power, macros, sdc and the rest
   drc                    running                      7 of its 9 parts ended with no marker (front,
                                                       back, wells, extra 1, 2, 3 and 5); extra 0
                                                       and 4 had not ended when this was written
   =====================  ===========================  =============================================

The hclk tree has 63 sinks in a region of 216 x 76 um. The tree builder
made an H-tree of four levels whose segments were one or two units long,
inserted no buffer at levels 1 to 3, and drove all 16 leaf buffers from
the root. ``flow/clock_fanout.tcl`` (commit 47ab561) now splits any clock
net over 8 loads; on this run's tree database it split that one net (16
loads to 2).

The net ``spare_c04_r14_low1`` is the tie-low net of a spare cluster
(one ``tielo`` driving eight spare inputs and a diode). The own check
``rc_split`` reads the routing of this net as one piece, and sign-off's
extraction splits it, as it did for two such nets in route_04. It stands
as a fault of the command in ``signoff/pending``.

4 Own checks and A1
===================

The own checks passed except two. ``check-pivot`` read 2.960 ns from the
pivot register to the normalizer against the 3.0 ns reserve (route_08:
3.070 ns): ``u_ldl.pivot[6]`` drives a ``buf_2`` into 189 fF toward the
write data of ``nm1``, 0.58 ns. ``check-utilization`` failed because its
netlist reader did not count the cells inside the kept adder modules; it
was corrected (88,906 cells, 51.3% starting utilization, within
50 +/- 5%). The spare budget holds: 4.01% of placed cells and every row
point within 54.6 um of a spare flop and gates.

The A1 ECO stopped at its first step::

    [ERROR FLW-0960] A1 ECO: the pivot hold gates show 0 load enables.

The script finds the pivot register's hold gates as ``nor2_1`` cells
between each pivot bit and the load enable. The pivot's input logic now
comes from the kept subtraction, and its hold is mapped in other gates,
so the script has to find that structure again. The load enable that
those gates yield serves only to rebuild a missing strobe register, and
A0 keeps ``u_ldl.pivot_valid``, so commit 0016964 searches them only in
that case. With it the ECO was run again on this run's final database
(run a1_06, ``make a1-source a1-synth a1-eco a1-own-checks`` at four
threads)::

    [INFO FLW-0972] A1 ECO: 141 touched nets, 84 wires removed, 58 spares used, ...
    [INFO FLW-0977] A1 ECO: antenna round 1, spare_status_diode1 on a1_guard_fire_status ...
    [INFO FLW-0973] A1 ECO: detailed route took 3248 s.
    [INFO FLW-0958] A1 ECO: after routing, 442344 instances, masters, locations and
                    orientations as at the start.

A1's own checks passed: the front-end XOR equal on 10 layers, the pivot
stage with the guard +0.268 ns at the slow corner (a1_05: +0.726 ns), and
the one net that the extraction splits routed in one piece. The far raw load of
``pivot[15]`` (962 um) is driven through ``spare_c15_r05_mux1``. A1's
sign-off had not run when this record was written.
