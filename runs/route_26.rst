.. ----------------------------------------------------------------------
.. route_26.rst
.. First layouts with the tail store
.. ----------------------------------------------------------------------

==========================================
Runs route_26 to route_29: the Tail Store
==========================================

The search over the full buffer keeps tail samples 256 to 287 of each
hydrophone in a store of 4,096 flip-flops (section 6.8 of the
specification). These runs are ``make NUM_CORES=8 finish`` of that RTL
from an empty build folder, each restarted at the stage whose inputs
changed.

1 Size of the Store
===================

The synthesized netlist has 13,999 flip-flops (route_18's held 9,666
flip-flops and clock gates), and ``make check-utilization`` reads::

    FAIL  start_utilization  58.3% of the core (98736 cells 1449765 um2,
          SRAMs 769382 um2, core 3806647 um2), target 50 +/- 5%

The outline is frozen, so the placer fills 64.7% of the core outside the
SRAMs and their keep-outs
(``GPL-0019``), and the store's area stays open (DR-40, ``tb/pending``).

2 route_26: Clock-Tree Legalization
===================================

At the placement density of 0.65 the placer packed the pocket between
``hb3``, ``fb2`` and the north-east corner to 95% (77,366 of 81,255 um2,
65,193 of it ring flops with their tie cells), and the legalizer after the
tree could not place five flops of ring 3::

    [INFO DPL-0035]  u_tail_store.g_ring\[3\].ring\[686\]$_DFF_P_
    [ERROR DPL-0036] Detailed placement failed.

Every flop of the kit has a reset pin, so each of the store's flops had a
tie cell. The rings now take the core reset, which removes 4,096 cells,
and the density target is 0.72, about seven points above the placer's
utilization (commit 523ba7f).

3 route_27 and route_28: Global Route
=====================================

route_27 placed with a worst setup slack of -0.049 ns (TNS -0.109 ns)
and passed all 17 items of ``check_floorplan.tcl`` (72.8% of the core with
the SRAMs, cells filling 65.9% of the free area, 14,725 scan flops in 16
chains). After the tree and its hold repair (2,728 hold buffers) setup
stood at -0.856 ns. Global routing ended with 9 cells of horizontal
overflow (1 on Metal3, 8 on Metal5), all in a column at x = 2,037 to
2,066 um, y = 187 to 432 um, on the east side of band C (``GRT-0116``).

route_28 lowered the placer's Metal3 and Metal5 derating
(``flow/fastroute.tcl``). Its tree ended at -0.403 ns (TNS -3.766 ns,
hold +0.097 ns), and global routing at 1 cell of overflow on Metal3 in
the same column, because the router's own derating (``flow/route.tcl``)
had not changed::

    Metal3          726479        475712           65.48%             1 /  0 /  1
    [ERROR GRT-0116] Global routing finished with congestion.

route_29 gives the router Metal3 at 0.20 and Metal5 at 0.05 (from 0.25
and 0.10). Editing ``flow/fastroute.tcl``, which the floorplan stage
reads, cleared the placement of route_28 as well, so route_29 started
again from the floorplan with the same placement inputs. Global routing
then ended without overflow, and the repair at global route read::

    final |  2 |  85 |  40 |  0 |  57 | +0.0% | -0.112 | -175.1 | -0.8 | 20 |
          u_fft.g_lane\[1\].u_lane.tail_re\[15\]$_SDFF_PN0_/D

with hold met after the hold repair. The incremental route after the
repair left the same cell one track short (capacity 26, usage 27,
``GRT-0232``). The cell lies beside the TopMetal1 strap pair at
x = 2,046 um, whose via stacks take tracks of the layers below, on the
east side of band C where the estimator's column meets the solver.

route_30 gives the router Metal3 at 0.15 and restarts at global route
from route_29's tree.

4 route_30: Detailed Route
==========================

Global routing ended without overflow, also after the repair. The repair
at global route stopped at -0.341 ns (``u_estimator.level1[3][35]``,
``RSZ-0062``), against -0.112 ns in route_29, and needed 3 more hold
buffers. After the repair hook (``flow/grt_repair.tcl``) the flow's report
read a worst setup slack of -30.534 ns and a worst hold slack of
-0.216 ns on the global-route estimate. The path behind that figure was
not read before this record was written, so it is an open question
whether it is a real path or a net without an estimate. Detailed routing
ended with 0 violations after 3,560 s at 8 threads, with 8,540,977 um of
wire, and the antenna repair then found 49 violations and routed again.

The routed database read -30.321 ns of setup and -0.293 ns of hold on the
flow's estimate after the route stage (TNS -616.6 ns). The repair after
routing, on the flow's own extraction, was still running when this record
was written, so no extracted or sign-off figure of this RTL exists yet,
and the path behind -30 ns is the first thing to read in the next run.
