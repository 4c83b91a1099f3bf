.. ----------------------------------------------------------------------
.. route_25.rst
.. Base flow rebuilt, and A0 as an ECO on it
.. ----------------------------------------------------------------------

=======================================================
Run route_25: Base Flow Rebuilt, and A0 as an ECO on It
=======================================================

route_25 is ``make NUM_CORES=8 finish`` of commit 426ec93 from an empty
build folder, alone on the machine, followed by the A0 ECO of this commit
(``make NUM_CORES=8 a0-final``, ``flow/eco.mk``). Its flow inputs equal
route_23's, yet it did not repeat route_23: the repair after routing
resized 53 cells and swapped 20 pins (route_23: 43 and 16) and routed
2,449 nets again (2,381). Which input or state differs was not found.

1 Base Flow
===========

The stages took 2 h 10 min (7,821 s by the flow's own count), 66 minutes
of them in the detailed route and 24 in the repair after routing, which
ended at -0.002 ns on the flow's own extraction. The sign-off command,
run on the base database with ``--only parasitics,slack,clocks,electrical``
(output ``build/sig_base``), read::

    OPEN  parasitics   spare_c19_r00_low0 split (1 of 124,832 loaded nets)
    OPEN  slack        setup/func/slow: -0.095 ns, u_ldl.g_mul[0].u_mul.p_carry[11] to
                       u_ldl.partial_w_i[22]; 6 of 20,944 endpoints miss
    OPEN  clocks       port_skew/func/slow/core_clk: 0.872 ns, spare_c00_r00_flop at 4.694,
                       mean 3.822; 76 of 488 port registers over; typical 0.562 ns
    PASS  electrical   19 of 19

Hold was +0.036 ns at the fast corner. Of route_23's three split spare
tie nets, only ``spare_c19_r00_low0`` was split here.

2 ECO
=====

The ECO has four stages, each saving its database in a flow variant of
its own (section 10.8 of the specification):

.. table:: A0 ECO stages on route_25

   =========  =====================  ============================================================
   Variant    Script                 Result
   =========  =====================  ============================================================
   eco        ``a0_eco_edit.tcl``    8 chain ends moved off gated spare flops (chains 0, 1, 2,
                                     13, 14); 31 level-7 buffers moved up a level and halfway to
                                     their leaves, 14 parents and 103 leaves sized up; 206 nets
                                     routed again, no violation
   eco        ``a0_eco_size.tcl``    own extraction: setup -0.096 to +0.066 ns, hold -0.062 to
                                     +0.080 ns; 22 buffers added; 70 nets routed again
   a0_r1      ``a0_eco_final.tcl``   sign-off parasitics of eco: setup -0.115 to +0.052 ns by
                                     5 cells sized and 12 pin swaps; 36 nets routed again
   a0         ``a0_eco_final.tcl``   sign-off parasitics of a0_r1: setup -0.013 to +0.083 ns by
                                     7 cells sized; 41 nets routed again
   =========  =====================  ============================================================

On the flow's own extraction the edit took the latest port register from
0.641 to 0.445 ns after the mean (derated, slow corner), and the sign-off
command then read a port skew of 0.424 ns (limit 0.5 ns) on the eco
variant (output ``build/sig_eco``).

The flow's own extraction and the command's disagree on the solver path
from ``u_ldl.g_mul[0].u_mul.p_carry[11]``: on the eco variant the flow
read +0.188 ns unscaled (+0.066 ns with its slow-corner scale of 1.12)
where the command read -0.115 ns, its wire capacitances about 17% above
the flow's (243 against 208 fF on ``place39904``). The last two stages
therefore repair on the command's own parasitics. After the first, the
rerouted nets took 0.065 ns from other endpoints of the same register
(-0.013 ns at ``u_ldl.w_a_held_i[9]``), so the second keeps a margin of
0.1 ns.

Each stage ends with ``eco_route_checks`` (``flow/a0_eco_lib.tcl``):
no routing or antenna violation and no net with a driver and a load
left without a wire. It was seen to fail once, on A0's final database
with the wire of one net removed (FLW-0821, one net without a wire).
The edit stage's own guards stopped its first try on this build, when
the fillers that it removes counted as removed instances (FLW-0813),
and the stage was mended to count after the fillers are removed. The
read-back of each edited scan chain (FLW-0806, FLW-0815) was not seen
to fail; the own scan checks traced and shifted the new chains.

The picture of A0's final database is ``route_25.png``.

3 Release Runs
==============

Both revisions were judged at the release bars (``signoff run --release
-j 10``, outputs ``build/release_a0`` and ``build/release_a1``), A1 while
A1's own checks ran. A release lets no pending row stand, so the open
size item alone makes it fail. A0's run took 1,273 s and peaked at
30.8 GB of its own processes (the tiled DRC, IR tiles and the LVS
extraction together). Its verdict line was::

    SIGNOFF FAIL clogher_odm (not signed off): 26 passed; failed: size, parasitics, slack, record;
    not applicable: frozen, rebuilt, levels, faults

* size: 91,770 cells (at most 48,000), the locked open item;
* parasitics: ``spare_c19_r00_low0`` split by the command's extraction
  at every corner, its routing in one piece (``make check-rc-split``);
* slack: -0.027 ns at the slow corner, ``u_ldl.g_mul[0].u_mul.p_carry[11]``
  to ``u_ldl.w_a_held_i[9]``, 2 of 20,944 endpoints, 0.044 ns in all. The
  path's worst stage is ``u_ldl.u_w_add_i/_528_`` (``sg13g2_xor2_1``),
  0.70 ns into 61 fF towards the repair buffer ``place32670``;
* record: cell area (1.789e6 against 1.829e6 um2), power (103.13 against
  133.78 mW) and wire length (7.55e6 against 7.38e6 um) outside 2% of
  release 1.0's rows.

.. table:: Release runs of route_25

   ==========================  ========================  ========================
   Figure                      A0 (``clogher_odm``)      A1 (``clogher_odm_a1``)
   ==========================  ========================  ========================
   Setup, slow corner          -0.027 ns (2 endpoints)   -0.027 ns (2 endpoints)
   Hold, fast corner           +0.071 ns                 +0.072 ns
   Port skew, core_clk         0.424 ns                  0.424 ns
   Clock-pin slew              107 ps                    107 ps
   IR drop                     0.42% (5.1 mV)            0.42% (5.1 mV)
   Power, workload             103.13 mW                 103.13 mW
   Workload energy             48,632 nJ                 48,633 nJ
   Mutants, all and control    93.3%, 75.0%              93.3%, 75.0%
   Lines, branches             98.95%, 98.38%            98.95%, 98.19%
   LVS                         12 of 12 items            12 of 12 items
   DRC (590 rules)             0 markers                 0 markers
   Checks passed               26                        26
   ==========================  ========================  ========================

4 Own Checks
============

``make -k own-checks`` on A0 passed every check: scan trace (10,462 flops
on 16 chains, the new chain ends included) and shift, both resets,
TopMetal2, the pivot reserve (3.630 ns against 3.0 ns), split nets (one
net, routed in one piece), the final floorplan (17 of 17: spare count
3.95%, reach 55.7 um, guard group, link stages, chains) and the starting
utilization (52.1%).

A1 was built with ``make a1-eco A1_THREADS=4`` from A0's a0 variant: 57
spare cells used, 137 nets touched, every instance's master, place and
orientation as at the start before and after routing. ``make -k
a1-own-checks`` passed: pivot stage +0.925 ns with the guard (reserve
0), one split net routed in one piece, front-end XOR equal on 10
layers, the spare note (unchanged: 57 used) and the guard bench's five
runs. A1's release run took about 1,500 s and peaked at 30.2 GB. Its
verdict line was::

    SIGNOFF FAIL clogher_odm_a1 (not signed off): 26 passed; failed: size, parasitics, slack,
    electrical, record; not applicable: rebuilt, levels, faults

Besides A0's four, ``electrical`` failed at the slow corner in both
modes: ``spare_c05_r05_mux0/X``, the grid spare ``sg13g2_mux2_1`` that
A1's ECO takes for the net ``a1_guard_fire_status`` (one load, the
STATUS cluster), drives 311.9 fF against the limit of 300 fF. In a1_10
on route_23 the same edit passed; the net's routing differs here.

5 Next Work
===========

* A third repair round that moves a repair buffer to a weak driver
  (``flow/weak_drivers.tcl``) before sizing, for the xor2_1 stage of the
  failing path, and routes the touched nets with the router's guides;
* an A1 edit that takes the guard's STATUS bit through a spare buffer or
  a nearer spare, for the 311.9 fF net;
* a run with ``--record`` of each revision, for ``runs/signoff.csv``, and
  the full sign-off with the 862 rules of the decks.
