.. ----------------------------------------------------------------------
.. route_09.rst
.. Spare flops on leaf buffers of their own
.. ----------------------------------------------------------------------

=================================================
Run route_09: Spare Flops on Leaf Buffers
=================================================

This run is ``make NUM_CORES=8 signoff`` in a fresh clone of commit
465ef02. Its RTL is route_08's (f314604). The one change to the flow is
commit 4ebc9ae: after the tree is built, every spare flop on a branch
clock net gets a ``sg13g2_buf_2`` leaf of its own. In route_08 the tree
left 162 spare flops on branch nets, and three of them saw 386 ps of
clock-pin slew at the typical corner against 150 ps. The run was stopped
when the flow had written the final database, because the RTL of the next
run (route_10) was ready, and sign-off was run on it for the checks
``clocks``, ``slack``, ``parasitics`` and ``electrical`` only
(``signoff run --only``, in its own folder). DRC, LVS, IR and the rest
were not run on this database, and A1 was not built from it.

1 Flow
======

The stages repeat route_08's figures up to the clock tree, as they
should at a pinned thread count with the same netlist.

.. table:: Stages of route_09

   ====================  ==========  ==========  ==========  ==========================================
   Stage                 Time (min)  WNS (ns)    Hold (ns)   Note
   ====================  ==========  ==========  ==========  ==========================================
   Synthesis             2.0         n/a         n/a         as route_08
   Placement             14.3        -0.079      n/a         TNS -0.36 ns, as route_08
   Clock tree            9.0         -0.196      +0.091      194 registers moved to leaf buffers,
                                                             186 of them spare flops; 45 link hold
                                                             delay cells
   Global route          26.9        -0.225      +0.023      TNS -4.7 ns, 0 overflow
   Detailed route        59.1        -0.248      -0.006      0 violations, 0 antenna nets, extracted
   Repair after routing  10.2        -0.143      n/a         44 gates sized, 58 pin swaps, 214 nets
                                                             routed again
   ====================  ==========  ==========  ==========  ==========================================

2 Sign-off
==========

``FLW-0951`` reports the tree hook: 194 registers moved from branch nets
to leaf buffers of their own, 186 of them spare flops, and 269 left on
branch nets with a sharp edge. Sign-off's ``clocks`` check passed every
item but one, which fails only because the pending row for the spare
flops' clock slew now covers nothing::

    FAIL  clocks       16 of 17 items passed, 405 s
            fail pending/*: nothing fails under the pending row clogher_odm:clocks: remove the row

The row was removed. The other checks that were run:

.. table:: Sign-off of route_09 (four checks)

   =====================  ===================================  ===================================
   Figure                 route_08                             route_09
   =====================  ===================================  ===================================
   Setup, slow corner     -0.228 ns, 17 endpoints, TNS -1.35   -0.172 ns, 31 endpoints, TNS -1.23
   Worst endpoint         ``u_ldl.back_sum_q[35]``             ``u_ingress.s2_re[15]``
   Hold, fast corner      +0.045 ns                            -0.003 ns, 1 endpoint (scan data
                                                               input of ``u_fft.null_energy[21]``)
   Clock-pin slew         386 ps at 3 spare flops (typical)    within the limit at every pin
   Electrical             pass                                 slew 0.623 ns at ``hb1`` ``A_MEN``
                                                               against the macro's 0.595 ns
   Parasitics             pass                                 pass
   =====================  ===================================  ===================================

The hold miss was already in the flow's extraction after detailed routing
(-0.006 ns); global route had left +0.023 ns of the 0.1 ns margin that the
tree stage repairs to. The ``A_MEN`` pin of ``hb1`` is driven by a
``nand2_1`` 130 um away; the flow's own extraction reads 0.560 ns there,
under the limit, so no stage repaired it. Both are small and came with
the routing of this run; route_10 is read for them before a change.
