.. ----------------------------------------------------------------------
.. cts_02.rst
.. Clock tree with a 200 um buffer distance
.. ----------------------------------------------------------------------

===============================================
Run cts_02: Clock Tree Buffer Distance 200 um
===============================================

In route_05 a register of the solver was clocked through 21 buffers
(3.4 ns from the clock port), five of them in one line at the top of the
gated branch, because the tree builder repeats every 100 um
(``CTS_BUF_DISTANCE``). Sign-off times the part of two clock paths that
they do not share with a 5% derate, so a shorter tree gives less away on
every path. This run builds the tree of place_14's run B again with a
buffer distance of 200 um, from the same placement, at 5 threads. The
figures are the flow's own, as in place_14.

.. table:: Clock tree buffer distance

   ========================  ===========  ===========
   Figure                    100 um       200 um
   ========================  ===========  ===========
   Depth, core_clk_regs      16 to 17     11 to 12
   Depth, ldl_clk            12 to 13     8 to 9
   Depth, est_clk            13 to 14     10 to 11
   Depth, fb0.clk_regs       14 to 15     9 to 10
   Tree WNS (ns)             -0.369       -0.314
   Tree TNS (ns)             -17.9        -16.5
   Tree hold (ns)            -0.003       +0.046
   Route WNS (ns)            -0.264       -0.219
   Hold buffers at route     81           65
   ========================  ===========  ===========

Depth counts buffer levels below each clock net's root. The route WNS is
that of the stock repair at global route, before the stage's own hook.
The global-route stage then stopped in its own hook, in the setup repair
after the strings were removed, on GRT-0229 (the vertical usage of one
edge read 65,535 against a limit of 2,800, an underflow of the router's
count). The setting was in ``flow/config.mk`` from commit a3e4afb and was
taken out again, so the flow builds its tree with 100 um until the cause
is found. route_06 was built with 100 um throughout.
