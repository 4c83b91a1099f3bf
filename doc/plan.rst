==============================================
Clogher-ODM Demodulator Specification
==============================================

1 Design
========

Clogher-ODM is the acoustic OFDM demodulator of the subsea modem SoC. It takes zero-padded blocks of 256
carriers from four hydrophones, finds the block's Doppler offset among four trial values, transforms the
four buffers, estimates each hydrophone's direct and neighbor channel gains, and solves the banded
normal equations of all four hydrophones together. Equalized symbols leave with a reliability on a 48-bit
stream to the decoder. The block is hardened flat as ``clogher_odm`` in IHP SG13G2 with ten SRAMs, at
140 MHz on ``core_clk``, with a 50 MHz AHB-Lite slave on ``hclk``.

The block also carries the SoC's 144-bit link from west to east in two register stages, which belong to
the core clock, to scan and to the floorplan, but have no function in the demodulator.

The main figures follow.

.. list-table:: Main figures
   :header-rows: 1
   :widths: 45 25 30

   * - Figure
     - Value
     - Note
   * - Core clock
     - 140 MHz
     - 7.142 ns at the slow corner (1.08 V, 125 C)
   * - AHB clock
     - 50 MHz
     - asynchronous to the core clock
   * - Scan shift clock
     - 25 MHz
     - both clock ports, mode ``shift``
   * - Carriers per block
     - 256
     - 64 pilots, 64 nulls, 128 data
   * - Samples per hydrophone and block
     - 320
     - 256 and a 64-sample tail
   * - Channel delay spread
     - 32 samples
     - stated limit of the estimator
   * - Trial offsets
     - -3/8, -1/8, +1/8, +3/8
     - of the carrier spacing
   * - Block period
     - at most 18,000 cycles
     - sustained, neither stream stalled
   * - FFT lanes
     - 2
     - ``FFT_LANES``, see section 5

2 Carrier Map
=============

The carrier map is fixed. Carrier k = 16m + c (m = 0 to 15) is a pilot when c is 0, 4, 8 or 12, a null
when c is 6, 7, 9 or 10, and a data carrier otherwise. Pilot i sits on carrier 4i and carries P s_i, where
s_i is +1 when bit i of ``PILOT_SIGNS`` = 64'hA3C5_9E2B_71D4_0F68 is 0 and -1 when it is 1. The sign
sequence keeps the pilots from adding up in time every 64 samples.

Every 16 carriers the pilot on carrier 16m+8 is the centre of a cluster of null, null, pilot, null, null.
The inner nulls 16m+7 and 16m+9 hear that pilot through the neighbor leak of a residual offset, and give
the neighbor ratios. The outer nulls 16m+6 and 16m+10 give the noise term. All 64 nulls give the Doppler
metric.

The channel limit is a delay spread of 32 samples. Pilots 4 carriers apart sample the channel's frequency
response at a spacing that resolves delays up to 64 samples, so the limit leaves a factor of two for the
interpolator (section 8).

3 Units
=======

The block is built from the units below. Their sizes are given in section 3.1.

.. list-table:: Units
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Function
   * - ``odm_ahb_bridge``
     - AHB-Lite slave on ``hclk``, request and acknowledge toggle crossing, ``irq``
   * - ``odm_csr``
     - control and status registers in the core domain
   * - ``odm_ingress``
     - sample stream, framing, tail store writes, tail rotation and overlap-add
   * - ``odm_tail_store``
     - samples 256 to 287 of each hydrophone, unrotated, in four gated rings of flip-flops (section 6.8)
   * - ``odm_tail_rotate``
     - the ``(+-1 +-j)`` term of a tail sample, in ingress and in each FFT lane
   * - ``odm_sequencer``
     - block phases, buffer ownership, best-offset choice, unit clock enables
   * - ``odm_fft``
     - two radix-2 lanes with a fused tail addition, rotation and radix-4 pass, null energy, estimator
       service
   * - ``odm_phase_rom``
     - sine and cosine table for twiddles and trial rotations
   * - ``odm_estimator``
     - pilot gains, neighbor ratios, noise term, interpolation, normal matrix
   * - ``odm_ldl``
     - banded factorization loop, reciprocal, forward and back substitution
   * - ``odm_egress``
     - data-carrier selection and the symbol stream
   * - ``odm_link``
     - two 144-bit register stages of the SoC link
   * - ``odm_sram_*``, ``odm_clock_gate``, ``odm_sync``, ``odm_reset_sync``
     - wrappers around the kit's SRAMs, clock gate and synchronizer flip-flops

