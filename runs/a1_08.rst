.. ----------------------------------------------------------------------
.. a1_08.rst
.. Revision A1 on route_16
.. ----------------------------------------------------------------------

==================================
Run a1_08: Revision A1 on route_16
==================================

This run builds revision A1 on route_16's final database, in the checkout
of route_16 (commit e111bfa): ``make a1-source a1-synth a1-eco`` and the
views, then A1's own checks, and A1's sign-off without the decks
(``--only`` every check but ``drc`` and ``lvs``, output
``build/signoff_a1_nodrc``). The sign-off was run a second time with
``--record`` to write A1's rows of ``runs/signoff.csv``, which were still
those of a1_05 on route_08. A1's decks were not run on this database.

1 ECO
=====

The edits used 58 spare gates and flops and touched 140 nets, 83 wires
removed, with every instance on its master, place and orientation before
and after routing (440,844 instances). The far raw-pivot load
``ANTENNA_95/A`` of ``pivot[15]`` was driven through
``spare_c13_r04_mux0``, 599.6 um from the register. The detailed route of
the touched nets ended with no violation after five passes (569, 156, 124,
4, 0). One net then broke the antenna rule, ``a1_guard_fire_status`` at
``spare_status_aoi/B1``. The antenna round joined ``spare_status_diode1``,
2.4 um from that pin, and passes of 49, 3, 5 and 0 violations ended with
no violation and no antenna net.

2 Sign-off and Own Checks
=========================

The checkout keeps the pending row of ``slack`` written after route_14,
and the record file still held a1_05's figures, so ``slack`` printed FAIL
only because its pending row had nothing under it, and ``record`` failed
only on the recorded setup slack of a1_05 (-0.228 ns). No other item
failed. Both were then mended: the pending row was removed and the second
run wrote A1's figures.

.. table:: Sign-off of a1_08 without the decks

   =============  ===========  ==================================================================
   Check          Result       Figure or cause
   =============  ===========  ==================================================================
   design, bench  pass         and coverage, mutants, gatesim (24 of 24 items)
   equiv, rtl     pass         the patched RTL and its netlist
   frozen         pass         placement, base layers, clock tree, pins and outline as in A0
   goals          pass         no cell added, removed, resized or moved
   antenna        pass
   parasitics     pass         every loaded net at every corner
   electrical     pass         19 of 19 items
   slack          pass         setup +0.024 ns, hold +0.060 ns; the pending row failed alone
   clocks         pass         16 of 16 items
   ir, power      pass         133.8 mW
   routing        pass         6 of 6 items
   record         fail         setup slack recorded as a1_05's -0.228 ns; rewritten by this run
   drc, lvs       not run
   pivot stage    pass         1.144 ns of setup slack with the guard in it (``make check-pivot``)
   XOR            pass         10 front-end layers equal (``make a1-xor``)
   rc split       pass         no net split among 122,742 nets
   =============  ===========  ==================================================================

The spare note ``doc/spares.rst`` was written from this run (``make
a1-spares``): 59 spare cells used (the diode included), 5,782 free. The
farthest probe from a free spare flop is 65.6 um after A1, at (2,410.08,
973.35) um in band A. The note probes every other row band on a 20 um
grid, which is not the probe of A0's own spare check (55.7 um on
route_14, the figure that the budget sets), and the cause of the
difference at that point was not looked into in this run. The note took
as spare flops only those of the single-strength master, and six free
spare flops had been sized up in A0; with every free spare flop counted
(commit after release 1.0), the note gives 55.7 um after A1, as A0's
check does.
