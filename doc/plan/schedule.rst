5 Block Schedule (odm_sequencer)
================================

5.1 Function
------------

The sequencer runs every block through the same phases and decides who owns
the hydrophone buffers and the normal-matrix memories. The transform and the
estimator form one engine, because the estimator borrows the transform's
multipliers and banks. The engine takes one block at a time. Ingress and the
factorization work on the neighboring blocks at the same time.

A block passes through the following phases:

1. Ingress fills the buffers and pulses ``ing_block_done``. The buffers pass
   to the transform (``hb_owner_fft``) and ``ing_enable`` falls.
2. When the engine is idle, four trial transforms run with ``fft_final`` low
   and ``fft_offset`` 0 to 3. Each trial ends when both its ``null_valid``
   and its ``fft_done`` have been seen. The smallest ``null_energy`` wins,
   and a tie keeps the lower trial. The compare sets the best trial index
   at once, and the best energy register is loaded one cycle later from
   ``null_energy``, which the transform holds until its next null pass.
3. The final transform runs with the chosen offset. At its ``fft_src_done``
   the buffers and the tail store go back to ingress, ``prev_offset`` takes
   the chosen offset and ``prev_valid`` is set, so ingress can receive the
   next block.
4. At the final ``fft_done`` the estimator starts as soon as the
   normal-matrix memories hold no matrix, which is when the internal flag
   ``nm_full`` is low. ``nm_full`` is set with ``est_start`` and cleared
   by ``ldl_nm_free``, so it covers the estimator run, the wait for the
   factorization and the factorization's reads.
5. At ``est_done`` the block waits for the factorization to be idle
   (``ldl_busy`` low) and then ``ldl_start`` pulses. ``nm_owner_ldl`` is high
   from ``ldl_start`` until ``ldl_nm_free``.

The next block's search starts when its ingress is done and the engine is
idle, that is after the previous block's ``est_done``. A block whose
estimator waits for ``nm_full`` keeps the engine busy, so the search of the
block after it waits as well.

5.2 Ports
---------

The ports are listed below. Every output is driven by a flop, and every
start is a pulse.

==================== ===== ===== ==========================================================
Port                 Dir   Width Description
==================== ===== ===== ==========================================================
``clk``              in    1     core clock
``rst_n``            in    1     asynchronous reset, active low
``ctrl_enable``      in    1     CTRL.ENABLE
``ing_enable``       out   1     ingress owns the buffers and may open a block
``ing_block_done``   in    1     pulse from ingress
``prev_offset``      out   2     offset chosen for the last block whose buffers were read
``prev_valid``       out   1     ``prev_offset`` is valid, cleared by reset
``hb_owner_fft``     out   1     the transform owns ``hb0`` to ``hb3``
``fft_start``        out   1     pulse
``fft_final``        out   1     final transform, held with ``fft_start``
``fft_offset``       out   2     trial index, held with ``fft_start``
``fft_src_done``     in    1     pulse, used from the final transform only
``fft_done``         in    1     pulse
``null_energy``      in    40    null energy of the trial, held from ``null_valid`` to the next
``null_valid``       in    1     pulse
``fft_busy``         in    1     transform active
``est_start``        out   1     pulse
``est_done``         in    1     pulse
``est_busy``         in    1     estimator active
``ldl_start``        out   1     pulse
``ldl_nm_free``      in    1     pulse
``ldl_busy``         in    1     factorization active
``nm_owner_ldl``     out   1     the factorization owns ``nm0`` and ``nm1``
``fft_clk_en``       out   1     clock enable of the transform
``est_clk_en``       out   1     clock enable of the estimator
``ldl_clk_en``       out   1     clock enable of the factorization
``busy``             out   1     STATUS.BUSY
``offset_index``     out   2     STATUS.OFFSET, last chosen trial index
``offset_valid``     out   1     STATUS.OFFSET_VALID
==================== ===== ===== ==========================================================

5.3 Hand-Off Latency
--------------------

A pulse from a unit raised at edge ``t`` is sampled by the sequencer at
``t+1``, and the start that it causes is sampled by the next unit at ``t+2``
or ``t+3``. The hand-offs of one block are given in the following table.

==================================== ====================== =======
From                                 To                     Cycles
==================================== ====================== =======
``ing_block_done``                   first ``fft_start``    3
``fft_done`` of a trial              next ``fft_start``     2
``fft_done`` of the final            ``est_start``          3
``est_done``                         next block's search    3
``fft_src_done`` of the final        ``s_axis_tready`` high 3
==================================== ====================== =======

The engine spends 14 cycles of every block on hand-offs (3 + 4 x 2 + 3).

5.4 Cycle Budget
----------------

