.. ----------------------------------------------------------------------
.. route_38.rst
.. Layout of the tail-store RTL, repair after routing reworked
.. ----------------------------------------------------------------------

=====================================================================
Run route_38: Layout of the Tail-Store RTL, Repair after Routing
=====================================================================

route_38 is the flow of commit 73ce3b8 from an empty build folder on a
new machine: ``make NUM_CORES=8 cts``, then ``make NUM_CORES=14 finish``.
The repair after routing (stage 5_3) was then mended three times and run
again from the saved detailed route, each time with the commit named
below, and the A0 ECO ran on its last state (commit cc8fb16) with the
sizing stage of commit 1bbce30.

1 Global and Detailed Route
===========================

Synthesis, placement and the clock tree took 27 minutes. The
global-route stage (838 s) repeated route_34 to route_37 line for line::

    worst slack max -0.838      worst slack min -0.020      tns max -6.248

with 0 overflow. The detailed route (2,325 s for the stage) reached 0
violations in eleven passes, put in 54 diodes and one more, and ended
with 0 violations and 0 antenna violations. On the flow's own extraction
(slow-corner scale 1.12) the routed database read::

    worst slack max -1.559      worst slack min 0.007       tns max -30.990

route_37 read -1.522 ns on the same flow inputs with its older machine;
its detailed route took 1 h 38 min.

2 Repair after Routing
======================

The table below lists the runs of the stage.

.. table:: Repair after routing on route_38

   ======  ========  ===================================  ==========================================
   Try     Commit    Change                               Result
   ======  ========  ===================================  ==========================================
   1       73ce3b8   ties moved only on nets over a       16 nets over a limit, 0 ties moved; 285
                     slew or load limit                   cells sized, 227 pins swapped, -0.875 ns
                                                          estimated; 1,079 nets routed again, 0
                                                          violations after five passes; 3 antenna
                                                          nets, 5 diodes, then DRT-0352
   2       0c13c08   antenna rounds with                  as try 1, then the antenna round routed
                     ``-allow_congestion``                clean: 0 violations, 0 antenna
                                                          violations, 18.5 min
   3       (trial)   guides of every touched net that     142 nets; 207 violations after 13 passes,
                     leaves its pins' box by 20 um        stopped
                     replaced by that box
   4       (trial)   as 3, only where the guides run      13 nets; 139 violations after 11 passes,
                     over 100 um beyond the box           stopped
   5       (trial)   crossing nets held, guides as 4      1,125 nets, 0 violations; -2.986 ns
   6       d6edb75   crossing nets held, full layer       1,125 nets, 0 violations; -2.502 ns,
                     capacity in the incremental route    TNS -26.207 ns, hold -0.039 ns
   ======  ========  ===================================  ==========================================

Tries 3 to 6 ran on a copy of the stage in build folders of their own,
tries 5 and 6 side by side at 7 threads. Their figures after the route
come from an extraction of the stage's database in a session of its own,
with the flow's scale of 1.12, read by the flow's own constraints.

Try 1 moved no tie, against 2,712 in route_37, and routed 1,079 nets
again where route_37 had 3,503. Its detailed route settled in five
passes (6,275, 959, 855, 10, 0 violations). Its antenna round then
stopped::

    [INFO GRT-0015] Inserted 5 diodes.
    [ERROR DRT-0352] Input route guides are congested.

The incremental global route of the stage ends with congestion, which it
allows, but ``repair_antennas`` routed the diode nets without that
allowance and marked their guides congested. With the flag (try 2) the
round routed clean, and the stage, the last steps and the GDS ended.

The A0 ECO's first stage on that database then read -6.225 ns after its
edits, and the base final database, read with its own extraction,
-5.127 ns. The repair's estimate of -0.875 ns had been made before its
nets were routed again. Of the nets routed again, three had gained over
0.25 pF of wire, and 25 over 50 fF:

.. table:: Nets that gained the most wire in try 2

   ==========================================  ==============  =============
   Net                                         before (pF)     after (pF)
   ==========================================  ==============  =============
   ``u_estimator.g_level1[3].u_add/_107_``     0.039           0.527
   ``_066527_``                                0.106           0.413
   ``net55148``                                0.055           0.314
   ==========================================  ==============  =============

The first has three pins within 100 um of each other above ``fb3``, yet
its new guides ran down the channel east of the bank, along band C and
back. The other two cross ``fb3`` at its east end. The incremental
global route counts every kept guide as used, found the estimator's
region full (GRT-0115, routing finished with congestion) and sent the
touched nets far round.

Confining the detoured nets to their pins' box (tries 3 and 4) left the
detailed route stuck, because the box of a net across the bank holds
only Metal5 over the SRAM. Holding the cells of every net whose pins lie
on both sides of an edge bank (622 cells) keeps those nets out of the
repair, and the full layer capacity lets the incremental route take the
local nets the short way. With both (try 6) no net gained over 80 fF.

The repair still leaves the worst endpoint below where it started
(-1.559 to -2.502 ns), while TNS improves from -30.990 to -26.207 ns.
The worst path, ``u_estimator.product_carry[1][99]`` to
``u_estimator.level1[3][31]``, is captured 0.64 ns earlier than it is
launched, and single-strength gates with no larger cell in the library
(``xnor2_1`` at 1.268 ns of slew) drive 50 to 100 fF inside the adder of
``u_estimator.g_level1[3]``, which placement split across ``fb3``
(``runs/route_35.rst``). The repair's own estimate (-0.875 ns) does not
predict the routed result there.

3 Sign-off Figures of the Base Database
=======================================

