12 Reference Model and Test Inputs
==================================

12.1 Model
----------

The bit-exact model of the block is ``model/odm.py``. It takes the sample
stream as a list of beats ``(tid, tlast, I, Q)`` and returns the symbol
stream as ``(tlast, tdata)`` beats, together with one record per block
(chosen offset, framing error, dropped or handed over). It does no
arithmetic of its own. Every step is done by the unit model that specifies
the unit, in the order of the hardware:

1. ``ingress.Ingress`` takes the beats one at a time and hands over the four
   overlap-added buffers at hydrophone 3's TLAST.
2. ``fft.transform`` runs the four trial transforms, and
   ``sequencer.Sequencer`` picks the offset from their null energies.
3. The chosen offset is given back to ingress as the tail rotation of the
   next block, and ``fft.transform`` runs the final transform.
4. ``estimator.estimate`` builds the ``nm0`` and ``nm1`` words, and
   ``ldl.solve`` returns the 256 symbols with their pivots.
5. The egress step keeps the 128 data carriers and marks carrier 255 with
   ``tlast``.

The model assumes CTRL.ENABLE set for the whole stream, no reset after the
first beat and the reset value of REG (``16'h0040``). A stream is checked
against a case folder with ``python3 model/odm.py tests/cases/NAME``.

The floating-point reference ``model/reference.py`` runs the same steps in
double precision. It has its own framing, overlap-add, search, interpolation
(with the estimator's taps), normal matrix and a direct solve, so it checks
the unit models as well as serving the studies. Its regularization is REG
converted to squared spectrum units (``REG * 2^11``).

12.2 Transmitter
----------------

Each block carries 256 carriers. The levels are set in spectrum units, so a
unit channel returns every carrier at its own level at the transform output,
which is the DFT of the buffer divided by 16. The transmitter levels are
listed below.

=============== ========================================= ====================
Quantity        Value                                     Note
=============== ========================================= ====================
Pilot ``i``     ``P * s_i`` with ``P = 2048``             carrier ``4i``
Data carrier    ``(±1 ± j) * P / sqrt(2)``                QPSK, 1,448.2 each
Null carrier    0
Time sample     ``x[n] = (1/16) Σ X_k exp(j2πkn/256)``    ``n = 0..255``
Tail            64 zero samples                           ``n = 256..319``
RMS sample      1,774                                     192 active carriers
=============== ========================================= ====================

The data bits come from Python's ``random.Random`` seeded per case, so a
case is reproduced exactly by its seed. The inverse transform is a direct
sum in pure Python, which keeps the vectors independent of the numpy
version.

12.3 Channel
------------

Each hydrophone has its own set of one to six paths with integer delays of 0
to 32 samples and complex gains. A block leaves the channel as the linear
convolution of its 320 transmitted samples with the paths, truncated to 320
samples. Because the delay is at most 32, nothing spills into the next block.
Path sets are normalized to unit power, and a case can scale them to change
the input level.

The carrier offset ``eps`` is given in carrier spacings per block. Sample
``n`` of block ``b`` is multiplied by

    exp(j * (phi_b + 2π * eps_b * n / 256)),      phi_(b+1) = phi_b + 2π * eps_b * 320 / 256,   phi_0 = 0

so for a constant offset the phase advances continuously across blocks.
Tail sample ``256 + m`` then leads head sample ``m`` by ``2π * eps``. The
ingress tail rotation by ``exp(-j2π * eps_prev)`` removes exactly this lead
when the previous block's offset is right, and the trial rotation
``exp(-j2π * eps_t * n / 256)`` removes the rest within the block.

Complex Gaussian noise with variance ``σ² = P² / 10^(SNR/10)`` per sample is
added after the rotation. The SNR is therefore the carrier-to-noise ratio at
the transform output for a unit channel. The overlap-add doubles the noise on
the first 64 samples, which raises the noise per carrier by 1 dB. Each
component is rounded to the nearest integer and saturated to 16 bits. The
generator fails a case in which any component clips.

12.4 Sample Streams
-------------------

A block is sent as 4 x 320 beats in one of two orders. In the interleaved
order every sample index carries one beat of hydrophones 0, 1, 2 and 3 in
turn. In the whole order each hydrophone sends its 320 beats before the
next. In both, hydrophone 3's TLAST beat is the last beat of the block. The
framing faults are made as follows.

=============== ====================================================================
Fault           Stream
=============== ====================================================================
Short frame     the hydrophone sends 319 beats, TLAST on the last one
Long frame      the hydrophone sends 321 beats, the extra one random, TLAST on it
Missing TLAST   the hydrophone sends 320 beats without TLAST
Wrong first     the block opens with hydrophone 1 (order 1, 2, 0, 3)
=============== ====================================================================

12.5 Test Cases
---------------

The cases below are written to ``tests/cases`` by
``python3 model/gen_cases.py`` (all cases, or the names given). The run takes
about 4 s. Case ``n`` of the list uses seed ``1 + 100n``. The generator also
fails when a chosen trial offset differs from the expected one, when an
overflow case does not overflow, or when an input clips.

=============== ====== ==================================== ================ ======== ==================
Case            Blocks Channel                              Offset           SNR (dB) Trials
=============== ====== ==================================== ================ ======== ==================
basic           1      one path per hydrophone              +1/8             none     2
workload        4      4 paths up to 20 samples             +0.14            25       2 2 2 2
delay32         2      paths at 0 and 32, 5 in all          -1/8             30       1 1
residual        3      4 paths up to 20 samples             0                30       1 1 2
offset38        4      4 paths up to 20 samples             +3/8             25       3 3 3 3
drift           4      dominant path at 32                  +0.125 to +0.375 25       2 2 3 3
whole           2      4 paths, hydrophones whole           -3/8             25       0 0
framing         4      319 beats, good, 321 beats, good     +1/8             25       2 2 2 2
framing_tlast   4      no TLAST, good, wrong first, good    -1/8             25       1 1 (dropped) 1
hot             2      4 paths, 8 dB above nominal          -1/8             30       1 1
illcond         2      4 paths up to 20 samples             +1               30       3 3
quiet           4      gain 0, receiver noise only          0                54.5     2 1 2 0
fade16          2      two equal paths 16 samples apart     -1/8             30       1 1
clean_trials    4      same samples, no channel             each trial       none     2 0 1 3
full_tail       1      flat, tail beats at full scale       -1/8             none     1
strong_tail     2      flat, then 0.5 at 0 and 1 at 16      -1/8             none     1 1
=============== ====== ==================================== ================ ======== ==================

The cases cover the following points.

* ``workload`` is the sustained run. It gives the block period and the
  activity for power.
* ``delay32`` fills the stated delay spread of 32 samples, where a plain
  linear interpolation of the pilots fails.
* ``residual`` sits at a residual offset of 1/8 from the two nearest trials,
  so the neighbor gains carry the leakage. Either neighboring trial is
  right.
* ``offset38`` keeps an offset of 3/8. The first block adds its samples 288
  to 319 without rotation, the later ones rotated by the previous choice.
* ``drift`` moves the offset from trial 2 to trial 3 under a dominant path at
  delay 32, whose tail lies in samples 256 to 287. Every trial rotates that
  tail for its own offset, so the search must pick trial 3 in the third
  block although the second block chose trial 2.
* ``framing`` and ``framing_tlast`` send each framing fault followed by a
  good block. The short, long and unterminated blocks are handed over with
  the framing error set. The block that opens with the wrong hydrophone is
  dropped, so that case has three output blocks.
* ``hot`` makes the estimator clamp the diagonal at 32,767 and the pivot
  subtraction overflow upwards. Its ``case.txt`` gives the number of
  overflows.
* ``illcond`` has an offset of one whole carrier spacing, outside the search
  range. The neighbor-gain ratios saturate, the normal matrix becomes
  indefinite and the pivot subtraction overflows in both directions, so the
  saturation must keep the sign of each wrapped pivot.
* ``quiet`` holds receiver noise alone, about 2.7 LSB rms per component.
  The best two null metrics of its blocks are 40, 10, 256 and 219 counts
  apart, so the trial choice rests on the exact null-energy sum.
* ``fade16`` puts a null on carrier 16m + 8, the centre pilot of every
  cluster, so the pilot energy behind the neighbor ratios falls to about
  1/70 and 1/900 of the workload's, and the low bits of the ratio sums
  reach the symbols.
* ``clean_trials`` sends four clean blocks with zero tails, one on each
  trial offset, the same samples on every hydrophone. A search that zeroes
  samples 0 to 63 in every trial transform chooses the trial below the
  right one in each. The first is built from the carrier map of section 2
  and a fixed bit string, at +1/8. The data of the block at -3/8 come from
  a bit search.
* ``full_tail`` drives one part of every word 0 to 31 to full scale in
  every transform, through the saturation of the sample stage.
* ``strong_tail`` sends a flat block and then a block through a direct path
  of 0.5 and a path of 1 at delay 16, both at -1/8 with the data of a fixed
  bit string. The second block's tail is stronger than 1/32 of its head. A
  search that zeroes samples 0 to 31 for such a block chooses +1/8 (null
  energies 163,750,488, 111,672,268, 100,971,848 and 144,786,968), and the
  search over the full buffer gives 57,932,376, 588, 53,035,316 and
  162,074,668.

Every case folder holds the files below. Each ``.mem`` file starts with a
``//`` comment line saying that it is generated, which ``$readmemh`` skips.

=================== ======================================================================
File                Content
=================== ======================================================================
``stream_in.mem``   one beat a line, 10 hex digits ``{3'b0, tlast, 2'b0, tid, Q, I}``
``symbols_out.mem`` one output beat a line, 14 hex digits ``{7'b0, tlast, reliability, Q, I}``
``counts.mem``      input beats, output symbols, blocks handed over, STATUS[1:0], final OFFSET, BLOCKS
``offsets.mem``     chosen trial index of each handed-over block
``case.txt``        description, seed, chosen offsets, input peak and pivot overflow counts
=================== ======================================================================

12.6 Studies
------------

The studies are run by ``python3 model/study.py N`` (all when no number is
given). All seven take about 4 minutes 20 s. The figures below are their output.

12.6.1 Direct-gain interpolation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A single path of delay ``d`` is interpolated from exact pilot gains. The
error is the mean of ``|G_est - G|²`` over all carriers relative to
``|G|²``. The linear column interpolates without pre-rotation, the FIR
columns pre-rotate by ``j^i`` and use the estimator's taps, in floating
point and through ``estimator.direct_gain``. Command ``python3
model/study.py 1``.

====== ========= ========== ==========
Delay  Linear    FIR float  FIR model
====== ========= ========== ==========
0      exact     -36.0      -36.0
8      -25.1     -40.8      -40.9
16     -13.4     -35.9      -35.9
24     -7.0      -40.8      -40.9
28     -4.7      -36.5      -36.6
32     -2.8      -36.0      -36.0
====== ========= ========== ==========

Linear interpolation is useless beyond a delay of about 12 samples. The
FIR stays below -35 dB over the whole stated spread, and the bit-exact
estimator adds no visible error.

12.6.2 Neighbor-gain ratios
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The true ratios are the leakage of a carrier at distance one relative to the
direct gain after the transform, ``C(δ-1)/C(δ)`` and ``C(δ+1)/C(δ)`` with
``C(f)`` the mean of ``exp(j2πfn/256)`` over the block. The table gives the
mean error of the estimated ratios over six channels in the second block of
a constant offset (trial 2 forced, so the tail rotation is right). Command
``python3 model/study.py 2``.

========= ====== ============ ============ ============ ============
Residual  SNR    abs(rhoA)    rhoA error   abs(rhoB)    rhoB error
========= ====== ============ ============ ============ ============
0         none   0            0            0            0
0         25     0            0.0062       0            0.0069
1/8       none   0.1429       0.0393       0.1111       0.0353
1/8       25     0.1429       0.0372       0.1111       0.0390
========= ====== ============ ============ ============ ============

At a residual of 1/8 the error is about 30 % of the ratio even without
noise. It comes from leakage of carriers at distance two and more, which the
three-diagonal channel model leaves out.

12.6.3 Offset search under drift
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The offset drifts over six blocks (+0.125, +0.17, +0.22, +0.27, +0.32,
+0.375) under a dominant path at delay 32, at 25 dB SNR, over 16
channels. A block is clear when its offset lies within 1/16 of a trial.
Command ``python3 model/study.py 3``.

============== ============== ============= ============ ===============
Tail rotation  Tail 256..287  Wrong, clear  Wrong, near  Mean residual
============== ============== ============= ============ ===============
yes            per trial      0/64          0/32         0.050
yes            last choice    25/64         16/32        0.103
no             per trial      0/64          0/32         0.050
no             last choice    27/64         16/32        0.109
============== ============== ============= ============ ===============

The tail rotation column applies to samples 288 to 319. The smallest
possible mean residual is 0.050. With samples 256 to 287 rotated for each
trial the search makes no wrong choice. With them rotated by the last
choice, as samples 288 to 319 are, it tends to stay on the offset of that
rotation and misses about 40 % of the clear blocks.

12.6.4 Bit-exact chain against the reference
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Five blocks through four paths of up to 20 samples at an offset of +0.14
are demodulated by ``odm.demodulate`` and by the reference. The first block
is left out, because its samples 288 to 319 are added without rotation. EVM is relative to
the transmitted data symbols, and SER counts QPSK decision errors over 512
symbols. Command ``python3 model/study.py 4``.

====== ========== ========== ============= ========== ==========
SNR    EVM float  EVM model  Model-float   SER float  SER model
====== ========== ========== ============= ========== ==========
5      -6.9       -6.9       -66.5         0.0488     0.0488
10     -11.4      -11.4      -65.5         0.0020     0.0020
15     -16.2      -16.2      -64.8         0          0
20     -20.9      -20.9      -64.6         0          0
25     -24.9      -24.9      -65.1         0          0
30     -27.8      -27.8      -64.6         0          0
====== ========== ========== ============= ========== ==========

The fixed-point chain stays about 65 dB below the signal relative to the
reference, within a few dB of the output resolution of 1/4096. Above 25 dB
the EVM is set by the interpolation and the residual offset of 0.015, not
by noise.

12.6.5 Noise-term bias
~~~~~~~~~~~~~~~~~~~~~~

Without noise, the outer nulls still hear the other carriers through the
residual leakage. The table gives the resulting noise term relative to
``P²``, as predicted from the leakage of every non-null carrier and as
measured by the reference, and the measured bias divided by the true noise
term of a 25 dB channel. Command ``python3 model/study.py 5``.

========== =============== ============== ===============
Residual   Predicted (dB)  Measured (dB)  Bias at 25 dB
========== =============== ============== ===============
0          none            -73.6          0.00
1/32       -27.0           -27.5          0.57
1/16       -21.0           -21.5          2.26
3/32       -17.5           -18.0          5.05
1/8        -15.0           -15.5          8.89
========== =============== ============== ===============

At a residual of 1/8 the noise term is nine times the true noise of a 25 dB
channel, so the equalizer regularizes as if the SNR were 15.5 dB. Against a
diagonal of about ``4 P²`` (four hydrophones) the bias is 0.7 %, so its
effect on the solution is small.

12.6.6 Offset search on clean blocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Five hundred blocks of random data and phase at each trial offset pass a
flat channel without noise through the bit-exact search. Command
``python3 model/study.py 6``.

=================== ======== =========================
Metric              Wrong    Runner-up over chosen
=================== ======== =========================
per trial           0/2000   125,284
zeroed if strong    0/2000   125,284
=================== ======== =========================

No tail of these blocks is strong, so both metrics read the full buffer,
and the runner-up's null energy is at least 125,000 times the chosen
one's. The second row is the search that zeroes samples 0 to 31 of a
block whose tail level exceeds 1/32 of its head level.

12.6.7 Offset search on strong tails
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each block follows a flat block on the same trial, so samples 288 to 319
are rotated right, and passes ``g x[n] + x[n - d]`` without noise, with
random data, trial and phase. In the rows marked own each hydrophone has a
phase of its own on each path. The table gives the wrong choices out of
100 blocks and the smallest runner-up over chosen, for the search of the
design and for the search that zeroes samples 0 to 31 of a strong tail.
Every tail of the study is strong. Command ``python3 model/study.py 7``.

===== ===== ====== ========= ============ ========= ============
Delay Gain  Phase  Wrong     Runner-up    Wrong,    Runner-up,
                                          zeroed    zeroed
===== ===== ====== ========= ============ ========= ============
16    0.3   same   0/100     79,300       0/100     1.082
16    0.3   own    0/100     149,500      0/100     1.113
16    0.4   same   0/100     65,130       0/100     1.027
16    0.4   own    0/100     138,900      0/100     1.091
16    0.5   same   0/100     62,540       1/100     1.003
16    0.5   own    0/100     86,210       0/100     1.001
32    0.3   same   0/100     175,700      0/100     1.348
32    0.3   own    0/100     147,400      0/100     1.320
32    0.4   same   0/100     200,300      0/100     1.479
32    0.4   own    0/100     171,000      0/100     1.280
32    0.5   same   0/100     204,600      0/100     1.310
32    0.5   own    0/100     181,000      0/100     1.327
===== ===== ====== ========= ============ ========= ============

The search of the design chooses right in all 1,200 blocks, with the
runner-up at least 62,000 times the chosen trial's energy. The zeroed
search chooses wrong once, and its margin falls to 0.1 %. The flat blocks
chose right in every pair.

12.7 Limits
-----------

The model covers good and malformed streams with ENABLE set, no reset after
the first beat and REG at its reset value. Backpressure on either stream
changes only the timing. A REG write changes the symbols of the blocks
whose solve starts after it, and a core reset makes the next block add
its samples 288 to 319 unrotated, so a testbench that does either must not compare the blocks
affected against these vectors. The channel has integer path delays and a
pure carrier offset. Time compression by Doppler, fractional delays and
impulsive noise are not modelled.