The engine sets the block period, since ingress and the factorization
overlap it. The budget is taken from the unit figures, which count from the
edge that samples a start, and is given in the following table.

================================================= =========
Phase on the engine                               Cycles
================================================= =========
Search, four trial transforms of 2,130            8,520
Final transform                                   2,059
Estimator                                         4,609
Hand-offs                                         14
Block period                                      15,202
================================================= =========

The period is 2,798 cycles (16%) below the limit of 18,000. The workload run
of the testbench measures 15,197 cycles. The period is measured
in a sustained stream from the first sample of one block to the first
sample of the next.

The transform has exactly two lanes (``FFT_LANES`` = 2). One lane cannot
hold four frames, because the bank address ``{f, p[7:1]}`` of the parity
bank map has room for two frames per lane. The estimator on the four
multipliers of one lane would also need at least 34 cycles per iteration
for its 133 products, which is 8,806 cycles for 259 iterations. The
period would then be about 4 x 4,241 + 4,106 + 8,806 + 14 = 29,890
cycles, well above 18,000.

5.5 Overlap
-----------

Ingress of block ``k+1`` starts when the final transform of block ``k``
has read the buffers, at ``src_done`` 515 cycles after its start. The final
transform then runs for 1,544 cycles more and the estimator for 4,609, so
ingress has about 6,150 cycles before the engine could take the next block.
Ingress itself needs the cycles of section 6.4. A source that delivers a
block within that window never lengthens the period.

The factorization of block ``k`` starts 3 cycles after its ``est_done`` and
runs for 3,341 cycles to its last ``sym_valid``. It holds the memories
until the back substitution has read carrier 255 and ``nm_free`` pulses,
about 3,335 cycles after its start. The estimator of block ``k+1`` is due
about 10,588 cycles after ``est_done`` of block ``k`` (search, final
transform and hand-offs), so it never waits unless the symbol stream holds
the factorization for about 7,250 cycles or more before carrier 255 is
read.

Backpressure then spreads in a fixed order. The estimator of block ``k+1``
waits for ``nm_full``, the search of block ``k+2`` waits for the engine,
and ingress of block ``k+3`` waits for the buffers. Note that ``nm_free``
alone does not release the memories. When the stream stalls after
``nm_free``, block ``k+1`` may run its estimator, but its matrix then
stays in the memories until its own ``ldl_start`` and ``nm_free``, and no
later estimator can start over it.

5.6 Clock Enables
-----------------

The enables are registered and computed from the next state, so a unit is
already clocked on the edge that samples its start, and it keeps its clock
for the edge after its own ``done`` so that the pulse is cleared. The
conditions are given in the following table.

================ =====================================================================
Enable           High while
================ =====================================================================
``fft_clk_en``   the engine is in a trial, the final transform or the estimator phase, or ``fft_busy``
``est_clk_en``   the engine is in the estimator phase, or ``est_busy``
``ldl_clk_en``   ``nm_owner_ldl`` or ``ldl_busy``
================ =====================================================================

5.7 Enable and Reset
--------------------

With ``ctrl_enable`` low, ``ing_enable`` stays low, so ingress opens no new
block. A block already inside the unit completes all its phases, and a
block that ingress has already opened is received to its end. STATUS.BUSY
is high while a block waits for the search, while the transform owns the
buffers, while the engine or the factorization works on a block, and while
any unit reports busy. It does not see a block that ingress is still
receiving.

Reset clears every phase, both ownership flags, ``prev_valid`` and
``offset_valid``. Ingress then adds tail samples 288 to 319 of the first
block after a reset unrotated. Its samples 256 to 287 are rotated by each
transform as in every block, since they do not depend on ``prev_offset``.

5.8 Implementation
------------------

The figures of a unit synthesis with Yosys and ABC at the slow corner
(``abc -D 6500``) and an OpenSTA check at 7.142 ns with 0.215 ns
uncertainty and 1.0 ns of delay on every port are given in the following
table.

============================ ==============
Figure                       Value
============================ ==============
cells                        344
flip-flops                   71
worst setup slack            2.29 ns (``null_energy`` through the 40-bit compare)
register to register slack   3.01 ns
============================ ==============

The unit testbench (``tests/unit/sequencer/run.sh``) replaces every other
unit by a stand-in with random latencies. It checks the trial order, the
chosen offset against ``model/sequencer.py`` over 40 searches with ties and
extreme energies, buffer and memory ownership, that no ``est_start``
comes while a matrix waits for the solver (also with the symbol stream held
for 3,000 cycles after ``nm_free``), the clock enables, that
``prev_offset`` stays constant while ingress receives (it rotates tail
samples 288 to 319), the overlap of ingress with the estimator, ENABLE
cleared, and a reset inside a block.