Every multiplier is an 18 x 18 signed radix-4 Booth tree alone in a pipeline stage, registered at both
ends as carry-save sum and carry vectors, because the tree and its final adder together exceed the period
at the slow corner. Adds
and rounding go in the stage after it. The estimator has no multipliers of its own and borrows the eight
real multipliers of the two FFT lanes, which are idle while it runs.

The twiddle and rotation products use a table and a general multiplier. In the terms of the reference
document "High-level Intellectual Property Obfuscation via Decoy Constants" (section "Time-Multiplexed
Constant Multiplication"), this is the multiplexed-constant (mux-mul) architecture. It was chosen because
128 twiddles and 2,048 rotation phases are too many constants for a shared shift-and-add network to be
smaller. The tail rotation multiplies by one of four constants (plus or minus one, plus or minus j, over
the square root of two) and uses shift and add. Ingress rotates tail samples 288 to 319 by the previous
block's offset. Samples 256 to 287 wait unrotated in the tail store, and each transform rotates them by
its own offset before the trial rotation, so every trial is searched over the full buffer.

3.1 Size
--------

The requirements give a size of about 32,000 cells, and the synthesis of release 1.0 (run route_18)
measures 90,566 cells of logic, flip-flops and clock gates, about 2.8 times as many. The requirements also
accept a transform of one lane, with which the estimator would take 8,806 cycles and the block period
about 29,890 cycles (section 5.4). That design has not been built, and its size is not known.

The flat synthesis of the frozen RTL (commit 2ffede4) gives 86,297 cells without the buffers that ABC
inserts and the floorplan removes. The flat netlist keeps no unit names, so the share of each unit is
taken from a synthesis of the same RTL with the flow's settings and every module boundary kept
(``SYNTH_HIERARCHICAL=1``). Its total of 98,848 cells is 14.5% above the flat count, since synthesis
cannot optimize across the kept boundaries. The shares are given in the following table, with buffers left
out as above. The multipliers are the 18 x 18 Booth trees (``odm_mul``) of each unit. That RTL has no tail
store (section 6.8).

.. list-table:: Synthesized size by unit
   :header-rows: 1
   :widths: 52 16 16 16

   * - Unit
     - Cells
     - Flip-flops
     - Multipliers
   * - ``odm_fft``, with both lanes and the phase table
     - 34,355
     - 2,673
     - 8
   * - ``odm_ldl``
     - 29,873
     - 1,653
     - 4
   * - ``odm_estimator``, with its divider
     - 26,327
     - 3,790
     - 0
   * - ``odm_ingress``
     - 5,358
     - 422
     - 0
   * - ``odm_ahb_bridge``, ``odm_csr``, ``odm_sequencer``, reset synchronizer and clock gates
     - 1,035
     - 231
     - 0
   * - ``odm_egress`` and ``odm_link``
     - 753
     - 389
     - 0
   * - SRAM wrappers (ten)
     - 588
     - 512
     - 0
   * - Top level
     - 559
     - 0
     - 0
   * - Total
     - 98,848
     - 9,670
     - 12

Three counts of the same build are quoted in different places: the sign-off command's ``synth_cells``
(every cell of the synthesized netlist but the SRAMs, 184,416), the size that the size check compares with
the plan (logic, flip-flops and clock gates, 90,566) and the placed cells of the final floorplan check
(127,650, without the SRAMs). The following table gives the counts by kind at each stage of run route_18,
the flow of release 1.0, from ``flow/cell_counts.tcl``. Inverters count as logic, and filler cells are
left out.

.. list-table:: Cells by kind and stage (route_18)
   :header-rows: 1
   :widths: 34 13 13 13 13 14

   * - Kind
     - Synthesis
     - Floorplan
     - Placement
     - Clock tree
     - Final
   * - Logic
     - 80,900
     - 78,760
     - 78,760
     - 79,036
     - 79,036
   * - Flip-flops and clock gates
     - 9,666
     - 9,666
     - 9,666
     - 9,666
     - 9,666
   * - Buffers that synthesis inserts and the floorplan removes
     - 93,810
     - 1
     - 1
     - 1
     - 1
   * - Repair buffers (placement, hold after the tree, repair after routing)
     - 0
     - 0
     - 14,702
     - 16,880
     - 17,147
   * - Tie cells (a reset pin tied high on every flip-flop without reset)
     - 40
     - 11,004
     - 10,988
     - 10,988
     - 10,988
   * - Clock tree buffers
     - 0
     - 0
     - 0
     - 2,654
     - 2,654
   * - Spare cells, their ties and their diodes
     - 0
     - 0
     - 8,029
     - 8,029
     - 8,029
   * - Antenna diodes
     - 0
     - 0
     - 0
     - 0
     - 129
   * - SRAMs
     - 10
     - 10
     - 10
     - 10
     - 10
   * - Total
     - 184,426
     - 99,441
     - 122,156
     - 127,264
     - 127,660

The checked size is the first two rows at synthesis. The floorplan first removes 8,704 cells that drive
nothing, the 2,140 logic cells among them, and then the remaining synthesis buffers (87,283). The scan
replacement then ties the reset pin of 10,964 flip-flops high.
The spare budget counts 5,110 spare cells without their ties and diodes.

The kit has no full-adder or half-adder cell, so every adder and multiplier is built from simple gates,
and one multiplier takes 1,955 cells. The twelve multipliers alone take 23,460 cells, 24% of the total.
The synthesis stage of the flow gives 13,999 flip-flops (``sg13g2_dfrbpq_1``) before scan for this RTL,
4,096 of them in the tail store. The estimator's windows and product registers hold 3,790 (section 8.9).
The block period of 18,000 cycles also needs two transform lanes (section 5.4), which
doubles the lane logic and its multipliers.

4 Memories
==========

Ten SRAMs of the kit are used, each behind a wrapper that registers the read data beside the macro, so
the read latency is two cycles. The slow-corner clock-to-output of 5.25 ns leaves too little of the period
for logic after the macro. BIST inputs are tied off, ``A_DLY`` and ``B_DLY`` are tied to 1 and the bit
masks to all ones.

.. list-table:: Memories
   :header-rows: 1
   :widths: 14 38 20 28

   * - Instance
     - Macro
     - Size (um)
     - Use
   * - ``hb0`` to ``hb3``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 416.64 x 118.78
     - hydrophone buffers (time samples)
   * - ``fb0`` to ``fb3``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - FFT banks, then the spectra read by the estimator
   * - ``nm0``, ``nm1``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - normal matrix, then the factors

The spectra stay in the FFT banks after the final transform and the estimator reads them there. The
hydrophone buffers and the tail store, which is built from flip-flops (section 6.8), are therefore free as
soon as the final transform's first pass has read them, and the next block's ingress overlaps the rest of
the final transform and the estimator.

.. include:: plan/schedule.rst

.. include:: plan/ingress.rst

.. include:: plan/fft.rst

.. include:: plan/estimator.rst

.. include:: plan/ldl.rst

.. include:: plan/clocking.rst

.. include:: plan/floorplan.rst

.. include:: plan/model.rst

.. include:: plan/verification.rst

.. include:: plan/signoff.rst

.. include:: plan/revision_a1.rst

.. include:: plan/power.rst
