.. ----------------------------------------------------------------------
.. route_34.rst
.. Layout of the tail-store RTL with the bank sides kept
.. ----------------------------------------------------------------------

==================================================================
Run route_34: Layout of the Tail-Store RTL with the Bank Sides Kept
==================================================================

route_34 is ``make NUM_CORES=8 finish`` of commit 50181ba from an empty
build folder, alone on the machine apart from the A1 synthesis (4
threads) during its first minutes. Its flow inputs equal those of
route_33 (commit e28d6ee), whose build was lost before its detailed
route ended, so its end was never read.

1 Global Route
==============

The global-route stage repeated route_33 line for line: 69 and then 1
gates and buffers moved to their pins' side of the edge banks, 60,182
cells recorded under the four edge banks, no cell put back after the
stock repairs and 7 new cells moved, then 2 put back and 4 moved after
the antenna repair. The flow's estimates read::

    worst slack max -2.435      after the restore
    worst slack max -1.064      after the rebuffer strings
    worst slack max -0.838      worst slack min -0.020      tns max -6.248

with 0 overflow. The stage took about 40 minutes.

2 Detailed Route
================

The router's violations fell from 54,317 after the first pass to
20,228 after the second (at 73 minutes into the stage).
