7 FFT Unit (odm_fft)
====================

7.1 Function
------------

The FFT unit transforms the four hydrophone buffers of a block with two
radix-2 decimation-in-time lanes. Lane 0 transforms hydrophones 0 and 1
(frames 0 and 1) in banks ``fb0`` and ``fb1``, and lane 1 transforms
hydrophones 2 and 3 in ``fb2`` and ``fb3``. The two lanes run in lockstep
on the same addresses and share one phase table.

A transform is started with a trial offset index ``t`` (0 to 3, for
eps = -3/8, -1/8, +1/8 and +3/8 of a carrier spacing) and a pass kind. It
runs three passes:

1. The rotation pass reads each buffer once, one sample per cycle and lane.
   Sample ``n < 32`` first takes word ``n`` of its hydrophone's ring in
   the tail store (sample ``256 + n``), rotated by ``exp(-j 2 pi eps)``
   for the transform's own offset and added with saturation. The pass then
   multiplies sample ``n`` by ``exp(-j 2 pi eps n / 256)`` on the lane's
   complex multiplier and combines the first two radix-2 stages as a
   radix-4 butterfly built from adders.
2. Six radix-2 stages (stages 2 to 7) run in place in the banks. In each
   stage a lane transforms frame 0 and then frame 1, so the writes of one
   frame drain while the other frame is read.
3. In a trial transform only, the null pass reads the 64 null carriers of
   all four spectra and sums ``I^2 + Q^2`` exactly into ``null_energy``.

Every transform reads the full buffer. The tail within the stated delay
spread of 32 samples lies in samples 256 to 287, which ingress keeps
unrotated in the tail store (section 6.8). Each trial therefore adds that
tail as it would be rotated if the trial's offset were right, and the final
transform adds it for the chosen offset. Samples 288 to 319 are already in
the buffer, rotated by ingress for the previous block's offset
(section 6.3.2).

After a final transform the four spectra stay in the banks in natural
carrier order, where the estimator reads them. While the unit is idle it
also lends its eight multipliers and its bank read ports to the estimator.

7.2 Ports
---------

The ports are listed below. All are synchronous to ``clk``. Every output
except ``est_rd_data``, ``est_mul_p``, ``busy``, ``tail_shift`` and the
tied ``fb_a_we`` and ``fb_a_wdata`` is driven by a flop. ``est_rd_data`` is
a multiplexer after the SRAM wrapper registers, ``est_mul_p`` comes
straight from the product registers, and ``busy`` and ``tail_shift`` are
decodes of the state and count registers.

=================== ===== ====== ================================================
Port                Dir   Width  Description
=================== ===== ====== ================================================
``clk``             in    1      core clock (gated copy)
``rst_n``           in    1      asynchronous reset, active low
``start``           in    1      pulse, sampled only while ``busy`` is low
``final_pass``      in    1      final transform when 1, trial when 0
``offset``          in    2      trial offset index ``t``, sampled with ``start``
``busy``            out   1      high from the cycle after ``start`` up to and including ``done``
``src_done``        out   1      pulse, every buffer read of the transform is complete
``done``            out   1      pulse, last cycle of ``busy``
``null_energy``     out   40     null metric, held from ``null_valid`` to the next trial's null pass
``null_valid``      out   1      pulse with ``done`` of a trial transform
``hb_en``           out   4      buffer read enables, buffer ``i`` in bit ``i``
``hb_addr``         out   32     buffer addresses, buffer ``i`` in bits ``8i+7:8i``
``hb_rdata``        in    128    buffer read data, ``{Q, I}`` each
``tail_shift``      out   4      tail store read shift, ring ``i`` in bit ``i``
``tail_word``       in    128    tail store output words, ring ``i`` in bits ``32i+31:32i``
``fb_a_*``          out   --     port A of the four banks, reads only (``fb_a_we`` = 0)
``fb_a_rdata``      in    128    port A read data
``fb_b_*``          out   --     port B of the four banks, writes and frame 1 reads
``fb_b_rdata``      in    128    port B read data
``est_rd_en``       in    1      spectrum read request
``est_rd_carrier``  in    8      carrier of the request
``est_rd_data``     out   128    ``{h3, h2, h1, h0}``, each ``{Q, I}``
``est_mul_en``      in    1      multiplier operands valid
``est_mul_a``       in    144    eight 18-bit operands, multiplier 0 in the low bits
``est_mul_b``       in    144    eight 18-bit operands
``est_mul_sum``     out   336    eight 42-bit sum vectors of the products
``est_mul_carry``   out   336    eight 42-bit carry vectors of the products
=================== ===== ====== ================================================

