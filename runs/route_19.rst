.. ----------------------------------------------------------------------
.. route_19.rst
.. Tree buffers by level, routed (stopped)
.. ----------------------------------------------------------------------

===============================================
Run route_19: Tree Buffers by Level (stopped)
===============================================

route_19 is ``make NUM_CORES=6 finish`` of commit 092ce3d, the flow of
release 1.0 with the tree of cts_03 (buf_16 root, buf_8 branches, buf_4
leaves, no dummy loads) and the SRAM branch buffers sized up. Placement
equals route_18's. The figures are the flow's own at the slow corner and
are compared with route_18, the same flow with release 1.0's tree, in the
following table.

.. table:: route_19 against route_18

   ===========================  ============  ============
   Figure                       route_18      route_19
   ===========================  ============  ============
   Delay buffers of the tree    72            84
   Tree, ``make clock-power``   82.7 mW       40.1 mW
   Clock-pin slew, typical      90 ps         97 ps
   WNS after the tree stage     -0.143 ns     -0.160 ns
   WNS at global route          -0.017 ns     -0.241 ns
   TNS at global route          -0.022 ns     -1.894 ns
   Detailed route violations    0             0
   WNS before the repair        -0.112 ns     -0.355 ns
   ===========================  ============  ============

The global route lost 0.22 ns against route_18. The tree's mean register
arrival rose from 3.62 to 3.99 ns at the slow corner, and the 5% derate
grows with the part of two clock paths that they do not share
(``runs/cts_03.rst``).

The repair after routing then stopped::

    [ERROR STA-0116] lib_cell must be a single lib cell.
    Error: fillcell.tcl, 16 STA-0116

The electrical sizing found a driver to size for the first time, and
swapped in the larger cell as a list of two, one from each corner's
library. The cell is now taken from one library (commit 31e4f08). The
make that followed found no stamp for the route, because the stamps were
written only after a whole target, and deleted the global and detailed
route. The stamps are now written after a failed target too (commit
bd3fe7e). route_19 was not run again, since route_21 routes the same tree
with the spare clocks.
