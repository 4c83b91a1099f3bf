.. ----------------------------------------------------------------------
.. route_24.rst
.. Release 1.0's tree on the mended RTL, stopped
.. ----------------------------------------------------------------------

==================================================
Run route_24: Release 1.0's Tree on the Mended RTL
==================================================

route_24 is ``make NUM_CORES=6 finish`` of commit 7836ead, the mended RTL
of DR-37 and DR-38, with commits bca2c8f (spare flop clocks) and 092ce3d
(tree buffers by level) reverted, so its tree is that of release 1.0. It
ran beside route_23 as a fallback in case the detailed route of the new
tree stopped again on the router's connectivity check (route_21.rst).

1 Result
========

The tree stage ended at -0.158 ns (TNS -0.382 ns) after its repair,
against -0.191 ns for route_23. The global route then ended with
congestion in the incremental route of its repair::

    [WARNING GRT-0304] Fail to restore routing segments from guides for net net49421.
    [ERROR GRT-0116] Global routing finished with congestion.

route_23 routed, so route_24 was not looked into further. The congestion
map and the nets behind the restore warnings were not read. Release 1.0's
tree stays an untried fallback on the mended RTL.
