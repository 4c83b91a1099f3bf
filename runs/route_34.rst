.. ----------------------------------------------------------------------
.. route_34.rst
.. Layout of the tail-store RTL with the bank sides kept
.. ----------------------------------------------------------------------

==================================================================
Run route_34: Layout of the Tail-Store RTL with the Bank Sides Kept
==================================================================

route_34 is ``make NUM_CORES=8 finish`` of commit 4d8ca0a from an empty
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

The router's violations fell slowly in its first passes (54,317, then
20,228 and 18,997), then to 0. One antenna violation took one more
round, which also ended at 0. The stage took 3 h 06 min (its own
count), against about 1 h 30 min for route_30. The flow's estimate
after routing read::

    worst slack max -1.719
    worst slack min -0.011

with 207 failing endpoints, the worst at
``u_estimator.level1[3][31]``, the same adder as at global route. The
estimate moved from -0.838 ns at global route to -1.719 ns, which
route_33's fresh global route (-0.160 ns) did not foresee.

3 Repair after Routing
======================

The repair sized 28 cells and swapped 48 pins, from -1.719 ns to
-0.843 ns (TNS -264.9 to -237.1 ns), sized 2 drivers for slew or load,
moved 30 buffers to single-strength drivers, added 7 buffers for diode
fanout and began to route 3,649 nets again. The run had not ended when
the record was written, so the A0 ECO, A1 and the release runs were not
run on it, and no extracted figure was read.

=====================  ===========  ==========  ===========
Figure                 global rt.   det. route  repair (partial)
=====================  ===========  ==========  ===========
worst setup (ns)       -0.838       -1.719      -0.843
TNS (ns)               -6.248       -264.9      -237.1
worst hold (ns)        -0.020       -0.011      n/a
violations             n/a          0           n/a
=====================  ===========  ==========  ===========

Not checked: the extracted slack of the routed database, and whether the
-1.719 ns comes from detours around the edge banks (as in route_30) or
from the router's long first passes; the layout picture was not made.
