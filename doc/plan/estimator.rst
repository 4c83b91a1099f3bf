8 Channel Estimator (odm_estimator)
===================================

8.1 Function
------------

The estimator turns the four spectra of a block into the banded normal
equations that ``odm_ldl`` solves. For every carrier ``k`` it writes the
diagonal ``M_kk``, the two upper off-diagonals ``M_k,k+1`` and ``M_k,k+2``
and the matched-filter term ``z_k`` into ``nm0`` and ``nm1``. The channel
model is

    Y_hk = G_hk X_k + rhoA G_h,k-1 X_k-1 + rhoB G_h,k+1 X_k+1 + noise

with one pair of neighbor ratios ``rhoA`` and ``rhoB`` for the whole block
and all hydrophones. The unknowns are the normalised symbols ``x = X / P``,
so a gain ``G`` is held in spectrum LSBs as the received pilot times its
sign.

The unit runs in four phases after ``start``:

1. A pre-pass over the 16 pilot clusters accumulates the pilot energy, the
   two inner-null correlations and the outer-null energy.
2. A shift-subtract divider forms ``rhoA`` and ``rhoB``. The four pilots
   that open the interpolation window are read at the same time.
3. Three multiplier cycles form the block constants ``s``, ``c1`` and ``c2``.
4. The main pass visits the carriers in ascending order. It interpolates one
   new direct gain per carrier from a sliding window of pilots and writes one
   row of ``nm0`` and ``nm1`` per carrier.

The unit has no multiplier of its own. Every product is made on the eight
18 x 18 multipliers of ``odm_fft`` through ``mul_*``, and the spectra are
read through ``rd_*``. Both services are used only between ``start`` and
``done``.

8.2 Ports
---------

The ports are listed below. All are synchronous to ``clk``, and every output
is driven by a flop.

=============== ===== ====== ==================================================
Port            Dir   Width  Description
=============== ===== ====== ==================================================
``clk``         in    1      core clock (gated copy)
``rst_n``       in    1      asynchronous reset, active low
``start``       in    1      pulse, ignored while ``busy``
``done``        out   1      pulse in the cycle after the last ``nm`` write request
``busy``        out   1      high from the edge that samples ``start`` through the ``done`` cycle
``rd_en``       out   1      spectrum read request
``rd_carrier``  out   8      carrier of the request
``rd_data``     in    128    ``{h3, h2, h1, h0}``, each ``{Q, I}``
``mul_en``      out   1      multiplier operands valid
``mul_a``       out   144    eight 18-bit operands, multiplier 0 in the low bits
``mul_b``       out   144    eight 18-bit operands
``mul_sum``     in    336    eight 42-bit sum vectors of the products
``mul_carry``   in    336    eight 42-bit carry vectors of the products
``nm0_en``      out   1      ``nm0`` request, asserted only with ``nm0_we``
``nm0_we``      out   1      ``nm0`` write
``nm0_addr``    out   8      carrier ``k``
``nm0_wdata``   out   64     row word of ``nm0``
``nm1_en``      out   1      ``nm1`` request, asserted only with ``nm1_we``
``nm1_we``      out   1      ``nm1`` write
``nm1_addr``    out   8      carrier ``k``
``nm1_wdata``   out   64     row word of ``nm1``
``nm0_rdata``   in    64     not used
``nm1_rdata``   in    64     not used
=============== ===== ====== ==================================================

A read request held in ``rd_*`` and sampled by the FFT at edge ``t`` returns
data that the estimator samples at edge ``t+3``. Operands sampled at edge
``t`` return sum and carry vectors that the estimator samples at edge
``t+2``. The vectors are registered as they enter, before any logic,
because the flops that drive them are placed in the FFT lanes. Only bits 36
to 0 are kept. A product is only defined as the sum of its two vectors
modulo 2^42, so the first level of the product tree adds the four vectors of
a product pair in one 37-bit sum. The estimator never reads ``nm0`` or
``nm1``.

8.3 Fixed-Point Formats
-----------------------

