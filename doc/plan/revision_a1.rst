15 Revision A1
==============

15.1 Function
-------------

Revision A1 adds a pivot guard to the solver and a sticky STATUS bit that
records it. It is realized as a metal-only change from the spare cells of
A0, so its logic is limited to a 16-bit 2:1 multiplexer, a zero and sign
test of about 15 gates and one flip-flop. The RTL of A1 is the frozen A0
RTL with the patch ``eco/a1.patch``, which touches ``odm_ldl``,
``odm_csr`` and ``clogher_odm`` only.

The guard acts in cycle 3 of every carrier (section 9.5), on the ``D_j``
register and its valid strobe::

    guard_fire    = pivot_valid & (D_j[15] | (D_j == 0))
    pivot_guarded = guard_fire ? REG : D_j

``REG`` is the value held for the block when its factorization starts. The
normalizer of cycle 3 takes ``pivot_guarded`` in place of ``D_j``, so a
pivot of zero or below gives ``r_j = 1 / REG`` with the reciprocal of
section 9.4. Nothing else reads the guarded value. The pivot written to
``nm1`` and sent as the reliability keeps the saturated ``D_j``, because
that register is taken in cycle 2, while the strobe is low. The steps of
section 9.3 are therefore unchanged except that ``Rs_j`` and ``s_j`` come
from ``D'_j = REG`` when ``D_j <= 0``, which carries into ``U1_j``,
``U2_j``, ``y_j`` and the leak of carrier ``j-1``.

Note that with ``REG = 0`` the substitute is zero, which the reciprocal
takes as 1, as for a zero pivot in A0. A small ``REG`` gives a large
reciprocal and hence large leak terms, so the pivots after a guarded one
tend to be guarded as well. In the first block of ``fade16`` at the reset
value of REG, 254 of the 256 carriers are guarded.

The strobe is high in cycle 3 only, so the flag never rises on the value
that the pivot register holds between carriers, after the last carrier or
after reset (finding DR-6). The sign test holds for every pivot, because
the pivot subtraction saturates to 16 bits with its sign kept (section
9.10, finding DR-7).

15.2 Ports and Registers
------------------------

The patch adds the ports below. ``guard_event`` is the combinational
``guard_fire`` of two flip-flops of the solver, the one output of
``odm_ldl`` that is not driven by a flop.

================= ========== ===== ===== ================================================
Port              Unit       Dir   Width Description
================= ========== ===== ===== ================================================
``guard_event``   odm_ldl    out   1     high in cycle 3 of a carrier whose pivot is 0 or
                                         below
``guard_event``   odm_csr    in    1     sets STATUS.GUARD
================= ========== ===== ===== ================================================

STATUS bit 2 becomes GUARD, a sticky bit with the rule of the other two::

    sticky2_next = guard_event | (sticky2 & ~(write_status & req_wdata[2]))

A set in the cycle of a clearing write wins. The flop is cleared by the
core reset alone, and ``hresetn`` does not reach it. It is read through the
existing STATUS read path and has no interrupt enable, so IRQ_EN and
``irq`` are unchanged. The interface specification (section 4, table 4.2)
gives the bit as software sees it.

15.3 Model
----------

The guard is an option of the bit-exact model, off by default so that A0
is unchanged. ``ldl.solve(nm0, nm1, reg_value, guard=True)`` applies it and
returns the guarded carriers in ``guarded``, ``odm.demodulate`` and
``odm.check_case`` pass the option on, and ``python3 model/odm.py --a1
--reg VALUE tests/cases/NAME`` checks a case against it.

15.4 Test Cases
---------------