A second ``start`` while ``busy`` is high is ignored. The buffers and the
tail store may be written by ingress from the cycle after ``src_done``.

7.3 Bank Map
------------

Point ``p`` of frame ``f`` of a lane is held in the lane's bank of parity
``parity(p)`` (the XOR of the eight bits of ``p``) at address
``{f, p[7:1]}``. The two points of every radix-2 butterfly differ in one bit,
so they lie in different banks, and each bank sees one read on port A and
one write on port B per cycle. Hydrophone ``h`` therefore holds carrier
``k`` in bank ``2 (h div 2) + parity(k)`` at address ``{h mod 2, k[7:1]}``
after a transform. Both frames of a carrier sit in the same bank, so the
null pass and the estimator read frame 0 on port A and frame 1 on port B in
the same cycle.

Within a radix-2 stage every address is read once and written once, and a
write reaches the bank seven cycles after the read of its butterfly, so a
write never meets a read of the same address. A read of the next stage
needs data written more than 120 cycles earlier, because the other frame
runs in between.

7.4 Fixed-Point Formats
-----------------------

The spectrum is ``DFT(rotated buffer) / 16``. The rotation pass divides by
two and the radix-2 stages 2, 4 and 6 divide by two, which keeps the RMS
value of every intermediate stage at or below that of the output, so for
noise-like input an intermediate stage saturates no earlier than the
output does. Each product is floored to 1/16 of an output LSB before the
products are summed, and every later sum is exact until one rounding per
output. Rounding is ``round(x, n) = floor((x + 2^(n-1)) / 2^n)``, an
arithmetic shift after adding half an LSB, so ties go towards plus
infinity. ``sat16`` clamps to -32,768 to 32,767.

The table below gives the quantities of one frame. ``w`` is a word of the
frame's ring in the tail store, ``x`` a sample after the tail addition,
``(c, s)`` the cosine and sine from the phase table, ``A`` and ``B`` the
points ``p`` and ``q = p + 2^stage`` of a butterfly, ``fl(v)`` is
``floor(v / 4096)``, and each complex quantity is given per component.

============= ======== ==================================================================
Quantity      Bits     Definition
============= ======== ==================================================================
w             16 + 16  tail store word ``n`` ``{Q, I}`` (sample ``256 + n``), ``n < 32``
y             18 + 18  ``(+-1 +-j)`` term ``u`` of ``w`` for offset ``t`` (table of section 6.3.2)
e             17 + 17  ``floor((181 y + 128) / 256)``
x             16 + 16  buffer word ``n``, and ``sat16(word + e)`` for ``n < 32``
(c, s)        18 + 18  phase table, 1.0 = 65,536
r             22 + 22  ``(fl(xI c) - fl(xQ s), fl(xI s) + fl(xQ c))``, 1 = 1/16 LSB
acc(q)        24 + 24  ``16 + sum_i r_i (-j)^(q i)``, i = 0..3, sample ``n = m + 64 i``
radix-4 out   16 + 16  ``sat16(acc(q) >> 5)`` at point ``bitrev8(m) + q``
t             22 + 22  ``B (c + j s)`` formed as ``r``, twiddle ``W256^k``,
                       ``k = (p mod 2^stage) 2^(7-stage)``
stage 2, 4, 6 16 + 16  ``sat16((16 (A + 1) + t) >> 5)`` and ``sat16((16 (A + 1) - t) >> 5)``
stage 3, 5, 7 16 + 16  ``sat16((16 A + 8 + t) >> 4)`` and ``sat16((16 A + 8 - t) >> 4)``
null_energy   40       ``sum`` over the four spectra and 64 nulls of ``I^2 + Q^2``, exact
============= ======== ==================================================================

