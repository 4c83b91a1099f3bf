.. ----------------------------------------------------------------------
.. route_20.rst
.. Register-group clock gates and the tree
.. ----------------------------------------------------------------------

==================================================
Run route_20: Register-Group Clock Gates (stopped)
==================================================

route_20 is ``make NUM_CORES=6 finish`` of commit be31882, which gave 62
register groups a clock gate of their own in the RTL (commit 01d5117),
with the tree of cts_03 and the spare flop clocks. The RTL passed the
bench bit-exact (12 runs, ``block_cycles`` 15,197), the unit benches,
coverage (98.7% of lines, 97.4% of branches) and the mutant draw (96.7%
of all, 75% of control, as on release 1.0's RTL). Both RTLs, flattened
with the clock gates as enables and the SRAMs cut out, were proved equal
register by register (10,513 bits matched by name) by Yosys's ``sat
-prove`` on a miter of every next state, output and macro input in
748 s, and a copy with one gate deliberately opened in the wrong cycle
gave a counterexample. A first try with ``equiv_induct`` had not ended
after 20 minutes. The run was stopped in global route once the tree's
figures were read.

1 Placement and Tree
====================

Placement met setup (WNS +0.001 ns, release 1.0's flow -0.060 ns), since
the gated groups lost their feedback muxes. The tree builder then built a
tree below each gate and balanced the gated branches, which end about
1.6 ns after the ungated leaves, by delaying every other branch::

    [INFO CTS-0036]  inserted 378 delay buffers

Each delay buffer is of the root's size (``sg13g2_buf_16``), and the chain
ahead of the core registers alone holds 24 of them (2.5 ns). The figures
after the tree are compared with route_19, which has the same tree
settings without the gates, in the following table (``make clock-power``,
every clock at full activity).

.. table:: Tree with and without the register-group gates

   ============================  ===========  ===========
   Figure                        route_19     route_20
   ============================  ===========  ===========
   Delay buffers                 84           378
   Tree power, full activity     40.1 mW      66.2 mW
   Clock-pin slew, typical       97 ps        177 ps
   WNS before repair             -0.356 ns    -1.289 ns
   WNS after repair              -0.160 ns    -0.312 ns
   ============================  ===========  ===========

The slew of 177 ps at ``u_ldl.sym_data[31]`` breaks the limit of 150 ps.

2 Tries on the Same Placement
=============================

Three ways of building the tree around the gates were tried on route_20's
placement, each with the flow's tree stage at 4 or 6 threads, and a
fourth was begun.

.. table:: Tree tries with the register-group gates

   ====  ==================================================  ===============  ===========
   Try   Change                                              Delay buffers    WNS before
   ====  ==================================================  ===============  ===========
   C1    each gate cloned for every 8 registers in 60 um     972              -4.02 ns
   C3    ``-delay_buffer_derate 0``                          378              -1.29 ns
   C4    clones, tree built only for the port and unit nets  21               -4.05 ns
   ====  ==================================================  ===============  ===========

With 1,181 clones (C1) the builder gave each clone's few registers a tree
of three buffers and balanced them all. The derate setting (C3) changed
nothing in this version of the tree builder. With only the port and unit
clock nets built (C4), the clones drove their registers directly and the
hold slack before repair read -2.72 ns. C4 was stopped in its repair.

A fourth try (G1) took the delay buffers out after the tree and hung each
gate's clock pin on an earlier net of its own branch, by the latency that
the gate's registers add, as the SRAM clock pins are hung. With the delay
buffers gone the ungated registers' mean arrival was 3.12 ns. The gates
sit below the unit gates, whose outputs already arrive late, and 35 of the
first 36 gates could not be hung early enough, by more than 0.3 ns each
(the registers of ``u_fft.partial`` need their gate at 1.47 ns, and the
best net with room on their branch arrived at 5.64 ns). G1 was stopped before its
timing was read. The unit gates would have to move up first, and no try
of that was made.

3 Outcome
=========

The gates were taken back out of the RTL (commit 1c5c578), and the release
goes ahead with the tree and spare changes. A gate could take its clock
from an earlier net of its unit's tree by the latency that its own branch
adds, as the SRAM clock pins do. That is left for a later run.
