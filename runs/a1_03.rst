.. ----------------------------------------------------------------------
.. a1_03.rst
.. Revision A1 on route_07, antenna repaired with a spare diode
.. ----------------------------------------------------------------------

==============================================================
Run a1_03: Revision A1 on route_07, Spare Diode for an Antenna
==============================================================

This run is the A1 part of ``make NUM_CORES=8 signoff`` in route_07's
checkout: the patched RTL and its synthesis, the ECO on route_07's final
database, A1's views and its sign-off. A1's own checks were also run by
hand with ``make -k a1-own-checks`` while the decks of both revisions
were still running, so that their results were known before this record
was written.

1 ECO
=====

The edits used 42 spare gates and flops and touched 98 nets, with every
instance on its master, place and orientation before and after routing.
The detailed route of the touched nets ended with no violation after four
passes (387, 127, 127, 0). One net broke the antenna rule, ``net48805``
at ``_339720_/B``, the same net and pin as in a1_02. The antenna round
joined the spare diode of cluster c18_r04, 19.2 um from that pin, and
routed the net and the diode's tie net again. Two passes (30, 0) ended
with no violation and no antenna net. The detailed route took 1,619 s in
all.

The diode round was first tried on route_06's database, with two diodes
put in place of filler cells beside the two pins that broke the rule in
a1_02 (a test only, not kept). It mended both nets in one round.

2 Sign-off and Own Checks
=========================

The sign-off run was killed by the kernel's out-of-memory killer (its
process at 11.6 GB) after its ``power`` check, while the decks of both
revisions, a ``--record`` run of A0 and CI ran beside it. ``ir``,
``routing``, ``rtl``, ``lvs`` and ``goals`` were then run again alone with
``--only``. The decks were not started again, and ``goals`` could not be
judged there, since it reads figures of ``bench`` and ``frozen``. The
following table gives A1's results.

.. table:: Sign-off of a1_03

   =============  ===========  ==================================================================
   Check          Result       Figure or cause
   =============  ===========  ==================================================================
   antenna        pass         (a1_02: two nets over the Metal3 ratio)
   parasitics     pass         no net split
   frozen         pass         placement, base layers, clock tree, pins and outline as in A0
   equiv, bench   pass         the patched RTL and its netlist
   clocks         pass
   electrical     open         ``u_ldl.pivot[15]`` drives 350.3 fF at the slow corner against 300
   slack          open         setup -0.283 ns, 52 endpoints, A0's misses; hold met
   ir             pass         0.51% at the worst rail
   routing, lvs   pass         rerun alone; LVS 12 of 12 items
   rtl            pass         rerun alone
   drc            not run      the first run was killed before its decks ended
   goals, record  not judged   see above
   pivot stage    pass         0.567 ns of setup slack with the guard in it (``make check-pivot``)
   XOR            pass         10 front-end layers equal (``make a1-xor``)
   =============  ===========  ==================================================================

The ``frozen`` check now passes with no exception, since A0 keeps the
pivot strobe register that A1 reads (a1_01 rebuilt a grid spare flop as
the strobe and moved its clock leaf).

The load on ``u_ldl.pivot[15]`` has one cause. In A0 the pivot's sign
bit reaches ``_338896_/B``, 1.37 mm to the east, through the buffer
``place48812``. A1 puts the guard mux in front of that buffer, because
the buffer's other loads take the guarded value, and the raw-pivot load
``_338896_/B`` is moved onto the register's own net, whose wire then
crosses the die. A metal-only change can add no buffer, so the repair is
a spare buffer in A0's guard group for such a load. a1_01 missed the same
way on route_05 (395 fF).

``doc/spares.rst`` was written from A1's final database: 43 spares used
(the diode included), 5,798 free, and the farthest probe 63.2 um from a
free spare flop after A1. The 60 um reach is A0's target, which route_07
meets at 51.8 um.

3 Before and After
==================

The following table compares the last three A1 runs.

.. table:: A1 runs

   ======================  ==============  ==================  ==================
   Figure                  a1_01           a1_02               a1_03
   ======================  ==============  ==================  ==================
   A0 database             route_05        route_06            route_07
   Spares used             43              42                  43 (one diode)
   Touched nets            n/a             97                  98
   Antenna nets            0               2                   0
   Setup WNS               -0.713 ns       not run             -0.283 ns
   Pivot stage slack       +0.318 ns       not run             +0.567 ns
   pivot[15] load          395 fF          not run             350.3 fF
   frozen                  fail            not run             pass
   ======================  ==============  ==================  ==================