The butterfly writes the sum to point ``p`` and the difference to point
``q``. At ``k = 0`` the twiddle is exactly 1.0, so the undivided stages
add without error there. The 40-bit null energy cannot overflow, because
256 values of at most ``2^31`` sum to at most ``2^39``. It is accumulated
in carry-save form from the eight squares of each null carrier and
resolved in two 20-bit halves after the last one.

7.5 Phase Table
---------------

A phase index ``phi`` of 11 bits stands for ``exp(+j 2 pi phi / 2048)``.
The rotation of sample ``n`` in transform ``t`` uses
``phi = (-8 eps n) mod 2048`` with ``8 eps`` in {-3, -1, +1, +3}, and the
twiddle ``W256^k = exp(-j 2 pi k / 256)`` uses ``phi = (-8 k) mod 2048``.

``odm_phase_rom`` holds the first octant as 257 entries
``C(r) = round(65,536 cos(2 pi r / 2048))`` (17 bits) and
``S(r) = round(65,536 sin(2 pi r / 2048))`` (16 bits) for ``r = 0..256``,
rounded to nearest (no entry is a tie). The octant ``o = phi[10:8]`` and the
step ``r = phi[7:0]`` select an entry as follows, with ``r' = 256 - r`` in
the odd octants.

====== ========= ========== ==========
Octant Entry     cos        sin
====== ========= ========== ==========
0      ``r``     ``C``      ``S``
1      ``r'``    ``S``      ``C``
2      ``r``     ``-S``     ``C``
3      ``r'``    ``-C``     ``S``
4      ``r``     ``-C``     ``-S``
5      ``r'``    ``-S``     ``-C``
6      ``r``     ``S``      ``-C``
7      ``r'``    ``C``      ``-S``
====== ========= ========== ==========

Every cosine and sine is within 0.5 LSB of the exact value. The table has
three register stages (fold, entry, sign) and is generated into the RTL by
``model/fft.py``.

7.6 Schedule
------------

Each pass issues one operation per cycle for both lanes. The rotation pass
reads the samples of group ``m`` in the order ``m``, ``m+128``, ``m+64``,
``m+192``, so the butterfly adders form ``r0 + r2``, ``r0 - r2`` and then
``r1 + r3``, ``r1 - r3``, and a second set of adders gives outputs 0 and 2
and one cycle later outputs 1 and 3. The latency of an operation is counted
in clock edges after its issue cycle, as follows.

===== ==============================================================================
Edge  Action
===== ==============================================================================
1     bank request registers (``fb_a_*``), phase table fold
2     SRAM samples the request, phase table entry
3     SRAM wrapper register or sample register, phase table sign, operand controls
4     operand registers of the multipliers
5     products
6     complex sum ``r`` or ``t``, butterfly base
7     butterfly sums, or radix-4 pairs after the second and fourth sample
8     butterfly results clipped into the port B write registers
9     butterfly write in the bank
===== ==============================================================================

The rotation pass reads the hydrophone buffers one cycle ahead of its
issue, so that each lane can add the tail term in a stage of its own before
the operand registers. The request for the first sample is registered at
the edge that samples ``start``. The sample path is given in the following
table, in the same edges.

===== ==============================================================================
Edge  Action
===== ==============================================================================
0     buffer request registers (``hb_en``, ``hb_addr``)
1     SRAM samples the request, ring shifted (``tail_shift``), tail term ``y``
2     SRAM wrapper register, scaled tail term ``e``, frame select of each lane
3     sample register ``x``, the buffer word plus ``e`` saturated to 16 bits
4     operand registers of the multipliers
===== ==============================================================================

``tail_shift`` is decoded in the issue cycle of word ``n < 32`` of a frame
(step 0 of groups 0 to 31) and shifts the ring of that frame's hydrophone,
rings 0 and 2 for frame 0 and rings 1 and 3 for frame 1. The lane takes the
ring's output word in the same cycle. Every other sample gets a zero tail
term. The words of a frame are issued in the order 0 to 31, which is the
order of the ring.

