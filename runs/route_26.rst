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
-0.216 ns on the global-route estimate. Detailed routing ended with 0
violations after 3,560 s at 8 threads, with 8,540,977 um of wire, and the
antenna repair then found 49 violations and routed again. The routed
database read -30.321 ns of setup on the flow's estimate. Its repair after
routing was stopped, because the figure is real.

The routed database was extracted with the kit's rules and read back at
the slow corner (an OpenSTA session outside the flow, the flow's SDC):
WNS -26.562 ns, and 157 nets above 0.3 pF, the largest 0.561 pF. The
worst path runs from ``u_estimator.product_sum[1][133]`` through the
adder of ``u_estimator.g_level1[3]``::

     2    0.544    3.404    2.517    8.134 ^ _258897_/Y (sg13g2_inv_1)
     2    0.510    5.317    5.376   14.027 v _258902_/Y (sg13g2_nand2_1)
     2    0.490    6.268    4.754   21.086 ^ _259935_/X (sg13g2_xor2_1)

The driver of the first net stands at (2,767.7, 627.5) um in band B and
one of its loads at (2,767.2, 381.8) um in band C, under fb3. Its global
route runs west along Metal5 to x = 1,930 um, round the inner end of fb3,
and back east, because no signal can cross the bank on Metal1 to Metal4.
A fresh global route of the same placement read -17.818 ns, and with
``-critical_nets_percentage 30`` -15.413 ns, so the route follows from the
placement and not from the router's congestion iterations.

The adder cells were not under fb3 after placement or after the tree.
``_258878_``, on the path of the fresh route, stood at y = 619.9 um in
``3_place.odb`` and 604.8 um in ``4_cts.odb``, and at 389.3 um after the
global-route stage. The legalizer after the repairs of that stage moves a
cell up to 100 rows (378 um) by default, farther than a bank with its
keep-outs is tall (157 um), and the repairs had filled band B next to
fb3's pins. After the tree, 149 nets already joined band C and band B
under fb3 alone, most of them placement-repair buffers, fanout trees and
spare scan nets, 60 of them between logic gates.

5 route_31: Legalization Limited
================================

route_31 (commit f1c6323) limits the flow's own calls of
``detailed_placement`` in the global-route stage to 110 um vertically and
starts at global route from route_30's tree. The repair at global route
ended at -0.116 ns (``u_fft.g_lane[1].u_lane.tail_re[15]``), but the hook
read -34.222 ns again, and the run was stopped before detailed routing.
The tool legalizes by itself inside ``repair_design`` and inside the hold
repair, with its default reach::

    [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
    Total cells:                  131669

A fresh global route of route_31's database read -12.958 ns on a path of
the same adder. Against ``4_cts.odb``, ``_258623_`` had moved from
y = 616.1 um to 385.6 um and ``u_estimator.g_level1[3].u_add/_219_`` from
589.7 um to 408.2 um, both under fb3. Of the 60,182 cells in the columns
of the edge banks, 23 had crossed a bank and 16 new cells stood across a
bank from most of their pins.

A variant that also mirrored cells across an edge bank after global
placement and after the design repair moved only 16 and 5 cells there,
and was stopped at global route once route_31 had shown that the
crossings come from the repairs of the global-route stage.

route_32 (commit a01939b) records the side of every cell in an edge
bank's column at the start of the global-route stage
(``flow/bank_sides.tcl``). The hook puts a crossed cell back where it
stood and a new cell across the next bank when most of its pins in the
column lie there, legalizes within 110 um, and repairs setup again by
sizing. It does the same after its antenna repair.

6 route_32: Cells Kept on Their Side
====================================

The hook put 23 cells back and moved 16 new cells, and read::

    [INFO FLW-0962] Edge banks: 23 cells put back on their side, 16 new cells moved to their pins' side.
    worst slack max -4.360
    final |  1 |  61 |  35 |  0 |  31 | +0.0% | -1.197 | -201.2 | -7.3 | 25 | u_estimator.level1\[3\]\[32\]$_DFF_P_/D
    worst slack max -1.479
    tns max -11.325

The repair after the restore only sized cells. A fresh global route of
the result read -1.026 ns (TNS -5.690 ns). The worst paths still run
through the adder of ``u_estimator.g_level1[3]``, whose gates lie between
x = 2,589 and 2,766 um in band B, and some of them (``u_add/_400_`` and
``u_add/_410_`` at y = 401 and 405 um, the buffer ``place36787`` at
y = 412 um) under fb3, where placement had left them. The run was stopped
before detailed routing.

route_33 (commit e28d6ee) first moves every gate and buffer of an edge
bank's column to the side of most of its pins, flip-flops and clock cells
left by their clock leaves (70 cells at route_31's tree, in two passes),
and lets the repair after the restore buffer as well as size.

7 route_33: Global Route
========================

The stage moved 70 gates and buffers to their pins' side before routing,
put no cell back after the stock repairs and moved 7 new cells, then 2
and 4 after its antenna repair. The flow's estimates after the hook's
steps read::

    worst slack max -2.435      after the restore
    final | ... | -0.224 | ... | u_estimator.level1\[3\]\[36\]$_DFF_P_/D
    worst slack max -1.064      after the rebuffer strings, routed again in full
    final | ... | -0.526 | ... | u_estimator.level1\[3\]\[32\]$_DFF_P_/D
    worst slack max -0.838      worst slack min -0.020      tns max -6.248

A fresh global route of the stage's database, in a session of its own,
read -0.160 ns (TNS -0.740 ns) on the same adder, whose gates now all
stand in band B, so the run went on to detailed routing.

=====================  =========  =========  =========  =========
Figure                 route_30   route_31   route_32   route_33
=====================  =========  =========  =========  =========
hook, worst setup (ns) -30.534    -34.222    -1.479     -0.838
fresh route (ns)       -17.818    -12.958    -1.026     -0.160
cells put back         n/a        n/a        23         0
=====================  =========  =========  =========  =========