The cases with a pivot of zero or below are written to ``tests/cases`` by
``python3 model/gen_a1_cases.py`` (all cases, or the names given). Each
takes the input of a case of section 12.5, with the same seed, and is
demodulated with the guard and the REG value given below. ``a1_zero``,
``a1_negative`` and ``a1_saturate`` hold the first block of their source.
``a1_illcond``, ``a1_fade16`` and ``a1_full_tail`` hold every block of it,
at the REG value with which the A0 testbench runs the source, and one with
a guarded carrier replaces its source in the bench of A1 (section 15.5). Besides the files of section 12.5, each folder holds
``guard.mem``, which gives REG and then the number of guarded carriers of
each block. The generator fails when the first guarded carrier, its pivot
or its subtraction differ from the values in the table. For a case that
holds every block, it also fails when the input beats differ from the
source's ``stream_in.mem``, when the symbols without the guard differ from
the source's ``symbols_out.mem``, or when the guard changes no symbol.

=============== ========== ======== ========= ======== ============ =========
Case            Source     REG      Carrier   Pivot    Subtraction  Guarded
=============== ========== ======== ========= ======== ============ =========
a1_zero         full_tail  32,767   254       0        0            118
a1_negative     illcond    64       179       -32,409  -32,409      180
a1_saturate     illcond    32       179       -32,768  -33,631      180
a1_illcond      illcond    64       179       -32,409  -32,409      180 136
a1_fade16       fade16     64       none                            0 0
a1_full_tail    full_tail  64       254       -32,703  -32,703      255
=============== ========== ======== ========= ======== ============ =========

The carrier, pivot and subtraction columns belong to the first guarded
carrier of block 0, and the guarded column gives the count of each block.
In ``a1_zero`` the zero is the first pivot of the block that is not
positive, so it is the same in A0, and the REG value was found with the
model. In ``a1_saturate`` the pivot subtraction of carrier 179 is below
-32,768, and the saturated pivot keeps its sign.

The first block of ``a1_illcond`` gives the symbols of ``a1_negative``, and
its second block is guarded from carrier 135 down. No pivot of either block
of ``a1_fade16`` is zero or below, so its symbols are those of ``fade16``,
and the case shows that the guard stays idle on a block that A0 solves.

15.5 Verification
-----------------

``make a1-source`` builds the A1 tree in ``build/a1/src`` (the RTL with the
patch applied, the benches, the cases and the model) and writes
``build/a1/design.json``. Its bench is the A0 testbench with the patch
``eco/a1_tb.patch``, with the twelve runs of section 13.4. The A0 vectors
of ``illcond`` and ``full_tail`` hold pivots of zero and below, so
``eco/a1_design.py`` puts ``a1_illcond`` and ``a1_full_tail`` in their
place, and the run becomes
``+test=cases +case=whole,hot,a1_illcond,fade16,a1_full_tail``.
It fails when a case to be replaced has no A1 folder. The testbench reads
every case from ``tests/cases/NAME`` under the project root, as in A0.

The patch adds GUARD to the testbench's model of STATUS, and every STATUS
check compares the bit with it. The model clears GUARD on a core reset and
on a write of bit 2, and sets it at the end of a case whose ``guard.mem``
counts a guarded carrier in the blocks that were run. The REG value in
``guard.mem`` must be the one that the run writes. Without the patch, the
end-of-case check of ``a1_illcond`` fails with STATUS reading 0x00000E05
against 0x00000E01.

``make a1-bench`` runs the sign-off command's design and bench checks with
``signoff/clogher_odm_a1.toml`` and then the runs of the A1 testbench,
``odm_a1_tb``, which the configuration lists as an extra bench.
``make a1-synth`` synthesizes the A1 tree with the flow settings of A0.

``odm_a1_tb`` drives the ports only, with the clocks, plusargs and vector
format of section 13. Its AHB-Lite master makes one transfer at a time,
driving and sampling at the falling edge of ``hclk``. The runs are listed
in the following table.