Each lane registers its own copy of the operand controls at edge 3 and of
the frame select at edge 2, because the lanes are placed at opposite edges
of the die and one shared copy could not reach both operand selects within
the period. The carry-in of the second butterfly level (the subtract flag
of the right operand) is registered in each lane in the same way, reset and
kept, since flat synthesis merged the two lanes' plain copies into one
register that drove both lanes (run route_07, -0.095 ns into lane 1).

A radix-4 group has its outputs 0 and 2 summed at edge 8, clipped at
edge 9 and written at edge 10 of its fourth sample, and its outputs 1 and 3
one edge later. The null pass reduces the sixteen product vectors of a
carrier to six at edge 6, accumulates them at edge 7 and resolves the null
energy at edges 8 and 9, the edge at which ``null_valid`` rises. Two idle cycles after the rotation pass keep the
last radix-4 writes off port B when the butterfly writes start, and seven
idle cycles after the last stage let its writes reach the banks before the
null pass reads them. The cycle counts are given below, with ``start``
sampled at edge ``t`` and the first issue cycle ending at edge ``t+1``.

============================== ============ ============
Phase                          Trial        Final
============================== ============ ============
Rotation and radix-4 pass      512          512
Idle                           2            2
Radix-2 stages 2 to 7          1,536        1,536
Idle                           7            --
Null pass                      64           --
Pipeline drain                 9            9
``done`` sampled at edge       ``t+2130``   ``t+2059``
``src_done`` sampled at edge   ``t+515``    ``t+515``
============================== ============ ============

A block with four trials and a final transform keeps the unit busy for
4 x 2,130 + 2,059 = 10,579 cycles.

7.7 Estimator Service
---------------------

While ``busy`` is low the unit serves the estimator. A read request held
on ``est_rd_en`` and ``est_rd_carrier`` and sampled at edge ``t`` reads both
frames of the carrier from the bank of its parity in each lane (port A for
frame 0, port B for frame 1), and ``est_rd_data`` is valid to be sampled at
edge ``t+3``. Operands on ``est_mul_a`` and ``est_mul_b`` sampled with
``est_mul_en`` at edge ``t`` give ``est_mul_sum`` and ``est_mul_carry`` to
be sampled at edge ``t+2``. Multiplier ``i`` is lane ``i div 4``. Its sum
and carry vectors add to the signed product of the two 18-bit operands
modulo 2^42, and neither vector is meaningful alone. A request per cycle
can be made on each service. Requests while ``busy`` is high are ignored.

7.8 Memory Use
--------------

Every transform reads all 256 samples of each buffer and shifts each ring
of the tail store 32 times. In each radix-2 stage every bank is read 256
times on port A and written 256 times on port B. The rotation pass writes
every bank 256 times, two writes per bank in every four cycles. The null
pass reads each bank 32 times on each port. ``hb`` and the tail store are
never written by the unit.

7.9 Accuracy
------------

The model check (``tests/unit/fft/test_model.py``) compares the model with
``numpy.fft.fft / 16`` of the rotated buffer, to which the tail is added
exactly as ``exp(-j 2 pi eps)`` times the tail word, for uniform random
buffers and tails of up to 12,000 per component, which do not saturate,
over all four offsets and both pass kinds. The check fails above the
limits below, in output LSBs. It must also reject a model that rotates the
tail for a neighboring offset and one that leaves the tail out.

================================ ========
Figure                           Limit
================================ ========
RMS error, complex magnitude     1.5
Worst error, complex magnitude   8.0
Worst phase table error          0.5
================================ ========

The worst phase table error is 0.499 LSB.

7.10 Verification
-----------------

