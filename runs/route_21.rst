.. ----------------------------------------------------------------------
.. route_21.rst
.. Tree by level and spare flop clocks, routed
.. ----------------------------------------------------------------------

===========================================================
Run route_21: Tree Buffers by Level and Spare Flop Clocks
===========================================================

route_21 is ``make finish`` of commit 31e4f08: release 1.0's RTL with the
tree of cts_03 (buf_16 root, buf_8 branches every 100 um, buf_4 leaves, no
dummy loads, SRAM branch buffers sized up), the grid spare flops behind
their own clock gates and the electrical sizing fix of route_19. Its flow
inputs equal those of this release's later commits. It ran at 8 threads
to the global route. The figures are the flow's own at the slow corner.

1 Tree and Global Route
=======================

The tree stage put 725 grid spare flops behind 209 gates and removed 97
leaf buffers that were left without a load::

    [INFO CTS-0036]  inserted 84 delay buffers
    [INFO FLW-0923] Spare clocks: 725 grid spare flops behind 209 gates, 97 unloaded leaf buffers removed.

The following table compares it with route_18 (release 1.0's flow) and
route_19 (the same tree without the spare clocks).

.. table:: route_21 against route_18 and route_19

   ===========================  ============  ============  ============
   Figure                       route_18      route_19      route_21
   ===========================  ============  ============  ============
   Tree, ``make clock-power``   82.7 mW       40.1 mW       42.1 mW
   Clock-pin slew, typical      90 ps         97 ps         97 ps
   WNS after the tree stage     -0.143 ns     -0.160 ns     -0.160 ns
   WNS at global route          -0.017 ns     -0.241 ns     -0.044 ns
   TNS at global route          -0.022 ns     -1.894 ns     -0.127 ns
   ===========================  ============  ============  ============

The tree power of route_21 counts the 209 spare gates and their leaf
buffers at full clock activity (about 1.1 and 2.8 mW), which the workload
leaves at rest. The global route came within 0.03 ns of release 1.0's
flow, against 0.22 ns for route_19. Why the spare clocks recovered most of
route_19's loss was not read path by path.

2 Detailed Route
================

The first detailed route, at 8 threads, stopped in its third iteration
with 11,538 violations left::

    Error: _100758_ 4 pin not visited #guides = 32
    Error: checkConnectivity break, net _100758_
    [ERROR DRT-0206] checkConnectivity error.

The router's own check found a net of four pins whose wires it had not
joined. The detailed route was run again from the same global route at 7
threads. It gave the same violation counts after each iteration (37,717
and 12,917) and stopped on the same net in the same iteration, so the
fault follows from the route's input, not from the thread count. The
net's four pins are inputs of two ``sg13g2_a21oi_1`` and a
``sg13g2_buf_1`` from the placement repair.

3 Not Done
==========

A third detailed route at 8 threads with the router's seed set
(``OR_SEED`` 7, passed as ``-or_seed 7``) gave the same counts and stopped
on the same net in the same iteration, so the seed does not reach this
fault.

No detailed route, repair after routing, final database or sign-off power
exists for route_21, so release 1.1's workload energy was not measured. A
changed global route, or the placement of the net's four cells moved by a
site before it, would give the router another input; neither was tried in
the time left.
