.. ----------------------------------------------------------------------
.. route_37.rst
.. Layout of the tail-store RTL, repair after routing mended
.. ----------------------------------------------------------------------

=================================================================
Run route_37: Layout of the Tail-Store RTL, Repair after Routing
=================================================================

route_37 is the flow of commit 903c63e from an empty build folder:
``make NUM_CORES=8 cts``, then ``make NUM_CORES=14 finish`` from the
saved clock-tree database. Its flow inputs up to the detailed route are
those of route_34 and route_35. The repair after routing was then run
again from the saved detailed route with the two mends of this commit.

1 Global and Detailed Route
===========================

Synthesis, placement and the clock tree took 33 minutes at 8 threads.
The global-route stage repeated route_34 and route_35 line for line, 69
and 1 cells moved across the edge banks, and ended at::

    worst slack max -0.838      worst slack min -0.020      tns max -6.248

with 0 overflow, 40 minutes in. The detailed route at 14 threads reached
0 violations in 4,754 seconds, found 38 antenna violations, put in 54
diodes and ended at 0 violations and 0 antenna violations after one
more round, 1 h 38 min for the stage (route_34 at 8 threads: 3 h 06 min).

2 Repair after Routing
======================

On the flow's own extraction the routed database read::

    worst slack max -1.522      worst slack min 0.015      tns max -29.555

The repair sized 234 cells and swapped 178 pins, to -0.809 ns at 19
endpoints (endpoint TNS -3.8 ns), the worst still
``u_estimator.level1[3][32]``. It then routed 3,608 touched nets again,
and the detailed route did not settle: 13,079 violations after its
first pass, 887 after six passes and 711 after thirteen, each late pass
10 to 20 minutes long on one thread. It was stopped there.

A copy of the stage on the same database, with the detailed route cut
after six passes, gave 887 markers: 788 shorts, 95 metal spacing and
4 cut spacing, 777 of them on Metal4, 773 with VDD or VSS and 53 with an
SRAM, inside or at the ends of ``fb3``, ``fb2`` and ``fb0``::

    violation type: Short
        srcs: inst:fb3.u_macro net:net1873
        bbox = (2700.9850, 508.9400) - (2701.0800, 517.1200) on Layer Metal4

Several of the nets with the most markers now crossed a bank. ``place37446`` had stood at
(2,185, 1,176) um beside its driver above ``fb2`` and was at (2,185,
929) um below it after the repair; ``place37478`` crossed ``fb0`` and
``place43783`` and ``place40852`` crossed ``fb3`` in the same way. The
stage sources ``flow/route.tcl`` for the router's settings, and since
the bank-side pass was added to that file it also ran on the routed
database: it moved 19 routed cells to the side of most of their pins,
and the nets to their drivers then had to cross the bank, where only
Metal5 is free and the first route had taken it. The A0 ECO stages and
A1's metal-only ECO source the same file. The pull of buffers to
single-strength drivers (``flow/weak_drivers.tcl``) also moved
``wire55358`` above ``fb3`` to its driver below, and it took repair
buffers at their largest size as single-strength drivers, stacking the
repeater chain ``wire55123`` to ``wire55126`` (up to 488.8 um) on one
place.

3 Fix
=====

The repairs and ECOs on a routed database now source
``flow/routed_settings.tcl``, which holds the router's settings, the
legalization limit, the bank sides' record and the release of the spare
flops, without the bank-side pass. The pull of buffers leaves out buffer
drivers and any buffer across a bank from its driver. Both files are
inputs of the repair stage (``flow/stages.py``), so the global and
detailed route were kept. With the first mend alone the repair again
reached -0.809 ns, moved 29 buffers, routed 3,505 nets again and came to
577 violations after five passes, still slowing down, so it was
stopped and the stage started again with both.

With both mends the repair reached -0.809 ns again, moved 27 buffers
and routed 3,503 nets again, but its detailed route did not settle
either: 11,168 violations after the first pass, 663 after five passes
and 574 after ten, each late pass again several minutes long. It
was stopped there, so the two mends are not enough. Of the 48 signal nets
in the probe's markers, 18 are tie nets, most of them of
``fb3``'s mask and test inputs, whose ties the repair had moved from
where the first route had joined them (the tie pass moved 2,712 ties in
this stage). That the tie moves cause the rest is reasoned from the
probe and was not tested. The next run keeps the routed ties in place
or routes the touched nets with guides kept off the SRAMs.

The table below gives the figures of route_37.

.. table:: route_37

   =====================  ===========  ==========  ============  ============
   Figure                 global rt.   det. route  first repair  both mends
   =====================  ===========  ==========  ============  ============
   worst setup (ns)       -0.838       -1.522      -0.809        -0.809
   TNS (ns)               -6.248       -29.555     n/a           n/a
   worst hold (ns)        -0.020       +0.015      n/a           n/a
   violations             n/a          0           711           574
   =====================  ===========  ==========  ============  ============

The detailed-route figures are the flow's own extraction, with its
slow-corner scale of 1.12. Not run on this database: the A0 ECO, A1 and
the release runs.
