.. ----------------------------------------------------------------------
.. place_01.rst
.. First placement of the full design
.. ----------------------------------------------------------------------

=====================================
Run place_01: First Full Placement
=====================================

The first full RTL went through synthesis, floorplan and global and
detailed placement at 140 MHz (``make place``, 6 threads, 9.5 min). It
decided three things: the outline of the plan is too small, the 18 x 18
multipliers do not fit one stage, and the grid spare flops must not hang
on the core reset.

Synthesis gave 147,379 cells, of which 77,046 were ABC buffers that the
floorplan removes. That leaves 70,800 cells with 8,035 flops, against
32,900 in the plan.

::

   [INFO RSZ-0026] Removed 77046 buffers.
   Design area 1836354 um^2 68% utilization.
   [INFO FLW-0901] Scan replace: 8035 flops swapped for scan flops.
   [INFO FLW-0932] Spares: 388 clusters and a guard group of 37 cells.
   Design area 2310604 um^2 85% utilization.

Timing-driven placement then added about 30,000 buffers, and the placed
design holds 114,429 cells (62,391 logic, 31,066 buffers, 9,408 ties,
8,035 flops, 3,529 spares). The floorplan check fails on utilization
alone.

::

   FAIL  utilization    85.2% of the core with SRAMs, cells fill 79.3% of the free area (114429 cells, 1541222 um2)

The worst setup paths at the slow corner (placement parasitics, ideal
clocks, 5% derate, 0.215 ns uncertainty) are in the FFT lane multipliers.
A path from an operand register through odm_mul to its product register
takes 10.48 ns, of which the Booth tree and final adder are 10 ns at loads
of 50 to 60 fF. The reset recovery of the grid spare flops was the next
worst, because they were put on the core reset net after global placement.

.. table:: Worst slack by unit, slow corner

   =====================  =========  ==========  ==================================
   Unit                   WNS (ns)   Endpoints   Path
   =====================  =========  ==========  ==================================
   odm_ahb_bridge         -4.78      1           core reset copy, bound 3.5 ns
   odm_fft                -3.92      161         18 x 18 multiplier, 10.48 ns
   spare flops            -1.54      388         recovery from the core reset
   odm_csr                -1.25      7           reset recovery
   odm_estimator          -1.13      36          operand select into multiplier
   odm_sequencer          -0.80      40          reset recovery
   odm_ldl                -0.69      143         multiplier and pivot update
   =====================  =========  ==========  ==================================

The following table gives the totals before and after the changes that
followed (run place_02, which also picked up new RTL of the units).

.. table:: Before and after

   ====================  ==========  ==========
   Figure                place_01    place_02
   ====================  ==========  ==========
   Setup WNS (ns)        -4.78       -1.86
   Setup TNS (ns)        -424.7      -183.9
   Hold WNS, fast (ns)   -0.66       -0.65
   Utilization           85.2%       84.4%
   ====================  ==========  ==========

The grid spare flops now have RESET_B tied high and only the STATUS
cluster keeps the core reset. The crossing exception for the AHB reset
copy was removed, since the top now takes hresetn straight into the
control registers' copy synchronizer. The multiplier and the outline are
for the RTL owners and the plan: either a second pipeline stage inside
odm_mul, or a core of about 3,030 x 1,520 um to bring utilization back
to 50%. Hold (SRAM data inputs, -0.27 ns at the fast corner) is left to
the clock tree stage. Routing, the clock tree and shift-mode timing were
not run.
