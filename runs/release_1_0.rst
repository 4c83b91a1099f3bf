.. ----------------------------------------------------------------------
.. release_1_0.rst
.. Release runs of both revisions
.. ----------------------------------------------------------------------

======================================
Release 1.0: Release Runs of A0 and A1
======================================

Release 1.0 is the design at commit 87e5e1d. Both revisions were judged
at the release bars (``signoff run --release``) in the project's checkout
at that commit, on the build of run route_17. route_17 is ``make
NUM_CORES=8 signoff`` in a clean clone of commit 4ab3ae6
(``route_17.rst``). It built A0 from the RTL to GDS, A0's views, A1 from
the patched RTL and A0's final database with the metal-only ECO, A1's
views, A0's full sign-off (SIGNOFF PASS) and the own checks of both
revisions. The commits from 4ab3ae6 to 87e5e1d change the README, the
integration notes, the run records, the list of A1's own checks in the
Makefile and the spare note with its generator. None of them is an input
of the flow or of sign-off.

1 Release Bars
==============

A release runs every check and lets no pending row stand, and the
pending list held no row. Three things differ from a full run. The
mutant and coverage scores count the design's own bench alone, so the
guard bench of A1, an extra bench of its configuration, does not count.
``lock`` compares the limits files with the locked ones, which a clone
outside the checkout cannot do. The DRC leaves out the kit's extra rules
for a design of over 10,000 cells (590 rules run, against 862 in a full
run); section 4 gives the full runs that include them.

A1's own bench is A0's bench on the patched RTL without the cases
illcond and fade16, whose expected outputs are A0's. At A1's release it
caught 27 of 30 mutants, one fewer than in a full run: the mutant of
``u_estimator.scale`` bit 15 stuck at 1 is caught only by the guard
bench. This is a weakness of A1's own bench.

2 Results
=========

Two pairs of release runs were made, each pair one revision after the
other. The first pair judged commit eacc74a on an otherwise idle machine,
and both ended in SIGNOFF PASS (A1 in 1,638 s, A0 in 1,456 s). Two
changes followed, which the first pair had shown: ``make signoff`` did
not run A1's guard bench, which a release does not run either, and the
spare note's reach left out six free spare flops that A0 had sized up
(section 3). The second pair judged the release commit 87e5e1d beside the
extra DRC rules of A1's full run::

    PASS  lvs          12 of 12 items passed, 1564 s
    PASS  drc          3 of 3 items passed, 1580 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS clogher_odm_a1: 31 passed; not applicable: rebuilt, levels, faults

    PASS  lvs          12 of 12 items passed, 1421 s
    PASS  drc          3 of 3 items passed, 1452 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS clogher_odm: 30 passed; not applicable: frozen, rebuilt, levels, faults

A1's run took 1,604 s and A0's 1,470 s. Every figure of the second pair
equals the first pair's, but for the time of the RTL simulation. The
table gives the main figures.

.. table:: Release runs of release 1.0

   ==========================  ========================  ========================
   Figure                      A0 (``clogher_odm``)      A1 (``clogher_odm_a1``)
   ==========================  ========================  ========================
   Setup, slow corner          +0.025 ns                 +0.024 ns
   Hold, fast corner           +0.059 ns                 +0.060 ns
   Port skew, link             0.374 ns                  0.374 ns
   Clock-pin slew, typical     112 ps                    112 ps
   IR drop VDD, VSS            1.17%, 0.11%              1.17%, 0.11%
   Power (workload, typical)   133.8 mW                  133.8 mW
   Mutants, all and control    96.7%, 75.0%              90.0%, 75.0%
   Lines, branches             98.7%, 97.6%              98.6%, 97.0%
   Frozen against A0           n/a                       9 of 9 items, 0 changes
   ECO                         n/a                       0 cells added, removed,
                                                         resized or moved;
                                                         201 nets routed again
   LVS                         12 of 12 items            12 of 12 items
   DRC (590 rules)             0 markers                 0 markers
   ==========================  ========================  ========================

Both runs note that density was not checked (``decks.density`` is not
set) and that the SRAMs are black boxes in DRC and LVS. ``rtl`` rests one
compare point of 32,011 (``u_estimator.u_divider.magnitude[39]``) on
20,000 random cycles instead of a proof, in every run.

3 Own Checks
============

route_17 ran every own check of both revisions (``route_17.rst``,
section 2). Two were added or mended after it.

A1's guard bench (``make a1-guard``) is now one of A1's own checks in
``make signoff`` (commit 337ee16). Its five runs passed in a clean clone
of that commit: the cases with a pivot of zero, below zero and
saturated, the guard held off while the strobe is low, the STATUS bit
read and cleared over AHB, each reset, and a clear that meets a set.

The spare note took as spare flops only those of the single-strength
master, so six free spare flops that the repair had sized up in A0 were
left out of its reach, which read 65.6 um at (2,410, 973) um after A1.
Counted by name (commit 87e5e1d), as A0's own spare check counts them,
the note written from route_17's A1 database gives 59 spares used, 5,782
free and a reach of 55.7 um, equal to A0's.

4 Full Runs with the Extra Rules
================================

A0's full sign-off in route_17 ran all 862 rules of the kit's decks with
no marker (10,526 s). A1's full sign-off on the same build, in the
checkout of commit eacc74a, was started after the first pair of release
runs (output ``build/signoff_a1``), and ran beside the second pair. It
ended in SIGNOFF PASS in 9,657 s, its DRC with no marker on any of the 862
rules::

    PASS  lvs          12 of 12 items passed, 1622 s
    PASS  drc          3 of 3 items passed, 9640 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS clogher_odm_a1: 31 passed; not applicable: rebuilt, levels, faults

Its figures equal the release runs' but for the mutant and coverage
scores, which count the guard bench as well: 93.3% of all mutants
(75.0% of control), 98.7% of lines and 97.6% of branches.

5 Density
=========

The kit's density deck is not part of either sign-off run. It was run
once by hand on route_17's A0 GDS (970 s), to give the chip's fill a
starting point. The block carries no density fill, so every metal and
Activ falls below the kit's minimum, as the table shows.

.. table:: Density of A0 without fill

   ===========  ===========  ===============
   Layer        Density (%)  Kit's range (%)
   ===========  ===========  ===============
   Activ        34.19        35 to 55
   GatPoly      17.68        at least 15
   Metal1       30.20        35 to 60
   Metal2       15.29        35 to 60
   Metal3       24.87        35 to 60
   Metal4       13.05        35 to 60
   Metal5       17.54        35 to 60
   TopMetal1    11.98        25 to 70
   TopMetal2    0.00         25 to 70
   ===========  ===========  ===============

The deck also marked 60 local windows (M2Fil.h, M3Fil.h, M4Fil.h and
M5Fil.h) below the minimum. TopMetal2 belongs to the chip grid.
