.. ----------------------------------------------------------------------
.. cts_03.rst
.. Clock tree buffers by level and spare flop clocks
.. ----------------------------------------------------------------------

=====================================================
Run cts_03: Clock Tree Buffers and Spare Flop Clocks
=====================================================

Release 1.0's tree took 52.1 mW of the 133.8 mW workload power. Every one
of its 2,439 buffers was ``sg13g2_buf_16``, the library's largest, also at
leaves of seven or eight sinks, because the tree builder was given no list
of buffers and picked the strongest::

    [INFO CTS-0050] Root buffer is sg13g2_buf_16.
    [INFO CTS-0051] Sink buffer is sg13g2_buf_16.
    [INFO CTS-0049] Characterization buffer is sg13g2_buf_16.

Each try below built the tree on the placement of route_18, which is the
flow of commit a500b79 (release 1.0's placement), at 4 threads, with the
flow's tree hooks (SRAM clock offset, leaf buffers of their own, fanout
split) and without the timing repair that follows them. Tree power is
``make clock-power`` (``flow/clock_power.tcl``): OpenSTA at the typical
corner with placement parasitics, every clock at full activity and every
data net at none. It compares trees. It does not know which gated clocks
are off, so it is higher than the workload's figure (82.6 mW here against
52.1 mW measured for the same tree). Slack is the flow's own at the slow
corner before repair, and arrival is the latest register clock arrival at
the slow corner.

1 Buffers by Level
==================

The tries are compared in the following table.

.. table:: Tree tries on route_18's placement

   ======  ===============================  =========  =========  ========  ========  =======
   Try     Buffers (root, branch, leaf)     Tree (mW)  Arrival    Slew      WNS (ns)  TNS
   ======  ===============================  =========  =========  ========  ========  =======
   X0      16, 16, 16, dummy loads          82.6       4.075      90 ps     -0.323    -5.14
   X1      16, 2 to 16, 4, dummy loads      54.4       4.218      n/a       -0.407    -6.62
   X2      16, 8, 4, dummy loads            42.4       4.828      n/a       -0.360    -7.45
   X3      8, 4, 4, dummy loads             35.7       6.282      n/a       -0.449    -19.3
   X4      16, 8, 4                         39.9       4.661      125 ps    -0.356    -7.42
   X5      as X4, buffers every 200 um      40.6       4.116      191 ps    -0.343    -4.75
   X6      as X4, buffers every 150 um      44.5       4.537      125 ps    -0.438    -6.62
   X9      as X5, SRAM branch buffers 16    40.7       4.007      127 ps    -0.343    -4.92
   X10     as X9, SRAM pin buffers          40.7       3.996      96 ps     -0.343    n/a
   ======  ===============================  =========  =========  ========  ========  =======

Slew is the largest clock-pin slew at the typical corner, in every try but X10 at
an SRAM clock pin that the offset step moved onto a branch net (``hb2`` or
``hb3``), against the limit of 150 ps. With a list of four sizes (X1) the
builder still characterized with ``sg13g2_buf_16`` and used it on every
branch. A list of ``sg13g2_buf_8`` alone gave buf_8 branches (X2), and
buf_4 branches (X3) stretched the latest arrival by 1.6 ns and the SRAM
pin's slew to 439 ps at the slow corner. Without the dummy loads (X4) the
tree lost 2.5 mW and 0.17 ns of its latest arrival. A buffer distance of
200 um (X5) made the upper tree shorter, but the builder then repaired the
long branches with ``sg13g2_buf_16`` (298 of them) and the SRAM pin read
191 ps, over the limit.

X4 was taken into ``flow/config.mk``. Its SRAM pin at 125 ps leaves
little for routing, which added about a quarter to this estimate in
route_17 (90 ps here, 112 ps routed), so the branch buffer that an SRAM
clock pin joins is now sized to ``sg13g2_buf_16`` (``flow/sram_clock.tcl``).
The tree of route_19, built so, read 97 ps at its worst clock pin, a
register's.

route_19 then read -0.241 ns at global route, where release 1.0's flow
reads -0.017 ns. The buf_8 branches add about 0.04 ns a level over buf_16,
so the mean register arrival rose from 3.62 to 3.99 ns, and the 5% derate
on the part of two clock paths that they do not share grows with it. A
later try (X9) took the buffer distance of X5 (200 um) with the SRAM
branch buffers sized up. It gave the lowest arrivals of all, mean 3.40 ns
and latest 4.01 ns, 40.7 mW, WNS -0.343 ns and TNS -4.92 ns before repair,
but the SRAM pin of ``hb2`` hung on a net 534 um away read 127 ps at the
typical corner. X10 added a ``sg13g2_buf_8`` beside each SRAM clock pin
moved more than 250 um (six of them): mean arrival 3.40 ns, latest
3.996 ns, 40.7 mW, and 96 ps at the worst clock pin at the typical corner.

X10 was routed as route_22 beside route_21, which has X4's tree and the
spare flop clocks of section 2. The lower arrivals did not carry to the
global route, which read -0.175 ns (TNS -1.230 ns) in route_22 against
-0.044 ns (TNS -0.127 ns) in route_21, so the flow keeps buffers every
100 um.

2 Spare Flop Clocks
===================

The 725 grid spare flops were put behind clock gates in two ways.

X7 placed 114 gates before the tree, each for a block of two grid columns
by four rows, with one enable register for all. The
builder balanced the gated branches, which are deeper because the spare
flops stand 68 um apart, against the registers, and it delayed everything
else to match::

    [INFO CTS-0036]  inserted 285 delay buffers

against 84 in X4. The mean register arrival rose from 3.99 to 5.19 ns and
the tree from 39.9 to 51.0 mW, so this way was dropped.

X8 put the gates in after the tree of X4 (``flow/spare_clocks.tcl``): each
block of two by two grid flops gets a gate and a ``sg13g2_buf_4`` leaf
buffer, tapped from the leaf net of one of its flops, and the gate's enable
is the Q of one of the block's flops, whose D is tied low::

    [INFO FLW-0923] Spare clocks: 725 grid spare flops behind 209 gates, 167 unloaded leaf buffers removed.

``check_setup`` reported no unclocked or unconstrained pin, the largest
clock-pin slew of a spare flop was 116 ps at the slow corner, and the
enable path to a gate had 5.86 ns of setup slack. In the estimate the 209
gates cost 1.1 mW, while the spare flops (3.5 mW) and their leaf buffers
stop in ``func``. A first try that tied the enable to a tie cell left the
spare flops unclocked in timing, and the scan inputs that they feed
unconstrained.

3 Not Checked
=============

No try was routed. Hold, the SRAM pin slew after routing and the power
with the workload's activity are judged in the routed runs of the flow.
