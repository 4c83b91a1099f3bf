.. ----------------------------------------------------------------------
.. route_22.rst
.. Tree buffers every 200 um, to global route (stopped)
.. ----------------------------------------------------------------------

=================================================
Run route_22: Tree Buffers Every 200 um (stopped)
=================================================

route_22 is ``make NUM_CORES=6 finish`` of commit 16f9506: the flow of
route_21 with the tree's buffers every 200 um and a ``sg13g2_buf_8``
beside each SRAM clock pin moved more than 250 um (try X10 of cts_03). It
ran beside route_21 to judge the tree at global route. The figures are the
flow's own at the slow corner, compared in the following table.

.. table:: route_22 against route_21

   ===========================  ============  ============
   Figure                       route_21      route_22
   ===========================  ============  ============
   Buffer distance              100 um        200 um
   Delay buffers of the tree    84            70
   SRAM pin buffers             0             6
   Tree, ``make clock-power``   42.1 mW       42.8 mW
   Clock-pin slew, typical      97 ps         96 ps
   WNS after the tree stage     -0.160 ns     -0.143 ns
   TNS after the tree stage     -1.416 ns     -1.023 ns
   WNS at global route          -0.044 ns     -0.175 ns
   TNS at global route          -0.127 ns     -1.230 ns
   ===========================  ============  ============

The tree power includes the 209 spare clock gates and their leaf buffers
at full activity, which the workload leaves at rest. The tree of route_22
has lower arrivals, but after the global route's repair it was 0.13 ns
worse than route_21. The worst paths were not compared one by one. The
run was stopped in the detailed route, and the flow keeps buffers every
100 um (commit 74aa5d3).
