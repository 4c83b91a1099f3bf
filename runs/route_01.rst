.. ----------------------------------------------------------------------
.. route_01.rst
.. First global route, stopped with overflow
.. ----------------------------------------------------------------------

==========================================
Run route_01: First Global Route
==========================================

This run continued place_10 through the clock tree and into global
routing at 8 threads. The full setup repair after the tree was stopped
after 1,300 iterations at WNS -0.728 ns (TNS -245 ns), with the solver's
adders left, and the tree stage was run again with hold repair only
(1,243 hold buffers) so that routing could be judged.

::

   sram_clock: 10343 registers, mean latency 3.572 ns, SRAM target 2.972 ns
   sram_clock: 68 unloaded tree buffers removed
   [INFO RSZ-0032] Inserted 1243 hold buffers.

Global routing did not converge. After 15 of 30 extra iterations the
overflow stood at 18,567 units (20,692 after 5), and the run was stopped.
Two thirds of it lay in cells of no capacity over SRAMs, as the following
table shows.

.. table:: Overflow after 15 extra iterations by place

   ======================================  ========
   Place                                   Overflow
   ======================================  ========
   Vertical, across fb0                    5,740
   Horizontal, in logic areas              5,503
   Vertical, across fb2                    1,845
   Vertical, across fb1 and fb3            1,147
   Horizontal, across SRAMs                4,000
   ======================================  ========

Most of it is wires between band A and the lanes in band B, which had only
the 80 um channel between fb0 and fb2 and the two edge columns to cross bank
strip 1. The bank strips were moved apart to leave a 260 um channel in the
middle of each (``flow/macros.tcl``), and the global-route derating was
eased from 0.65 to 0.55 on Metal2 and from 0.50 to 0.35 on Metal3.

Not run: detailed routing, sign-off.
