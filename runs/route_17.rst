.. ----------------------------------------------------------------------
.. route_17.rst
.. Clean-checkout sign-off run of A0 and A1
.. ----------------------------------------------------------------------

====================================================
Runs route_17 and a1_09: Sign-off from a Clean Clone
====================================================

route_17 is ``make NUM_CORES=8 signoff`` in a fresh clone of commit
4b77430. The clone was brought forward to commit 4ab3ae6 during its
global route, before any sign-off step read it. The commits between
change only the run records, the spare note, the record file
``runs/signoff.csv`` and the pending list, none of which is an input of
the flow, so the run is the build of 4ab3ae6. a1_09 is revision A1, built
by the same target from route_17's final database.

1 Flow
======

The flow repeated route_14 exactly through the detailed route: the clock
tree database and the routed database ``5_2_route.odb`` are equal byte for
byte to route_14's, and global route read -0.017 ns (TNS -0.022 ns) as
before. The repair after routing then gave the same database as route_16,
whose repair had run on route_14's route with the same commit's scripts::

    [INFO FLW-0985] Sizing repair: 20 cells on nets without a guide held.
    [INFO FLW-0958] Tie cells moved to their load: 2410.
    [INFO FLW-0987] place33217 moved to its driver _273592_, 245.2 um.
    [INFO FLW-0981] Sizing repair: 2421 nets routed again.

The final databases of A0 (``6_final.odb``, and the netlist) and of A1
are equal byte for byte to route_16's and a1_08's. The GDS files differ
from those runs' in 2,364 bytes each, which were not read one by one; the
GDS carries the date of each cell. The flow took 11,279 s from synthesis
to the final report, the detailed route 70 minutes of it and the repair
after routing 32 minutes.

2 Own Checks
============

Every own check of both revisions passed in the target.

.. table:: Own checks of route_17 and a1_09

   =====================  ==================================================================
   Check                  Result
   =====================  ==================================================================
   scan                   16 chains, 10,389 flops, every chain flushed in shift simulation
   reset                  every control output known after both resets (synthesized, final)
   TopMetal2              nothing drawn, 0 TM2.bR violations
   pivot reserve (A0)     3.408 ns against 3.0 ns
   final floorplan        17 of 17, spares 4.00% (5,110 cells, 726 flops), reach 55.7 um
   utilization            51.7% of the core at synthesis
   split nets             none among 122,694 nets (A0) and 122,742 (A1)
   pivot stage (A1)       1.144 ns of setup slack with the guard in it
   front-end XOR (A1)     10 layers equal
   spare note (A1)        59 used, 5,782 free
   =====================  ==================================================================

3 Sign-off
==========

A0's sign-off was the target's own run, started in the background after
A0's views. Every check passed, and every part of the kit's DRC deck
ended with no marker::

    PASS  lvs          12 of 12 items passed, 1689 s
    PASS  drc          3 of 3 items passed, 10526 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS clogher_odm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``lock`` prints N/A in a clone outside the project's own checkout, where
the locked files are not found; the limits files equal the locked ones
(compared by ``cmp`` in the checkout). ``record`` held every figure to
route_16's rows of ``runs/signoff.csv``; setup and hold slack are equal
to route_16's. The
table gives the main figures.

.. table:: Sign-off of route_17

   ==========================  ==================================================================
   Figure                      route_17
   ==========================  ==================================================================
   Setup, slow corner          +0.025 ns, ``u_ldl.g_mul[0].u_mul.p_carry[11]`` to
                               ``u_ldl.w_a_held_i[1]``
   Hold, fast corner           +0.059 ns, a spare flop to a scan input of ``u_fft.pipe[4][20]``
   Slew                        met, worst 0.534 ns at ``hb2.u_macro/A_ADDR[3]`` (limit 0.595 ns)
   Clock-pin slew, typical     112 ps (limit 150 ps)
   Port skew, link             0.374 ns (limit 0.5 ns)
   Routing, parasitics         0 of 122,712 nets open, 0 of 122,694 without parasitics
   IR drop VDD, VSS            1.17%, 0.11%
   Power (workload, typical)   133.8 mW
   LVS                         12 of 12 items, 1,689 s
   DRC                         0 markers, 862 rules, 10,526 s
   ==========================  ==================================================================

The following table gives the time of each part of the DRC deck. The
two long parts ran beside A1's ECO, views and sign-off.

.. table:: DRC parts on route_17

   ===========  ===========  =======
   Part         Time (s)     Markers
   ===========  ===========  =======
   extra0       9,628        0
   extra1       1,113        0
   extra2       1,693        0
   extra3       1,664        0
   extra4       9,125        0
   extra5       947          0
   front        751          0
   back         692          0
   wells        722          0
   ===========  ===========  =======

A1's sign-off was not left to the target, which starts it only after A0's
has ended and would have run past the session. It was started by hand on
the same build with the same configuration (output
``build/signoff_a1_early``) once A1's database existed, with its
processes marked as the first to be killed for memory. With both
revisions' decks and A1's timing checks in memory at once, the kernel
killed A1's sign-off process after its ``routing`` check::

    Out of memory: Killed process 27694 (python3) ... oom_score_adj:1000

A0's run was not touched. Every A1 item that had been judged by then had
passed. The target was then stopped after A1's own checks, so that it
would not start a third deck run, and A1 was signed off in two runs of the
same configuration on the same build: the decks alone (``--only drc,lvs``,
output ``build/signoff_a1_decks``), beside A0's decks, and every other
check once A0's run had ended (output ``build/signoff_a1_nodrc``).

The run of every check but the decks passed all 28 that it judged, with
the figures of a1_08 (setup +0.024 ns, hold +0.060 ns, 133.8 mW), and its
``record`` check held them to a1_08's rows::

    PASS  frozen       9 of 9 items passed, 503 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PARTIAL clogher_odm_a1 (not signed off): 28 passed; not applicable: lock, rebuilt, levels, faults; not run: drc, lvs

LVS passed in the decks run (12 of 12 items, 1,160 s). The DRC of that
run was stopped unfinished with the machine's session, so it judged
nothing. A1 was later signed off on the same build in one run at the
release bars, and judged again in one full run with every rule of the
kit's decks (``release_1_0.rst``).
