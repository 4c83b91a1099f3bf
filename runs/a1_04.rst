.. ----------------------------------------------------------------------
.. a1_04.rst
.. Revision A1 on route_07, far raw pivot load through a spare mux
.. ----------------------------------------------------------------------

==================================================================
Run a1_04: Revision A1 on route_07, a Spare Repeater for pivot[15]
==================================================================

This run is ``make a1-eco A1_THREADS=4`` of commit 0e45059's
``flow/a1_eco.tcl`` on route_07's final database (the A1 netlist of
route_07's checkout), followed by ``signoff run`` of A1 with every check
but ``drc`` and ``record`` (``--only``, output in its own folder) and
``make -k a1-own-checks``. It was run to try the repair of a1_03's load
miss before the next full run, and it decided that repair.

1 Cause and Fix
===============

In a1_03 the ECO took the raw-pivot load ``_338896_/B`` (1.37 mm east of
the register) off the A0 buffer chain ``place48813`` - ``place48812``,
which carries the guarded value in A1 because its other far load
(``_339720_/B``) reaches the normalizer, and hung it on the pivot
register's own net: 350.3 fF against 300. A first change that kept such a
mixed chain on the side of its farthest load was tried and stopped before
routing: for ``pivot[15]`` both sides have a load over 1.1 mm away
(raw 1,363 um, guarded 1,177 um), so it only moved the miss to the guard
mux.

The change kept: a mixed chain stays on the guarded side, and a raw load
that it drops, when over 400 um from the register, is driven through the
nearest free mux of the spare grid to the midpoint, whose select and
second input stay on their tie cell, so that it passes A0. The ECO logged
``_338896_/B of pivot[15] driven through spare_c12_r04_mux0 (1363.0 um
from the register)``.

2 ECO
=====

43 spares used (a1_03: 42 and one diode), 100 touched nets, 58 wires
removed, every instance on its master, place and orientation before and
after routing. The detailed route ended with no violation after four
passes (411, 122, 122, 0) in 1,366 s, and no net broke the antenna rule,
so no diode was joined.

3 Sign-off and Own Checks
=========================

The checkout of this run keeps route_07's ``signoff/pending``, so four
checks printed FAIL only because a pending row of theirs (antenna,
parasitics, frozen, electrical) had nothing under it any more; no item of
those checks failed.

.. table:: Sign-off of a1_04 (without drc and record)

   =============  ===========  ==================================================================
   Check          Result       Figure or cause
   =============  ===========  ==================================================================
   electrical     pass         ``u_ldl.pivot[15]`` 196 fF (a1_03: 350.3); the repeater's net 170 fF
   antenna        pass
   parasitics     pass         no net split
   frozen         pass         placement, base layers, clock tree, pins and outline as in A0
   equiv, bench   pass         and coverage, mutants, gatesim
   goals          pass         6 of 6 items (cells added, removed, resized and moved: 0)
   slack          open         setup -0.281 ns, 51 endpoints, A0's misses; hold met
   clocks         pass
   ir, power      pass
   routing, lvs   pass         LVS 12 of 12 items
   rtl            pass
   drc, record    not run      left out of this run
   pivot stage    pass         1.286 ns of setup slack with the guard in it (``make check-pivot``)
   XOR            pass         10 front-end layers equal (``make a1-xor``)
   rc split       pass         no net split among 124,293 nets
   =============  ===========  ==================================================================

The path through the repeater, ``u_ldl.pivot[15]`` to
``u_ldl.nm1_wdata[55]``, has 2.954 ns of setup slack at the slow corner
(slew 1.24 ns at the register, 1.08 ns at the mux). The spare note of
this run counted 43 used, 5,798 free and the farthest point 63.2 um from
a spare flop and gates.
