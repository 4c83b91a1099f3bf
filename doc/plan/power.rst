16 Power
========

The workload energy is the sign-off command's power of the final netlist
over the whole workload run of the testbench (``+test=workload``), with
extracted parasitics, at the typical corner and the signed-off period. The
run is 471.6 us, or 66,028 cycles of ``core_clk``, and its block period is
15,197 cycles. The specification's goal is at most 50,400 nJ, 20% below the
63,086 nJ (133.78 mW) of release 1.0, at the same function, clock, outline
and block period.

16.1 Release 1.0
----------------

Run route_18 rebuilt release 1.0's flow (commit a500b79) and its sign-off
power gave the same 133.78 mW as release 1.0. The following table gives that
power by group, summed from the command's ``power/instances.tsv`` by
``flow/power_groups.py`` from each instance's name and cell.

.. list-table:: Workload power of release 1.0 by group (route_18)
   :header-rows: 1
   :widths: 52 16 16 16

   * - Group
     - Cells
     - mW
     - Share
   * - Clock tree: ``sg13g2_buf_16`` at every level, the leaf buffers of
       single registers and the dummy loads
     - 3,115
     - 52.56
     - 39.3%
   * - Flip-flops, without the spare flops
     - 9,663
     - 38.70
     - 28.9%
   * - Repair buffers of placement, the tree stage and routing
     - 16,963
     - 14.33
     - 10.7%
   * - Logic
     - 89,877
     - 14.28
     - 10.7%
   * - SRAMs
     - 10
     - 9.37
     - 7.0%
   * - Spare flops
     - 726
     - 4.53
     - 3.4%
   * - Clock gates, spare gates and ties
     - 7,306
     - 0.02
     - 0.0%
   * - Total
     - 127,660
     - 133.78
     - 100%

The flip-flops are given by unit in the next table. The flat netlist keeps
the register names but not the gates' units, so the logic and buffers are
not split by unit.

.. list-table:: Flip-flop power by unit (route_18)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - mW
     - Unit
     - mW
   * - ``u_fft``
     - 18.94
     - ``u_egress``
     - 0.57
   * - ``u_estimator``
     - 7.70
     - ``u_sequencer``
     - 0.39
   * - ``u_link``
     - 3.18
     - ``u_csr``
     - 0.37
   * - SRAM wrappers
     - 2.88
     - ``u_ahb_bridge``
     - 0.13
   * - ``u_ingress``
     - 2.29
     - ``u_ldl``
     - 2.24

Every buffer of the tree is the library's largest, at about seven sinks a
leaf. In release 1.0 only the three unit clocks of section 10.2 are gated.

16.2 Unit Activity
------------------

The sequencer's phases give each unit's busy cycles in the block period of
15,197 cycles. The duty of each unit clock enable was measured over the
whole workload run on the RTL. The results are given in the following
table.

.. list-table:: Unit activity in the workload run
   :header-rows: 1
   :widths: 20 40 20 20

   * - Unit clock
     - Busy in a block period
     - Enable duty
     - Idle edges
   * - ``fft_clk``
     - trials 8,520, final 2,059, estimator service 4,609
     - 92.1%
     - 316
   * - ``est_clk``
     - estimator 4,609
     - 27.9%
     - 4
   * - ``ldl_clk``
     - factorization and substitution 3,341
     - 20.3%
     - 4
   * - ``core_clk``
     - ingress about 1,286 beats, link and control every cycle
     - 100%
     -

Idle edges are those on which the unit clock runs with nothing for the
unit to do. Of the 316 of ``fft_clk``, 312 fall in the estimator phase.
Within a unit, most registers with a load enable take a new value in only
a few percent of the unit's cycles, while their clock pins toggle in every
one of them (section 16.3).

The four rings of the tail store (section 6.8) have clock gates of their
own. A ring is clocked only for its 32 writes in a block and its 32 shifts
in each transform, and its enable duty has not been measured.

16.3 Plan by Group
------------------

The changes are chosen from the breakdown, largest first. Each keeps the
function bit-exact at the ports, the clock of 140 MHz at the slow corner,
the outline and the block period.

