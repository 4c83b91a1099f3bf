.. ----------------------------------------------------------------------
.. integration.rst
.. Integration notes of the demodulator block
.. ----------------------------------------------------------------------

=========================================
Clogher-ODM Integration Notes
=========================================

``clogher_odm`` is a hard block of 2,779.20 x 1,402.38 um in IHP SG13G2 with ten SRAMs inside. It uses
Metal1 to Metal5 for signals, Metal5 and TopMetal1 for its own supply grid, and never draws TopMetal2,
which belongs to the chip grid. Both revisions, A0 and A1, have the same outline, pins, placement and
clock tree. A1 differs from A0 only in Metal1 to Metal5 and the vias between them.

1 Views
=======

``make views-a0`` and ``make views-a1`` write the views of each revision's final database under
``build/handoff/a0`` and ``build/handoff/a1`` (``flow/views.sh``). Nothing generated is kept in the
repository. The files are listed in the following table.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 32 68

   * - File
     - Content
   * - ``clogher_odm.gds``
     - Layout, SRAMs and cells merged
   * - ``clogher_odm.lef``
     - Abstract with pins, obstructions on Metal1 to Metal5 and TopMetal1, supply pins ``VDD`` and ``VSS``
       on the TopMetal1 straps
   * - ``clogher_odm_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Timing models at 1.08 V 125 C, 1.20 V 25 C and 1.32 V -40 C (SRAMs at -55 C), each written in a
       session with that corner alone, from constraints without a driving cell on the clock ports
   * - ``clogher_odm.v``, ``clogher_odm.pg.v``
     - Netlist without and with supply ports
   * - ``clogher_odm_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - Extracted parasitics, with the capacitance spread of each corner (1.12, 1.00, 0.88) in the unit line
   * - ``clogher_odm.func.sdc``, ``clogher_odm.shift.sdc``
     - Constraints of each mode as read on the final database, standing alone

2 Pins
======

Signal pins lie on Metal2 (north and south edges) and Metal3 (west and east edges), 0.30 um wide and
2 um deep. Their groups are listed by edge in the following table.

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 12 48 40

   * - Edge
     - Pins
     - Position (um along the edge)
   * - North
     - ``hclk``, ``hresetn``, ``ahb_*``
     - 20 to 240, at the west end
   * - North
     - ``core_clk``, ``core_rst_n``, ``s_axis_*``
     - 1,330 to 1,449, between ``hb1`` and ``hb2``
   * - South
     - ``m_axis_*``, ``irq``
     - 1,310 to 1,469, between ``nm0`` and ``nm1``
   * - South
     - ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` of chains 0 to 6 and 15
     - 36 to 296
   * - South
     - ``scan_in`` and ``scan_out`` of chains 7 to 14
     - 2,448 to 2,744
   * - West
     - ``link_in[143:0]``, bit 0 at the south end
     - 35.7 to 405.1, 585.1 to 965.2 and 1,145.3 to 1,364.2
   * - East
     - ``link_out[143:0]``, bit 0 at the south end
     - The same three stretches as the west edge

The link pins leave out the rows of the FFT banks at both edges, so a link bit enters and leaves at the
same height.

3 Supply
========

The block's supply pins are its TopMetal1 straps: 6 um wide at a pitch of 100.8 um (VDD and VSS
alternating, 6 um apart), running north to south over the whole core. The chip connects its TopMetal2
grid to them with TopVia2 wherever its straps cross, with no other connection. The chip grid must keep
5 um between TopMetal2 lines where one is wider than 5 um and they run side by side for over 50 um
(TM2.bR).

The static drop inside the block is measured from its TopMetal1 straps at the workload's activity.
Run route_17's final database gave 1.17% on VDD and 0.11% on VSS at 133.8 mW of workload power,
against the block's limit of 3% per rail (route_08: 1.53% and 0.12%). The worst VDD node (14.0 mV) lies
at the west end of the row at y = 1,134 um, the row that held route_08's worst drop. That row's Metal1
rail lies about 10 um above the top edge of ``fb0`` and ``fb2`` (y = 1,123.5 um), within the macros'
keep-out. Read from route_18's final database, the rail has a via stack to each TopMetal1 strap from
x = 744 um to x = 2,055 um, and none above the two banks. West of x = 744 um it is fed only through about
730 um of 0.44 um Metal1, about 220 ohm, which carries the current of every cell on that part of the
row. The east end above ``fb2`` has the same gap and a smaller drop. The neighboring rails
have a stack at every strap and drop under 0.5 mV. The grid generator most likely leaves the stacks out
inside the keep-out; that was not traced in its code. Drops add through the hierarchy, so the chip grid down to the straps must stay within its
own share, which is the chip's IR budget less the block's figure.

4 Clocks and Resets
===================

The clocks and resets at the block's pins are listed in the following table.

.. list-table:: Clocks and resets
   :header-rows: 1
   :widths: 18 82

   * - Pin
     - Use
   * - ``core_clk``
     - 140 MHz, the datapath, the registers, the link and every SRAM. About 3.6 ns of insertion delay at
       the slow corner, which the port budgets follow (their reference is the register nearest the
       mean arrival)
   * - ``hclk``
     - 50 MHz, the AHB-Lite slave, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - Active low, asserted asynchronously, released through the core synchronizer
   * - ``hresetn``
     - Active low, asserted asynchronously, released synchronously to ``hclk``

Both resets must be held for at least 80 ns (four ``hclk`` periods). In scan shift both clock pins carry
the 25 MHz test clock, and ``test_mode`` bypasses the reset synchronizers.

5 Link
======

``link_out`` is ``link_in`` two ``core_clk`` cycles later. The two register stages have no reset and are
scan flops. The west stage stands beside the ``link_in`` pins and the east stage beside the ``link_out``
pins, each within 100 um of its edge, so the wire across the die lies between the two stages. The chip
gives the link 3.9 ns of the period from
``core_clk`` to the west pins and takes 3.9 ns after the east pins, both counted from the mean register
clock arrival inside the block. The west stage has a delay cell on each input whose fast-corner hold
slack was under 0.15 ns after the tree. In run route_17 the latest link register is clocked 0.37 ns
after the mean arrival of the port registers at the slow corner (route_08: 0.45 ns), within the 0.5 ns
that the port budgets allow.

6 Keep-outs
===========

The chip must not route over the block on Metal1 to Metal5 or TopMetal1. TopMetal2 is free except where
its own grid lands on the block's straps. The SRAMs inside keep a hard ring of 10 um.

7 Open Items
============

Release 1.0 (commit 87e5e1d) is the last release whose two revisions are signed off. Their release runs
ended in SIGNOFF PASS on the build of run route_17, whose ``make signoff`` wrote the views of both. The
present RTL mends the faults of release 1.0 in the handling of CTRL.ENABLE (DR-37) and in the offset
search (DR-38, DR-39), and no layout of it has yet been finished or signed off. The open items stand in
the README's status section, which names the run and commit of each figure, and in ``tb/pending``. The block carries no metal or active density fill (only filler
cells), and its sign-off leaves out the kit's density rules. Run once by hand on A0's GDS, the kit's
density deck found every metal and Activ below its minimum (Activ 34.2%, Metal1 30.2%, Metal2 15.3%,
Metal3 24.9%, Metal4 13.1%, Metal5 17.5%, TopMetal1 12.0%), so the chip's fill must cover the block's
area (``runs/release_1_0.rst``, section 5).
