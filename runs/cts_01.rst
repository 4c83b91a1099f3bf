.. ----------------------------------------------------------------------
.. cts_01.rst
.. First clock tree on the place_09 netlist
.. ----------------------------------------------------------------------

======================================
Run cts_01: First Clock Tree
======================================

This run took the netlist of commit c2d1445 (the place_09 RTL) through a
fresh ``make place`` and then the new clock tree stage (``flow/cts.tcl``)
at 8 threads. It decided three things.

First, the flow's own constraints were wrong after the floorplan. The scan
flops are rebuilt under their old names by ``flow/scan_replace.tcl``, and
every exception that named their pins lost its ``-to`` list. The flow then
wrote, and every later stage read, constraints such as the following.

::

   set_max_delay -ignore_clock_latency -from [get_clocks {hclk}] 3.5000

Every ``hclk`` path was held to 3.5 ns, so the first timing after the tree
read ``-9.313`` ns from ``ahb_hready`` to ``u_ahb_bridge.req_addr[11]``.
The exceptions are now removed and the constraints read again after the
swap and after the tree (``flow/read_constraints.tcl``). The placed timing
of the earlier records is not affected, because ``flow/timing.tcl`` reads
the committed constraints.

Second, the SRAM clock offset works as planned. The tree builder clocked the
SRAMs with the registers (3.67 to 4.09 ns against a mean of 3.673 ns).
``flow/sram_clock.tcl`` moved all 14 SRAM clock pins to branch nets at
2.84 to 2.98 ns, and the worst fast-corner hold before repair improved from
-1.257 ns to -0.226 ns. Hold repair then added 1,136 buffers.

Third, global routing of this database did not converge. The scan enable
had 10,352 loads without a buffer, because the case analysis in the
functional constraints made it a constant for the repair. The flow stages
now leave ``scan_en`` free with a false path, so it is buffered to the
fanout limit. The run was stopped during global routing.

.. table:: cts_01 before and after the SRAM clock move

   ==================================  ==========  ==========
   Figure                              Before      After
   ==================================  ==========  ==========
   Mean register latency (ns)          3.673       3.673
   SRAM clock arrival (ns)             3.67-4.09   2.84-2.98
   Worst hold, fast corner (ns)        -1.257      -0.226
   Worst setup, slow corner (ns)       -2.867      -2.867
   ==================================  ==========  ==========

Not run: routing, the shift mode and sign-off.
