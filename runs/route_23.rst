.. ----------------------------------------------------------------------
.. route_23.rst
.. Mended RTL with the tree by level, routed and judged
.. ----------------------------------------------------------------------

=================================================================
Run route_23: Mended RTL with the Tree by Level, Routed and Judged
=================================================================

route_23 is ``make NUM_CORES=8 finish`` of commit 7836ead from an empty
build folder: the RTL with the mends of DR-37 (input closed after a drop
ended by hydrophone 0) and DR-38 (trial transforms over the full buffer
unless the tail is strong), and the flow of route_21 (tree buffers by
level, grid spare flops behind self-closing gates). The flow inputs of
every later commit of this release equal its own. It ran beside route_24
(6 threads), so its times are longer than the flow's alone. Its sign-off
is ``signoff run signoff/clogher_odm.toml --only`` every check but
``drc``, ``mutants`` and ``coverage`` (``--out build/signoff_part``), in
27 minutes. The mutant and coverage checks ran on commit 530c580 and
passed (the mutant draw is discussed in section 3). The decks of ``drc``
were not run on this build.

1 Flow
======

The detailed route did not stop on the router's connectivity check. It
went from 38,729 violations to none in its first pass, and the antenna
repair and the repair after routing each routed again to none. The flow's
own figures at the slow corner follow.

.. table:: route_23 against route_18 and route_21

   ===========================  ============  ============  ============
   Figure                       route_18      route_21      route_23
   ===========================  ============  ============  ============
   WNS after the tree stage     -0.143 ns     -0.160 ns     -0.191 ns
   WNS at global route          -0.017 ns     -0.044 ns     -0.068 ns
   TNS at global route          -0.022 ns     -0.127 ns     -0.072 ns
   Detailed route               clean         DRT-0206      clean
   WNS before the repair        -0.112 ns     n/a           -0.364 ns
   WNS after the repair         met           n/a           -0.030 ns
   ===========================  ============  ============  ============

The repair after routing resized 43 cells and swapped 16 pins, and ended
on one endpoint::

    [INFO FLW-0987] place32756 moved to its driver u_ldl.u_w_add_i/_459_, 241.4 um.
    final |  0 |  43 |  0 |  0 |  16 | +0.0% | -0.030 | ... |  1 | u_ldl.w_a_held_i\[18\]$_SDFFE_PP0P_/D
    [INFO FLW-0981] Sizing repair: 2381 nets routed again.

The stages took 3 h 35 min in all, 99 minutes of them in the detailed
route and 53 in the repair after routing. The picture of the final
database is ``route_23.png``.

2 Sign-off
==========

The following lines are the checks that did not pass::

    OPEN  size         1 of 2 items passed
          fail cells: 91770 cells (at most 48000), buffers and ties aside; 32000 planned
    FAIL  parasitics   0 of 3 items passed
          fail typ_1p20V_25C: 3 of 124828 loaded nets have no or partial parasitics (unrouted or
          open?): spare_c32_r08_low1, spare_c19_r00_low0, spare_c23_r11_low1
    FAIL  slack        35 of 36 items passed
          fail setup/func/slow_1p08V_125C: -0.008384 ns (at least 0),
          u_ldl.g_mul[0].u_mul.p_carry[1]$_DFF_P_/Q to u_ldl.back_sum_i[23]$_DFFE_PP_/D;
          1 of 20944 endpoints miss
    FAIL  clocks       14 of 16 items passed
          fail port_skew/func/slow_1p08V_125C/core_clk: 0.85072 ns (at most 0.5),
          spare_c00_r00_flop/CLK at 4.683, mean 3.832; 75 of 488 port registers over
          fail port_skew/func/typ_1p20V_25C/core_clk: 0.56509 ns (at most 0.5), 3 of 488 over

Every other check that ran passed: lock, design, bench, gatesim (24 runs),
structure, antenna, placement, crossings, equiv, grid, macros, electrical,
corners, constrained, exceptions, sdc, power, ir (0.42%, 5.1 mV), routing,
rtl, lvs (12 of 12) and goals. ``record`` held cell area, power and wire
length open against release 1.0's rows (``tb/pending``). Hold is +0.050 ns
at the fast corner and the clock-pin slew 109 ps. The verdict line was::

    SIGNOFF FAIL clogher_odm (not signed off): 22 passed; failed: parasitics, slack, clocks;
    open: size, record; not applicable: frozen, rebuilt, levels, faults; not run: coverage, mutants, drc

The rows for slack, clocks and parasitics were added to ``tb/pending``
after this run.

* Size: the synthesized size is open in ``tb/pending``, now 91,770 cells
  (the tail level adds about 1,200).
* Parasitics: the own split-net check (``checks/rc_split.py`` on the
  typical SPEF of the sign-off and the final DEF) finds each of the three
  spare tie nets in two resistor groups with its routing in one piece, so
  the command's extraction splits them. ``routing`` found no open net.
* Slack: one endpoint of the solver misses by 8 ps. It needs a sizing step
  on the routed database.
* Port skew: ``spare_c00_r00_flop`` takes its scan data from
  ``scan_in[0]``, so the chain heads and tails count as port registers.
  Where such a flop is a grid spare flop behind its own gate and leaf
  buffer, its clock comes about 0.85 ns after the mean of the port
  registers. Release 1.0 kept its spare flops on plain leaf buffers and met
  0.374 ns. Which chain ends are spare flops was not counted.

3 Power and Energy
==================

The workload power of the sign-off's ``power`` check is 102.26 mW, a
workload energy of 48,221 nJ over its workload of 471.57 us, and the
``goals`` check passed (goal at most 50,400 nJ; release 1.0, route_18:
133.78 mW, 63,086 nJ). The following table sums it
by group with ``flow/power_groups.py``.

.. table:: Workload power by group, route_18 and route_23

   ===================================  ==========  ==========
   Group                                route_18    route_23
   ===================================  ==========  ==========
   Clock tree                           52.56 mW    24.67 mW
   Flip-flops                           38.70 mW    38.78 mW
   Repair buffers                       14.33 mW    14.54 mW
   Logic                                14.28 mW    14.30 mW
   SRAMs                                9.37 mW     9.38 mW
   Spare flops                          4.53 mW     0.13 mW
   Spare clock gates and leaf buffers   n/a         0.44 mW
   Total                                133.78 mW   102.26 mW
   ===================================  ==========  ==========

The tree and the spare flops give the saving, as section 16 of the
specification planned (48,520 nJ budget).

4 Mutants
=========

The mutant check on commit 530c580 passed (27 of 30 over all modules, 15
of 20 in control logic). One survivor was new, ``u_ingress.tail_level``
bit 24 stuck at 0, which only a tail of 256 full-scale beats reaches.
Case ``full_tail`` (commit b503e29) was added for it and fails on that
mutant (129 failures, run by hand on a copy of the RTL). The check was not
run again after that case was added.
