.. ----------------------------------------------------------------------
.. route_08.rst
.. Solver sums without their saturation, lane carry-in per lane
.. ----------------------------------------------------------------------

==================================================================
Run route_08: Solver Sums Without Their Saturation, Lane Carry-In
==================================================================

This run is ``make NUM_CORES=8 signoff`` in a fresh clone of commit
f314604. Commit 0e45059 was pulled into the clone before A1 was built
(the A1 ECO's repeater for a far raw pivot load, run a1_04; plan notes).
It carries three changes over route_07, each from a path read in
route_07's sign-off report:

- The solver's ``n``, ``w_a`` and ``x`` registers hold the rounded sum
  before its saturation (23, 23 and 26 bits), and ``sat18`` is applied
  where they are read, in the operand selects of later cycles
  (``doc/plan/ldl.rst``). In route_07 the saturation and the fanout of its
  decision took about 1 ns of the worst paths, into ``w_a_i``
  (-0.281 ns) and ``x1_q`` (-0.132 ns). The values that the steps see are
  unchanged; the bench, ``equiv`` and ``rtl`` pass.
- Each FFT lane registers its own carry-in of the second butterfly level,
  with a reset and the keep attribute. Flat synthesis had merged the two
  lanes' copies, and lane 0's register drove lane 1's adders across the die
  (-0.095 ns). Both copies are in this run's netlist.
- The A1 ECO drives a raw pivot load that it takes off an A0 buffer
  through a spare-grid mux when the load is over 400 um from the register
  (run a1_04).

1 Flow
======

The following table gives each stage's figures as the flow reports them,
at the slow corner for setup and the fast corner for hold.

.. table:: Stages of route_08

   ====================  ==========  ==========  ==========  ==========================================
   Stage                 Time (min)  WNS (ns)    Hold (ns)   Note
   ====================  ==========  ==========  ==========  ==========================================
   Synthesis             2.0         n/a         n/a         86,899 cells without ABC buffers
   Placement             15.6        -0.079      n/a         TNS -0.36 ns (route_07: -0.139, -5.7)
   Clock tree            7.4         -0.200      +0.100      TNS -2.8 ns, 44 link hold delay cells,
                                                             32 registers moved to leaf buffers
   Global route          25.0        -0.242      +0.099      TNS -4.8 ns, 0 overflow
   Detailed route        56.6        -0.267      +0.045      0 violations, 0 antenna nets, extracted
   Repair after routing  13.3        -0.103      n/a         34 gates sized, 68 pin swaps, 236 nets
   Final and GDS         5.1         n/a         n/a         127,156 cells, 68.0% of the core
   ====================  ==========  ==========  ==========  ==========================================

The detailed-route figures come from the flow's extraction at the start of
the repair after routing, and that stage's figure is its own estimate on
the old wires. Sign-off read -0.228 ns, so the estimate was 0.125 ns
better (0.09 ns in route_07). The placement gain over route_07 (-0.079
against -0.139 ns) did not survive to the routed design, where the flow's
extraction read -0.267 ns against route_07's -0.275.

2 Sign-off
==========

The command ran on the final database in the same checkout, while A1 was
built, and ended with SIGNOFF FAIL: 26 checks passed, ``clocks`` and
``record`` failed and ``slack`` stayed open. Its figures are given in the
following table.

.. table:: Sign-off checks of route_08

   ===============  ===========  ==================================================================
   Check            Result       Figure or cause
   ===============  ===========  ==================================================================
   design, bench    pass         16 runs, 15,197 cycles a block
   placement, size  pass
   structure        pass
   antenna          pass
   equiv, rtl       pass
   coverage         pass         lines 98.7%, branches 97.6%
   mutants          pass         96.7%
   grid             pass
   crossings        pass
   corners          pass
   gatesim          pass         24 of 24 items
   constrained      pass
   exceptions, sdc  pass
   macros, power    pass         133.2 mW of workload power
   routing          pass         7.454e6 um of wire, 0 violations
   parasitics       pass         no net split
   ir               pass         1.51% on VDD, 0.12% on VSS (route_07: 0.51%, 0.14%)
   electrical       pass
   slack            open         setup -0.228 ns at the slow corner, 17 of 20,557 endpoints,
                                 1.35 ns in all; hold met at every corner (fast: +0.045 ns)
   clocks           fail         clock-pin slew 386 ps at three spare flops; port skew 0.447 ns
                                 against 0.5, 0 of 490 port registers over (route_07: 0.339 ns)
   lvs              pass         12 of 12 items
   drc              pass         every deck part with no marker, 862 rules, 7,959 s
   goals            pass         block period and outline (3,897,494 um2)
   levels, faults   n/a          no hardened block, no fault listed
   record           fail         wire length 7.454e6 um against 7.645e6 recorded from route_07
   ===============  ===========  ==================================================================

The VDD drop rose from 0.51% to 1.51%. Every node over 10 mV lies on one
row at y = 1,134 um, the first row above the SRAM fb0's keep-out, over its
first 540 um from the west edge (18.1 mV at ``spare_c00_r16_flop``). The
cause has not been read. The port skew rose from 0.339 to 0.447 ns, with
the latest link register ``u_link.link_out[55]`` 0.45 ns after the mean.
Both stay within their bars.

``record`` compares the main figures with ``runs/signoff.csv``, which held
route_07's; the wire length fell by 2.5%, and every other figure stayed
within its bound. The file was
renewed from route_08 by ``signoff run --record`` with ``--only`` bench,
size, placement, routing, power, slack, exceptions, constrained and goals
on route_08's final database (14 figures written).

The setup misses are 17 endpoints, all but one in the solver: three of
``back_sum_q`` (worst, -0.228 ns, from a multiplier's carry-save output
through the five-input sum with ``y`` and its 40-bit final add), seven of
``product_shifted[2]`` (-0.136 ns, the 36-bit product add and the
variable shift in one cycle), seven of ``leak`` (-0.050 ns, the same
add with the leak shift), and one of the ingress's ``s2_re`` (-0.131 ns,
a 1.0 ns rise through an ``a221oi_1`` driving 49 fF). None of ``w_a``,
``x``, ``n`` or the FFT lanes misses, which were 38 of route_07's 51.
Each solver path starts at a multiplier's output register; the outputs
of multiplier 2 feed seven sums (the product, ``n``, both sums of ``w``,
``back_sum``, ``x`` and the far leak), and the solver spans nearly the
width of the die (``runs/route_08_units.png``).

