.. ----------------------------------------------------------------------
.. place_15.rst
.. Link stages beside their edge pins
.. ----------------------------------------------------------------------

=================================================
Run place_15: Link Stages Beside Their Edge Pins
=================================================

The plan puts the link's west stage in the west column and its east stage
in the east column, so that the die-wide wire falls between the two
stages. Reading route_06's final database for its port skew showed that
global placement had put both stages in the west column: 262 of the 288
west-stage cells and 258 of the 288 east-stage cells (registers and their
reset tie cells) lay within 400 um of the west edge. The east stage
therefore drove its ``link_out`` pins across the whole die, and the tree
reached the crowded south-west corner through a level-7 buffer at
(521.8, 582.1) um whose net ran 500 to 700 um to five leaf buffers
(375 fF). Its leaves took 0.43 to 0.46 ns against 0.15 to 0.25 ns for an
ordinary leaf, which put the link registers up to 0.54 ns after the mean
arrival of the port registers (runs/route_06.rst).

1 Changes
=========

- ``flow/link_registers.tcl`` runs after global placement. It traces
  each link register to its port through the buffers of timing-driven
  placement, and puts the register, those buffers and its reset tie
  cell beside the pin, 40 um inside the core edge. Legalization takes
  them from there.
- ``flow/check_floorplan.tcl`` has a ``link_stages`` target: 144
  registers in each stage, every one within 100 um of its own edge. On
  route_06's placement it fails::

     FAIL  link_stages    144 west and 144 east stage registers, 199 over 100.0 um from their edge
           u_link.link_out\[0\]$_DFF_P_ 2657 um, ...

2 Results
=========

Both placements below are the placement stage of a ``make signoff`` run at
8 threads. The first put the registers 4 um inside the core edge (commit
de7c79f) and was stopped during the clock tree, because the east stage
had pushed the spare cluster at the east end of a bank strip aside and
``check-floorplan`` failed on the spare reach. The second is the start of
run route_07 (commit 6971feb). The following table compares them with
route_06.

.. table:: Link placement at the placement stage

   ==========  =======  ============  ==========  ==========  =========================================
   Placement   Inset    Link stages   Placed WNS  Placed TNS  Spare reach
   ==========  =======  ============  ==========  ==========  =========================================
   route_06    none     FAIL (199)    -0.123 ns   -2.2 ns     53.6 um
   first try   4 um     PASS          -0.139 ns   -5.7 ns     FAIL, 69.0 um at (2,750.08, 576.45)
   route_07    40 um    PASS          -0.139 ns   -5.7 ns     51.8 um at (10.08, 134.19)
   ==========  =======  ============  ==========  ==========  =========================================

The placed WNS is the solver's in all three and does not depend on the
link. Every other ``check-floorplan`` target passes on route_07's
placement.