All arithmetic is on two's complement integers. Rounding is always
``round(x, n) = floor((x + 2^(n-1)) / 2^n)``, which is an arithmetic right
shift after adding half an LSB, so ties go towards plus infinity. The
saturating clamps are named as follows:

=============== ===============================================
Name            Range
=============== ===============================================
``sat16``       -32,768 to 32,767
``sat18``       -131,072 to 131,071
``satc``        -131,071 to 131,071 (symmetric, so negation is exact)
``satd``        0 to 32,767
=============== ===============================================

The unit of ``M``, ``z`` and ``REG`` is 2^11 squared spectrum LSBs. A unit
channel at the nominal level (carrier amplitude 2^11) on four hydrophones
therefore gives ``M_kk`` near 2^13 = 8,192, and ``x = M^-1 z`` is the
normalised symbol. The quantities of the pre-pass and the block constants
are defined in the next table, where ``Yp``, ``Y6``, ``Y7``, ``Y9`` and
``Y10`` stand for carriers ``16m+8``, ``16m+6``, ``16m+7``, ``16m+9`` and
``16m+10`` of hydrophone ``h``, and sums run over ``m = 0..15`` and
``h = 0..3``.

======== ======== ================================================================
Name     Bits     Definition
======== ======== ================================================================
den      40       sum ``|Yp|^2``, exact
numB     40 + 40  sum ``conj(Yp) Y7``, exact
numA     40 + 40  sum ``conj(Yp) Y9``, exact
noise    40       sum ``|Y6|^2 + |Y10|^2``, exact
rho      18 + 18  per component ``sign(n) min(floor(|n| 2^16 / den), 131,071)``, 0 when ``n = 0``
s        18       ``min(2^15 + round(|rhoA|^2 + |rhoB|^2, 17), 131,071)``, 1.0 = 2^15
c1       18 + 18  ``satc(rhoB + conj(rhoA))`` per component, 1.0 = 2^16
c1r      18 + 18  ``satc(round(c1 (COS8 - j SIN8), 16))``, 1.0 = 2^16
c2       18 + 18  ``satc(round(conj(rhoA) rhoB, 16))``, 1.0 = 2^16
c2r      18 + 18  ``satc(round(c2 (ROOT - j ROOT), 16))``, 1.0 = 2^16
noiseM   15       ``min(round(noise, 18), 32,767)``, the mean outer-null energy in ``M`` units
======== ======== ================================================================

The ratios are divided with ``n`` the real or imaginary part of ``numA`` or
``numB``. The constants are COS8 = 60,547, SIN8 = 25,080 and ROOT = 46,341
(cos pi/8, sin pi/8 and cos pi/4 at 1.0 = 2^16).

The per-carrier quantities follow. ``P(i)`` is the pre-rotated pilot gain
``s_i j^i Y(4i)``, held as 17 bits, with the pilot index taken modulo 64.