.. list-table:: A1 runs
   :header-rows: 1
   :widths: 34 46 20

   * - Plusargs
     - Checks
     - Covers
   * - ``+test=guard_cases +case=a1_zero,a1_negative,a1_saturate``
     - Each case from a core reset with its REG written. Symbols against the model with the guard, GUARD set
       after the block, cleared by a write of bit 2 and still clear 500 to 3,000 idle cycles later
     - Zero, negative and saturated pivots, DR-6, DR-7
   * - ``+test=guard_idle +case=workload +blocks=2 +seed=2``
     - GUARD 0 after power-on reset and in idle cycles, then STATUS read back to back through two blocks
       without a guarded carrier (about 1,400 reads), and after a core reset and an AHB reset
     - DR-6
   * - ``+test=guard_ahb +case=a1_negative +seed=3``
     - IRQ_EN written with all ones reads 3. After the block STATUS reads exactly, a clear of BLOCK_DONE
       drops ``irq`` with GUARD still set, writes of 0 and of every other bit keep GUARD, a write of bit 2
       clears it, other registers unchanged
     - Set, read and clear through AHB, no interrupt
   * - ``+test=guard_reset +case=a1_saturate +seed=4``
     - GUARD and REG kept through ``hresetn`` alone. Every register at reset after ``core_rst_n`` alone.
       GUARD set while ``hresetn`` is held from the last beat to the first symbol is kept. Both resets
       clear it
     - Each reset
   * - ``+test=guard_clear +case=a1_zero +seed=5``
     - Clear swept across the last guard set of the block, one core cycle a trial, with the symbols
       compared in every trial
     - Set and clear in one cycle

In ``guard_clear`` a first pass reads and clears GUARD back to back through
the block, which brackets the last set within about 50 core cycles. Each
later trial starts from a core reset and holds the last beat of the block
for a chosen core edge. The clearing write is placed on an ``hclk`` edge
that falls 3.47 to 3.67 ns after a ``core_clk`` edge, which keeps every
``hclk`` edge of the access at least 0.6 ns from a ``core_clk`` edge, so
the crossing takes the same number of core cycles in every trial and the
offset between the last beat and the write sets the outcome alone. A
bisection over that offset finds the step, and the trials two offsets on
either side of it must show GUARD 1 up to the step and 0 after it. As in
section 13.6, the ports do not show which core cycle holds the set, so the
run shows that no set is lost and that the outcome steps exactly once, but
not which side wins when both fall in one cycle. That outcome rests on
the expression of section 15.2.

The runs were also made on a copy of the A1 RTL in which the guard ignores
the valid strobe. Four of the five runs failed. GUARD read 1 after
power-on reset, because the pivot register starts at zero in the
simulator, and in ``guard_ahb`` a clear of GUARD did not hold while the
pivot register kept the last pivot of -32,768.

All twelve runs of the design's bench pass (``signoff run
signoff/clogher_odm_a1.toml --only design,bench``). Run one after another,
beside other jobs on the machine, they took 31.1 s of CPU time, 3.7 s of it
in the run with the guarded cases, within the 40 s that the sign-off
command allows. The five runs of ``make a1-guard`` pass. A release counts
the design's bench alone, and the sign-off command runs no release with
``--only``, so the mutant and coverage checks were run with a copy of the
configuration without the extra bench. The table compares them with A1's
release run of release 1.0, whose bench left out ``illcond`` and
``fade16``.

.. table:: Mutants and coverage of A1's design bench

   =========================  ==============  ====================
   Figure                     Release 1.0     With the A1 cases
   =========================  ==============  ====================
   Mutants caught, all        27 of 30        29 of 30
   Mutants caught, control    15 of 20        15 of 20
   Lines                      98.6%           98.7%
   Branches                   97.0%           97.6%
   =========================  ==============  ====================

The run with the guarded cases catches two mutants that pass every run of
the previous bench. ``u_estimator.scale`` bit 15 stuck at 1 changes the
symbols of the first block of ``a1_illcond``. Bit 2 of the estimator's sum
``sum_re``, inverted where it subtracts, changes only the second block of
``a1_fade16``, in which no carrier is guarded. The one survivor of the
whole draw is the acknowledge synchronizer of section 13.7. The netlist
runs of the design's bench with the A1 cases were not made.