Clock tree
  The tree builder is given its buffers by level: ``sg13g2_buf_16`` at
  the root, ``sg13g2_buf_8`` on the branches every 100 um and
  ``sg13g2_buf_4`` at the leaves, which drives eight clock pins of a 60 um
  cluster within the clock-pin slew limit of 150 ps at the typical corner.
  The dummy loads that balance the tree are left out. The branch buffer
  that an SRAM clock pin joins (section 10.6) is sized to
  ``sg13g2_buf_16`` for the slew at the macro pin.

Register groups
  Every group of at least 16 bits that shares a load enable and loads in
  under half of its unit's cycles was given an ``odm_clock_gate`` of its
  own (62 gates, 4,260 bits, about 1,656 flip-flop clock edges fewer on an
  average cycle of the workload). The RTL passed the bench bit-exact, but
  the tree builder balanced the gates' deeper branches against the
  ungated leaves with 378 delay buffers of the root's size, which took
  the tree from 40.1 to 66.2 mW at full clock activity (route_20). The
  gates are not in this release (section 16.5).

Spare flops
  The grid spare flops stay on clock leaves and in the chains. After the
  tree is built, each block of two by two grid flops gets a clock gate and
  a leaf buffer tapped from the leaf of one of them. The gate's enable is
  the Q of a flop of the block, whose D is tied low, so the gate closes on
  the first edge and stays closed in ``func``. ``scan_en`` opens it in
  ``shift``. The STATUS cluster and the guard group, which revision A1
  uses, keep ``core_clk``. A metal change that needs a grid flop moves its
  gate's enable to the cluster's tie-high net.

SRAMs and datapath
  The SRAM enables are already driven only on accesses, and the FFT banks
  are read and written in every cycle of a transform. The operand
  registers of the lanes load in 99% of the FFT clock's cycles and the
  estimator's multiplier operands in 98% of the estimator's, so holding
  them gains nothing. No change is planned.

Placement and repair buffers
  The repair buffers (about 14 mW) and the long wires between the solver's
  multipliers are left as they are in this release. A compact solver region
  changes the timing closure of every stage, and the energy goal is met
  without it (section 16.4).

16.4 Energy Budget
------------------

The budget is given in the following table. The tree figure scales release
1.0's tree by the ratio of the tree's own power before and after the change,
each estimated at full clock activity on release 1.0's placement (82.6 and
39.9 mW, ``runs/cts_03.rst``). The spare figure removes the spare flops'
clock pins and their leaf buffers and adds 209 clock gates.

.. list-table:: Energy budget of the workload run
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group
     - Release 1.0 (mW)
     - Plan (mW)
     - Change (mW)
   * - Clock tree
     - 52.56
     - 25.39
     - -27.17
   * - Spare flops, with their gates from this release
     - 4.53
     - 0.8
     - -3.73
   * - Flip-flops, repair buffers, logic, SRAMs and the unit gates
     - 76.69
     - 76.69
     - 0
   * - Total
     - 133.78
     - 102.88
     - -30.90
   * - Energy over 471.6 us
     - 63,086 nJ
     - 48,520 nJ
     - -23.1%

The budget holds release 1.0's flip-flops. The 4,096 flip-flops of the
tail store and their four clock gates, and the tail term and sample
registers of the lanes, are not in it, and their power has not been
measured.

The goal of 50,400 nJ is 106.87 mW over the run, so the plan leaves 3.7% of
margin. The goal rests on the tree giving at least 23.2 mW with the spare
change, that is on a workload tree of at most 29.4 mW. The figure for the
tree is an estimate that scales a full-activity ratio onto the workload, and
the routed run of the changed tree and spare clocks measures it
(``runs/route_21.rst``).

16.5 Register Group Gates
-------------------------

The gates of section 16.3 would remove about 11.7 mW of flip-flop clock
power (1,656 edges on an average cycle at 7.07 uW an edge, release 1.0's
flip-flop power over its 6,110 flip-flop clock edges on an average cycle).
They need a tree in which a gate's branch is not balanced by delaying every
other branch. Two ways were tried on the placement of the gated RTL. Gates
cloned to clusters of at most eight registers within 60 um (1,181 gates)
drew 972 delay buffers. The same clones with the tree builder told to build
only the port and unit clock nets left the clones' registers unbalanced, at
-4.05 ns of setup and -2.72 ns of hold before repair. A gate could instead
take its clock from an earlier net of its unit's tree, as the SRAM clock
pins do (section 10.6), by the latency that its own branch adds. That is the
next step for the register groups, and the RTL of the gates stays in the
project's history (commit 01d5117).
