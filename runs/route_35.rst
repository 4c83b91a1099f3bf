.. ----------------------------------------------------------------------
.. route_35.rst
.. Layout of the tail-store RTL, and a split-adder move
.. ----------------------------------------------------------------------

===================================================================
Run route_35: Layout of the Tail-Store RTL, and a Split-Adder Move
===================================================================

route_35 is the flow of commit 903c63e from an empty build folder:
``make NUM_CORES=8 cts``, then ``make NUM_CORES=14 finish`` from the
saved clock-tree database, so that the detailed route had 14 threads.
Its placement and clock tree are those of route_34 (the same 69 and 1
cells moved across the edge banks at the start of the global-route
stage), and its global-route stage repeated route_34 line for line::

    worst slack max -2.435      after the restore
    worst slack max -1.064      after the rebuffer strings
    worst slack max -0.838      worst slack min -0.020      tns max -6.248

1 Cause of the Global-Route Estimate
====================================

The worst endpoints of route_33 and route_34 are the bits of
``u_estimator.level1[3]``, the sum of the adder ``u_estimator.g_level1[3]``.
On the clock-tree database of route_35 this path had +1.009 ns of slack
with placement parasitics, which see no SRAM. The edge banks stand at
the west and east core edges (``fb3`` at x = 2,066 to 2,769 um, y = 427
to 564 um), and placement put 19 of the adder's 323 cells just below
``fb3`` (x = 2,744 to 2,766 um, y = 344 to 408 um) and the other 304
above it. The 19 cells are mostly joined to each other, so the crosser
pass of ``flow/bank_sides.tcl`` keeps them, and their nets to the rest
of the adder run round the bank's inner end, about 1.4 mm. Of the kept
modules in the four edge-bank columns, only this adder and lane 1's
``u_product_add_im`` (6 cells against 190) are split across a bank.

2 Split-Adder Move (route_36)
=============================

route_36 was the same flow with one more pass at the start of the
global-route stage: the cells of a kept module that lie across a bank
from at least 80% of that module's cells in the column were mirrored
across the bank (22 cells). It started from route_35's clock-tree
database in a build folder of its own, beside route_35, and ended the
global-route stage at::

    worst slack max -5.843      after the restore
    worst slack max -4.228      worst slack min -0.053      tns max -37.708

A fresh global route of its database gave -3.020 ns at
``u_estimator.level1[3][35]``: the adder's cells were now all above the
bank, but the carry-save gates that feed them are flat cells of the
estimator and stayed below, so an inverter of the carry-save layers
drove 0.396 pF round the bank (1.779 ns, slew 2.47 ns). Moving a
module without its flat fan-in only moves the detour, so route_36 was
stopped after its global route and the pass was not kept. A move would
have to take the whole cone of the adder across, or placement would
have to keep the estimator's level-1 sums off the band below ``fb3``.

3 Detailed Route
================

The detailed route at 14 threads took about 27 minutes for its first
pass, after which 20,139 violations were left, and about 1 h 40 min to
come down to 33 violations in passes of about 36 seconds each. The
build was lost there, before the route ended, so no figure after
detailed routing was read. route_37 repeats the run.

The table below gives the global-route estimates of both runs.

.. table:: route_35 and route_36 at global route

   =====================  ===========  ===========
   Figure                 route_36     route_35
   =====================  ===========  ===========
   worst setup (ns)       -4.228       -0.838
   TNS (ns)               -37.708      -6.248
   worst hold (ns)        -0.053       -0.020
   overflow               0            0
   =====================  ===========  ===========

Not checked: route_35's figures after detailed routing, and route_36's
detailed route, which was not started.