``clocks`` failed on the clock-pin slew of three spare flops at the
typical corner (386 ps against 150 at ``spare_c38_r10_flop/CLK``, and
``spare_c38_r09_flop``, ``spare_c06_r06_flop``). The tree builder left 162
spare flops on branch nets, and the flow gives such a register a leaf
buffer only where its slow-corner slew estimate after the tree exceeds
0.1 ns. The branch net of the two c38 flops was routed in 338 fF of wire
for pins within 300 um of its driver, and its far pins read 380 ps, where
the estimate had read at most 100 ps. Commit 4ebc9ae gives every spare
flop left on a branch net a ``sg13g2_buf_2`` leaf of its own, whatever
its estimate; run on this run's tree database it moved 162 spare flops to
leaf buffers and left 269 other registers on their branches. It has not
yet been through a full run.

3 Own Checks
============

``make signoff`` ran every own check on the final results in the same
checkout, and every one passed::

   PASS  check-scan  2 of 2 checks passed in 53 s
   PASS  check-reset  2 of 2 checks passed in 32 s
   PASS  check-tm2  2 of 2 checks passed in 4 s
   PASS  pivot_slack  worst slack 3.070 ns against a reserve of 3.0 ns
   PASS  rc_split  no net split by the extraction among 122191 nets
   PASS  spare_count  5110 spare cells, 4.02% of placed cells, 726 spare flops
   PASS  spare_reach  farthest row point 55.7 um from a spare flop and gate, at (2570.08, 134.19)
   PASS  check-final-floorplan  17 of 17 checks passed in 133 s
   PASS  start_utilization  50.8% of the core (86899 cells 1163157 um2, SRAMs 769382 um2)

The pivot reserve (3.070 ns) lies 0.070 ns above its bar, against 0.555
in route_07; the pivot stage did not change, so this is placement spread.

4 Before and After
==================

The following table compares the sign-off figures of route_07 and
route_08.

.. table:: route_07 against route_08

   ===========================  ===================  ===================
   Figure                       route_07             route_08
   ===========================  ===================  ===================
   Setup WNS, slow              -0.281 ns            -0.228 ns
   Setup endpoints, TNS         51, -6.4 ns          17, -1.35 ns
   Hold, fast                   +0.060 ns            +0.045 ns
   Port skew                    0.339 ns             0.447 ns
   Clock-pin slew, typical      met                  386 ps at 3 spare flops
   IR drop, VDD                 0.51%                1.51%
   Wire length                  7.645e6 um           7.454e6 um
   Cells, core share            129,221, 68.5%       127,156, 68.0%
   Spare reach                  51.8 um              55.7 um
   Pivot reserve                3.555 ns             3.070 ns
   DRC                          clean, 7,872 s       clean, 7,959 s
   ===========================  ===================  ===================