======== ======== ================================================================
Name     Bits     Definition
======== ======== ================================================================
G'(j)    17 + 17  ``round(sum_m T(j mod 4, m) P(j div 4 - 1 + m), 12)``, 0 for ``j > 255``
W(k)     18 + 18  ``sat18(round(Y_k 2^16 + conj(rhoB) Y_k-1 + conj(rhoA) Y_k+1, 16))``
E(k)     18       ``min(round(sum_h |G'_hk|^2, 11), 131,071)``
X1(k)    18 + 18  ``sat18(round(sum_h conj(G'_hk) G'_h,k+1, 11))``
X2(k)    18 + 18  ``sat18(round(sum_h conj(G'_hk) G'_h,k+2, 11))``
Z(k)     18 + 18  ``sat18(round(sum_h conj(G'_hk) W_hk, 11))``
M_kk     16       ``satd(round(s E, 15) + noiseM)``
M_k,k+1  16 + 16  ``sat16(round(c1r X1, 16))``
M_k,k+2  16 + 16  ``sat16(round(c2r X2, 16))``
z_k      16 + 16  ``sat16(round(R(k) Z, 16))``
======== ======== ================================================================

Spectra outside carriers 0 to 255 are zero, so ``W(0)`` has no ``rhoB`` term
and ``W(255)`` no ``rhoA`` term. ``G'`` is zero above carrier 255, so
``M_255,256``, ``M_254,256`` and ``M_255,257`` are written as zero. ``R(k)``
is ``exp(j pi k / 8)`` with components ``round(65,536 cos)`` and
``round(65,536 sin)``, built from 65,536, COS8, SIN8 and ROOT. Each complex
product is formed on the multipliers as the full four-product sum, and only
the sum is rounded.

The interpolation runs on pre-rotated gains, which centre the delays 0 to 32
on 16. The de-rotation ``exp(-j pi k / 8)`` is not applied to ``G'``.
It cancels in ``|G|^2``, becomes the factor ``exp(-j pi / 8)`` in ``c1r``
and ``exp(-j pi / 4)`` in ``c2r``, and appears as ``R(k)`` on ``z_k``. This
saves 16 real products per carrier.

8.4 Interpolation
-----------------

Carrier ``j = 4i + p`` takes its gain from pilots ``i-1`` to ``i+2`` with the
taps ``T(p, m)`` below (1.0 = 4,096). Pilot carriers take the pilot gain
unchanged. The taps for ``p = 1`` and ``p = 2`` are the minimax design over
normalised pilot-rate frequencies of -1/4 to +1/4, which is the range of the
pre-rotated delays 0 to 32, and ``p = 3`` mirrors ``p = 1``.

===== ======== ======== ======== ========
p     T(p,0)   T(p,1)   T(p,2)   T(p,3)
===== ======== ======== ======== ========
0     0        4,096    0        0
1     -356     3,479    1,165    -259
2     -415     2,417    2,417    -415
3     -259     1,165    3,479    -356
===== ======== ======== ======== ========

Because a channel with whole-sample delays has a response that repeats every
256 carriers, the pilot index wraps, and carriers 0 to 3 and 253 to 255 are
interpolated like any other. The error of the direct gain for a single path
of delay 0 to 32 samples, without noise and through the integer model, is
given below together with plain linear interpolation of the raw pilot gains.

=============================================== ============
Estimate                                        Worst error
=============================================== ============
This filter, any delay 0 to 32 (worst at 27)    -32.9 dB
Linear interpolation, delay 32                  0.0 dB
=============================================== ============

8.5 Neighbor Ratios and Noise
-----------------------------

``rhoB`` is the least-squares ratio of the inner null ``16m+7`` to the
cluster pilot, and ``rhoA`` that of ``16m+9``, pooled over 16 clusters and
four hydrophones. The direct gain of the pilot cancels in the ratio, so no
pilot sign is needed. Leakage from carriers two or more places away is not
in the model and sets the error of the ratios. At a residual offset of 1/8
it carries -16.9 dB of the direct power. The table below gives the ratio
error from eight random channels with delays up to 32 samples at 30 dB SNR.

=============== =========== =========== ============= ===========
Residual offset abs(rhoA)   abs(rhoB)   Worst error   RMS error
=============== =========== =========== ============= ===========
0               0           0           0.0078        0.0050
1/8             0.1429      0.1111      0.0410        0.0298
=============== =========== =========== ============= ===========

The outer nulls also hear their data neighbors through the same leakage
(``16m+6`` hears ``16m+5`` through ``rhoA``, ``16m+10`` hears ``16m+11``
through ``rhoB``). The noise term is therefore biased upwards by
``(|rhoA|^2 + |rhoB|^2) / 2`` times the mean ``|G'|^2`` of a hydrophone to
first order. With leakage from farther carriers included, the bias at a
residual offset of 1/8 is 0.029 times the mean ``|G'|^2``. That is about 60
LSB of ``M`` for a unit channel, or 0.7 % of a diagonal of 8,192. At a
residual offset of 0 the bias is below the measurement noise.

8.6 Schedule
------------

Every multiplier cycle issues one operation of eight products. The
incoming vectors are registered, and the products are then summed in a
fixed tree, pairs first (``L1``), then fours (``L2``), then all eight
(``L3``, with the upper four added or subtracted). An operation takes its
result from ``L1``, ``L2`` or ``L3``. The half LSB of every rounding is
added inside the tree, in ``L1`` for results taken from pairs and in ``L2``
for the others, so the result stages only shift and saturate. The spectrum
term of ``W`` and the 1.0 of ``s`` join the constant of ``L2``. ``L1``
and ``L2`` are reduced by 3:2 layers to two rows and resolved by one
prefix adder each (``odm_adder``), because mapped flat their sums became
carry chains (run route_11: ``L1`` was the worst endpoint after routing,
-0.595 ns).

An operation is decided in cycle ``c``, its operands are selected in cycle
``c+1`` and registered on ``mul_a`` and ``mul_b`` for cycle ``c+2``. A
result rounded from ``L1`` can be used by an operation decided in cycle
``c+6``, and a result from ``L2`` or ``L3`` (which takes one more
stage for the add and one for the shift and saturation) by an operation
decided in cycle ``c+8``. The divider is loaded in the fourth cycle of each
ratio component, after the last correlation sum has settled. The block
constants take seven cycles. ``s`` and the unrotated ``c2`` are decided in
the first, ``c1r`` in the third and ``c2r`` in the seventh.

The pre-pass reads five carriers of each cluster (``16m+6``, ``+10``, ``+8``,
``+7``, ``+9``) and issues seven operations on them, one cluster every seven
cycles. The divider takes 19 cycles for each of the four ratio components (load,
first trial difference, 17 steps). It holds the trial difference (remainder
minus divisor) rather than the remainder and steps it without restoring, so
the quotient bit and the choice of add or subtract come from its registered
sign. The quotient bits are those of the restoring divider.

The main pass runs in iterations of 17 cycles. Iteration ``j`` (0 to 258)
interpolates ``G'(j)``, forms the sums of row ``k = j-2`` and finishes
row ``j-3``. The operations of an iteration are listed below.

====== ================= =============================================
Cycle  Operation         Products
====== ================= =============================================
0..3   interpolate h     ``G'_h(j)``, four taps of I and of Q
4..7   combine h         ``W_h(k)``, the two ``rho`` products of I and of Q
8      scale 1           ``c1r X1`` and ``c2r X2`` of row ``j-3``
9      scale 2           ``R Z`` and ``s E + 2^15 noiseM`` of row ``j-3``
10     energy            ``E(k)``
11, 12 cross 1           ``X1(k)`` real and imaginary
13, 14 cross 2           ``X2(k)`` real and imaginary
15, 16 match             ``Z(k)`` real and imaginary
====== ================= =============================================

The operations are listed by the cycle in which they are decided. A carrier
needs 133 real products: 32 for the interpolation, 32 for the combined
spectra, 8 for the energy, 16 for each cross term, 16 for the matched
filter and 13 for the scaling of the previous row. They fill 133 of the 136
product slots. Spectrum ``j`` is requested (``rd_en``
high) in cycle 13 and enters the spectrum window at the end of the iteration
(as zero for ``j > 255``). When ``j mod 4 = 3``, pilot ``(j div 4 + 3) mod
64`` is requested in cycle 12 and shifted into the pilot window. The gain
window shifts at the end of cycle 1. The write request of row ``j-3`` is
presented to both memories in cycle 16 of iteration ``j``, so rows 0 to 255
are written in iterations 3 to 258. Iterations 0 to 2 fill the windows and
write nothing, and iteration 258 ends after its write.

The cycle counts are given below, counted from the first cycle after
``start`` is sampled.

============================== =========
Phase                          Cycles
============================== =========
Pre-pass                       119
Divider and pilot window       80
Block constants                7
Main pass and last write       4,403
Total, ``start`` to ``done``   4,609
============================== =========

The total is the number of edges from the one that samples ``start`` to the
one that raises ``done``, as measured by the unit test. It does not depend on
the data.

8.7 Memory Use
--------------

Each row is written once to each memory at address ``k``:

    nm0[k] = {M_k,k+1 (Q, I), 16'h0000, M_kk}
    nm1[k] = {z_k (Q, I), M_k,k+2 (Q, I)}

The estimator holds a window of four raw pilot spectra, three spectra
(``k-1`` to ``k+1``), three interpolated gains (``k`` to ``k+2``) and four
combined spectra ``W``, all for four hydrophones. The spectra are read 404
times in a block: 80 cluster carriers in the pre-pass, the four opening
pilots, 256 spectra and 64 pilots in the main pass.

8.8 Verification
----------------

The unit test in ``tests/unit/estimator`` runs the RTL against behavioural
models of the two FFT services and of the two memories and compares every
word written to ``nm0`` and ``nm1`` with the integer model
``model/estimator.py``. Outside the cycles in which a request is due, the
service models drive random data, so a sample taken in the wrong cycle shows
up as a mismatch. Each case runs two blocks back to back with a second
``start`` pulse in the middle of the first, and checks that every row is
written exactly once, that ``busy`` covers the block and that no request is
made while idle. The cases in ``tests/cases/unit_estimator`` are generated
from the model by ``gen_vectors.py``.

=================== ===========================================================
Case                Content
=================== ===========================================================
flat_clean          one path at delay 0, no offset, no noise
spread32_eighth     four paths over 32 samples, offset +1/8, 30 dB
spread20_minus      four paths over 20 samples, offset -1/8, 15 dB
strong              eight times the nominal level, clipped spectra
fullscale           uniform random spectra
weak_pilots         near-zero pilots, ratios and scale at their limits
silent              all zero
=================== ===========================================================

The accuracy figures of sections 4 and 5 come from ``study.py`` in the same
folder, which fails when the interpolation error exceeds -25 dB or a ratio
error exceeds 0.06.

8.9 Implementation
------------------

The registers of the RTL are listed below. They add up to 3,948 bits, of
which synthesis keeps 3,750 (most bits of the rounding constants are
constant).

================================================ ===========
Registers                                        Bits
================================================ ===========
pilot window (4 pilots, 4 hydrophones)           512
spectrum window (3 carriers)                     384
gain window (3 carriers)                         408
operand registers (``mul_a``, ``mul_b``)         288
product vectors (``mul_sum``, ``mul_carry``)     592
product tree, rounding constants, sum stage      528
pre-pass accumulators, divider and ``noiseM``    397
combined spectra, row sums, constants, results   653
control and tags                                 186
================================================ ===========

The figures below come from the block's own synthesis settings applied to
the unit alone (ABC area script, Kogge-Stone adders, 7.142 ns target), then
global placement at 50 % utilization and ``repair_design``, which buffers
but does not size. Timing is at the slow corner (1.08 V, 125 C) with 5 %
late derate and 0.415 ns of uncertainty, which holds 0.2 ns for the scan
flop. The product vectors arrive with 2.0 ns of input delay and the other
inputs with 1.0 ns. Without sizing, every net of high fanout becomes a chain
of ``buf_1`` cells, so the slack is pessimistic against a placed and sized
block.

================================ ============= =============
Figure                           Registered    Unregistered
                                 vectors       vectors
================================ ============= =============
Cells after synthesis            23,408        23,575
Cell area (um2)                  358,221       324,757
Flops                            3,750         3,013
Worst slack                      -1.98 ns      -4.79 ns
Total negative slack             -142.6 ns     -2,023.5 ns
Failing endpoints                240           1,292
Product inputs to first flop     +4.22 ns      -0.72 ns
================================ ============= =============

Two stages still fail. The operand multiplexer (``issue_family`` and
``op_issue`` to ``mul_a`` and ``mul_b``) misses by up to 1.98 ns, almost all
of it in the buffer trees of the family and hydrophone selects, which fan
out to 288 operand bits. The divider step (``remainder`` to ``remainder``,
a 41-bit subtraction and a four-way select) misses by 1.14 ns. The
selection of the spectrum term for ``L2`` misses by 0.62 ns and the pilot
shift enable by 0.25 ns.
