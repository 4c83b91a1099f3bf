.. ----------------------------------------------------------------------
.. place_11.rst
.. Release-style placement and clock tree of commit c981835
.. ----------------------------------------------------------------------

==================================================
Run place_11: Placement and Clock Tree of c981835
==================================================

This run is ``make signoff`` at 8 threads in a fresh clone of commit
c981835 (the solver's carry-save RTL, the 260 um bank channels and the
constraint re-read after scan replace). The same commit passed ``.ci/run``
on another clean clone in 26 minutes, with the same placement (119,896
cells). Its placement and clock tree are recorded here. The routing is in
route_02 and route_03.

With the constraints no longer widened by the scan replace, placement
repair inserted far fewer cells than in place_09, and utilization fell from
69.7% to 63.2% of the core.

.. table:: Placement and clock tree of c981835

   ===============================  ===========  ============
   Figure                           Placement    Clock tree
   ===============================  ===========  ============
   WNS, slow corner (ns)            -1.695       -0.929
   TNS, slow corner (ns)            -246.3       -44.5
   Worst hold, fast corner (ns)     -0.586       0.050
   Failing endpoints                413          n/a
   Hold buffers                     n/a          1,312
   ===============================  ===========  ============

::

   sram_clock: 10335 registers, mean latency 3.582 ns, SRAM target 2.982 ns
   sram_clock: 68 unloaded tree buffers removed
   [INFO RSZ-0032] Inserted 1312 hold buffers.

All failing endpoints after placement belong to the solver, except 41 FFT
operand registers at -0.73 ns or better. The floorplan check passed every
item (spares 4.20% of placed cells, farthest row point 54.8 um from a spare
flop and gate, guard group of 19 muxes and 16 gates).

Three attempts to go further were judged on whole-block placements of the
same RTL and rejected:

- A second rework of the solver (the far-leak product moved to cycle 5, the
  reductions of n and w split over two cycles, carry-select adders above 27
  bits) raised the unit's own slack from +0.86 to +1.65 ns, but the block
  placed at -1.04 ns with an intermediate version and at -4.03 ns with the
  final one. The solver's 3,300 to 3,800 flops spread over about 2.3 mm of
  band C, and single gates drive 0.1 to 0.19 pF of wire.
- Timing-driven placement with a net weight of up to 5 on 25% of the nets
  gave a result identical to the cell.
- ABC's speed script and a required time for ABC's mapping (place_10).

The solver's timing is now set by the floorplan rather than by its logic.
Band C is 2.76 mm wide and 297 um tall, and the solver needs about
400,000 um2 of cells, so its stages cannot stay within a few hundred
microns of each other. The next floorplan must give the solver a region
closer to square, for example by raising bank strip 2.