The sign-off command read the base flow's final database with
``--only parasitics,slack,clocks,electrical`` (output ``build/sig_base``)::

    FAIL  electrical   11 of 19 items passed
          fail slew/func/slow_1p08V_125C: 4 pins over; worst
               u_estimator.product_carry[1][138]$_DFF_P_/D 2.565 ns (at most 2.507)
          fail capacitance/func/slow_1p08V_125C: 2 pins over; worst place46978/X
               396.4 fF (at most 300), u_estimator.g_level1[3].u_add/_557_/Y 374.7 fF
    PASS  parasitics   3 of 3 items passed
    OPEN  slack        35 of 36 items passed
          fail setup/func/slow_1p08V_125C: -2.502 ns, u_estimator.product_carry[1][99]
               to u_estimator.level1[3][31]; 49 of 29474 endpoints miss, by 26.2 ns in all
    FAIL  clocks       13 of 16 items passed
          fail port_skew/func/slow_1p08V_125C/core_clk: 1.0529 ns (at most 0.5),
               spare_c00_r00_flop/CLK at 5.025, mean 3.973; 139 of 489 port registers over

Its setup figure equals the flow's own extraction of the repair's
database, and hold was +0.006 ns. No net was split by the command's
extraction, so the pending row of A0's parasitics, a fault of the command
on route_23 and route_25, is closed. The port skew and the first chain
ends are what the A0 ECO's edit stage is for.

4 A0 ECO
========

The ECO's edit stage moved nine chain ends off gated spare flops, moved
36 level-7 buffers of the register tree up a level (15 parents and 125
leaves sized up), routed 242 nets again with no violation and read, on
the flow's extraction::

    worst slack max -2.531      worst slack min -0.192      tns max -26.807
    487 port registers at most 0.501 ns from the mean, 285 more than 0.30 ns late

Its sizing stage first stopped on the stale guides of the first route::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_259879_/Y'
    and net '_030027_' at grid (2761200, 356400): found route to 2 pins, expected 4

The repair after routing now writes its guides and the ECO starts from
them (commit cc8fb16). The stage then stopped in the same way on
``u_ldl.g_mul[1].u_mul.b[7]`` (3 of 7 pins), a net that an earlier repair
had resized, so setup is repaired there by sizing and pin swaps only.
It added 59 hold buffers, left one scan input 0.068 ns short of hold on
its own estimate and routed 636 nets again with no violation. On the
sign-off command's parasitics the result read::

    worst slack max -1.842      worst slack min 0.045       tns max -19.673

The first repair round on the command's parasitics (variant ``a0_r1``,
margin 0.05 ns) resized 50 cells and routed 374 nets again with no
violation. The command then read that database with
``--only slack,clocks,electrical,parasitics`` (output ``build/sig_a0r1``)::

    OPEN  electrical   11 of 19 items passed
          fail slew/func/slow_1p08V_125C: 3 pins over; worst _230403_/A 2.546 ns
          fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
               u_estimator.g_level1[3].u_add/_557_/Y 385.4 fF (at most 300)
    PASS  parasitics   3 of 3 items passed
    OPEN  slack        35 of 36 items passed
          fail setup/func/slow_1p08V_125C: -1.4549 ns, u_estimator.product_sum[1][136]
               to u_estimator.level1[3][32]; 40 of 29474 endpoints miss, by 16.13 ns in all
    FAIL  clocks       16 of 17 items passed
          fail pending/*: nothing fails under the pending row clogher_odm:clocks

Hold was +0.064 ns, and the port skew met its limit, so the clocks row
was taken out of the pending list. On this database's netlist the
enable bench passed its 8 runs (``tests/bench/run_extra.sh`` with the
netlist, 8.6 s a run at most), and the command's netlist bench
(``--only gatesim``, output ``build/sig_gatesim``) passed 24 of 24
items, every run of the top-level bench on the synthesized and this
netlist from three random starts and from all ones, the run with the
cases ``clean_trials`` and ``strong_tail`` among them.

The last round (variant ``a0``, margin 0.1 ns) read -1.455 ns and
+0.064 ns on those parasitics and estimated -0.803 ns after its sizing,
but legalization, with every unchanged cell held, found no site for two
of the resized flip-flops::

    [INFO DPL-0035]  u_fft.g_lane\[1\].u_lane.g_mul\[2\].u_mul.p_sum\[31\]$_DFF_P_
    [INFO DPL-0035]  u_estimator.product_sum\[1\]\[142\]$_DFF_P_
    [ERROR DPL-0036] Detailed placement failed.

A0 therefore has no final database in this run. A1's metal-only ECO and
the release runs did not run. The round has to give a resized flip-flop
that finds no site its old size back and legalize again. The setup miss
itself stays with the placement of the adder's cone across ``fb3``, which
only a new placement can move, about 1.5 hours to GDS on this machine. Not checked on any database of this run:
spares, energy, IR drop, LVS, DRC and the front-end XOR.

.. table:: route_38

   =====================  ==========  =============  ==========  ============  ============
   Figure                 det. route  repair (base)  ECO edit    ECO sizing    ECO round 1
   =====================  ==========  =============  ==========  ============  ============
   worst setup (ns)       -1.559      -2.502         -2.531      -1.842        -1.455
   TNS (ns)               -30.990     -26.207        -26.807     -19.673       -16.134
   worst hold (ns)        +0.007      -0.039         -0.192      +0.045        +0.064
   violations             0           0              0           0             0
   =====================  ==========  =============  ==========  ============  ============

The first three columns are the flow's own extraction with its scale of
1.12 at the slow corner, the last two the sign-off command's parasitics.
On the base database the command itself read -2.502 ns and +0.006 ns.