The unit test in ``tests/unit/fft`` runs the RTL with the SRAM wrappers and
the kit's functional SRAM models. It compares every word of the four banks
after each transform and the null energy with the model ``model/fft.py``,
reads every carrier back through ``est_rd_*``, and checks 250 sets of
multiplier operands including the extreme values. It also checks the cycle
counts of section 7.6, that no bank address is read and written in one
cycle, that port A is never written, that no buffer is read after
``src_done`` and that a second ``start`` while busy is ignored. The bench
loads the tail store of each case through an ``odm_tail_store`` and checks
that every pass shifts each ring exactly 32 times, that it leaves every
ring as loaded, and that no ring is shifted while the unit is idle. The
cases in ``tests/cases/unit_fft`` are generated from the model by
``gen_vectors.py`` in the same folder, with 128 tail words a case in
``tails.mem``. Bit 45 of ``params.mem`` is unused.

================ ====== ====== ===============================================
Case             Offset Kind   Content
================ ====== ====== ===============================================
0                0      trial  uniform random buffers and tails, up to 8,192
1                3      trial  pilot and data carriers, paths at 0 and 17,
                               offset +0.3
2                1      final  uniform random buffers and tails, up to 16,384
3                2      trial  full-scale uniform random buffers and tails,
                               saturating
4                3      final  full-scale tones, impulses and tails,
                               saturating
5                1      final  pilot and data carriers, paths at 0 and 16,
                               offset -1/8
6                1      trial  buffers and tails up to 3, rounding
7                2      final  tails up to 5 on a zero buffer, rounding
8                3      trial  pilot and data carriers, paths at 0 and 32,
                               offset +3/8
9                3      final  pilot and data carriers, strong path at 32,
                               offset +0.34
10               2      trial  impulses on both sides of word 32 and in the
                               tail
11               0      final  full-scale tails on a zero buffer
================ ====== ====== ===============================================

``run.sh`` also runs the model check ``test_model.py`` and two runs that
must fail, one with an expected bank word changed and one with a loaded
tail word changed.

7.11 Implementation
-------------------

The unit was synthesized flat with Yosys (``synth -booth``) on the
slow-corner library (1.08 V, 125 C) and timed in OpenROAD after fanout
buffering and gate sizing, without wires and with 3 % setup uncertainty.
The SRAMs lie outside the unit. The results are estimates until placement.
They were taken on lanes without the tail term and the sample register,
and the unit has not been synthesized alone with them.

=========================================== ============ ============
Figure                                      ``abc -D``   Flow script
=========================================== ============ ============
Cells                                       22,810       40,531
Multipliers (8 x 18 x 18)                   10,344       --
Phase table                                 about 1,150  --
Worst path outside the multipliers (ns)     6.37         6.73
Worst path into a product register (ns)     8.62         7.18
=========================================== ============ ============

The first column maps with ``abc -D 6500``, the second with the flow's own
adder map and ABC speed script, which inserts about 8,100 buffers. The
worst paths outside the multipliers run from the sum register through a
24-bit adder into the radix-4 registers. The 18 x 18 multiplier alone
exceeds the period at the slow corner, and the unit does not close timing
until that stage is shortened.

The multipliers therefore stop at the carry-save tree and register sum and
carry vectors of 42 bits. The lane sum adds the bits 33 to 12 of all eight
vectors of a butterfly with the carry out of each product's low 12 bits,
which keeps the per-product floor exact. Each part is two layers of 3:2
compressors and one prefix adder (``odm_adder``), and the low carries
and the ones of the real part's negations fill the free carry bits and
the carry-in, so the flat mapping cannot fold the sum into a carry chain
(run route_10: the lane sum ``sum_im`` was the worst endpoint at global
route, -0.147 ns). The null energy takes all sixteen
vectors into its carry-save accumulator. Three levels of 3:2 compressors
reduce them to six vectors on a register beside the accumulator, because
the lanes are placed apart and the full six-level tree with the wire from
the far lane missed the period by 1.37 ns. The following table gives the
estimate with ``abc -D 6000``, before fanout buffering, 0.415 ns setup
uncertainty (scan multiplexer included) and 5 % derate.

=========================================== ============ ============
Figure                                      Full product Carry-save
=========================================== ============ ============
Cells, without tie cells                    20,442       23,886
Multiplier stage slack (ns)                 -4.17        +1.34
Slack of the stage after the product (ns)   +0.73        +0.03
=========================================== ============ ============
