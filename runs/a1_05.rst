.. ----------------------------------------------------------------------
.. a1_05.rst
.. Revision A1 on route_08
.. ----------------------------------------------------------------------

==================================
Run a1_05: Revision A1 on route_08
==================================

This run is the A1 part of ``make NUM_CORES=8 signoff`` in route_08's
checkout (commit 0e45059 pulled in before A1 was built): the patched RTL
and its synthesis, the ECO on route_08's final database, A1's views and
its own checks. A1's sign-off was started by the target beside A0's decks
and stopped three minutes in, because both revisions' sign-off
processes and decks would not fit in the machine's 47 GB (route_07's A1
sign-off was killed for that reason, a1_03). It was run again at once
with every check but ``drc`` (``--only``, output ``build/signoff_a1``),
and ``drc`` alone once A0's decks were down to two (output
``build/signoff_a1_drc``).

1 ECO
=====

The edits used 43 spare gates and flops and touched 97 nets, 55 wires
removed, with every instance on its master, place and orientation before
and after routing. The raw-pivot load ``_339007_/B``, 880.7 um from the
pivot register, was driven through ``spare_c12_r03_mux1`` (run a1_04).
The detailed route of the touched nets ended with no violation after six
passes (367, 129, 110, 1, 1, 0). One net then broke the antenna rule,
``net52727`` at ``u_est_clock_gate.u_cell/SCE``, a net that the ECO did
not edit but that the router moved; the antenna round joined
``spare_c23_r10_diode0``, 33.1 um from that pin, and four passes (27, 1,
1, 0) ended with no violation and no antenna net. The detailed route took
1,563 s in all. ``doc/spares.rst`` was written from this run's A1: 44
spares used (the diode included), 5,797 free, and the farthest probe
57.5 um from a free spare flop and gates.

2 Sign-off and Own Checks
=========================

The checkout keeps the pending list written after route_07, so
``electrical``, ``goals`` and ``drc`` printed FAIL only because their
pending rows (a1_03's load miss, goals not judged, decks not run) had
nothing under them any more; no item of any of them failed.

.. table:: Sign-off of a1_05

   =============  ===========  ==================================================================
   Check          Result       Figure or cause
   =============  ===========  ==================================================================
   design, bench  pass         and coverage, mutants, gatesim (24 of 24 items)
   equiv, rtl     pass         the patched RTL and its netlist
   frozen         pass         placement, base layers, clock tree, pins and outline as in A0
   goals          pass         no cell added, removed, resized or moved
   antenna        pass
   parasitics     pass         no net split
   electrical     pass         (a1_03: 350.3 fF on ``u_ldl.pivot[15]``)
   slack          open         setup -0.228 ns, 17 of 20,558 endpoints, A0's misses; hold +0.045 ns
   clocks         fail         A0's three spare flops, 386 ps of clock slew at the typical corner
   ir, power      pass         133.2 mW
   routing, lvs   pass         LVS 12 of 12 items
   record         open         no row for A1 in ``runs/signoff.csv``; written from this run after it
   drc            pass         every deck part with no marker, 8,065 s (run alone, ``--only drc``)
   pivot stage    pass         0.726 ns of setup slack with the guard in it (``make check-pivot``)
   XOR            pass         10 front-end layers equal (``make a1-xor``)
   rc split       pass         no net split among 122,225 nets
   =============  ===========  ==================================================================
