Block Schedule (odm_sequencer)
==============================

1 Function
----------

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
   and a tie keeps the lower trial.
3. The final transform runs with the chosen offset. At its ``fft_src_done``
   the buffers go back to ingress, ``prev_offset`` takes the chosen offset
   and ``prev_valid`` is set, so ingress can receive the next block.
4. At the final ``fft_done`` the estimator starts as soon as the
   normal-matrix memories are free, which is when no factorization has run
   since reset or ``ldl_nm_free`` has been seen since the last ``ldl_start``.
5. At ``est_done`` the block waits for the factorization to be idle
   (``ldl_busy`` low) and then ``ldl_start`` pulses. ``nm_owner_ldl`` is high
   from ``ldl_start`` until ``ldl_nm_free``.

The next block's search starts when its ingress is done and the engine is
idle, that is after the previous block's ``est_done``.

2 Ports
-------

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
``null_energy``      in    40    null energy of the trial, read at ``null_valid``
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

3 Hand-Off Latency
------------------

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

4 Cycle Budget
--------------

The engine sets the block period, since ingress and the factorization
overlap it. The budget for two transform lanes is given in the following
table.

================================================= =========
Phase on the engine                               Cycles
================================================= =========
Search, four trial transforms of 2,172            8,688
Final transform                                   2,110
Estimator                                         4,900
Hand-offs                                         14
Block period                                      15,712
================================================= =========

The period is 2,288 cycles (13%) below the specification's limit of 18,000.
It is measured in a sustained stream from the first sample of one block to
the first sample of the next.

5 Overlap
---------

Ingress of block ``k+1`` starts when the final transform of block ``k``
has read the buffers, which is after its first pass (512 reads per lane plus
the fill, about 520 cycles). The final transform then runs for about 1,590
cycles more and the estimator for 4,900, so ingress has about 6,490 cycles.
It needs 1,286 cycles for interleaved arrival and 1,538 for whole arrival, so
it is hidden with about 5,000 cycles to spare. A source that delivers a
block within that window never lengthens the period.

The factorization of block ``k`` starts at its ``est_done`` and needs about
3,400 cycles, of which the memories are held for the factorization loop
(about 2,600 cycles). The estimator of block ``k+1`` is due 10,800 cycles
later (search and final transform), so it never waits unless the symbol
stream stalls the factorization for longer than that. In that case the
estimator waits, then the next search, then ingress, which is the order in
which backpressure spreads.

6 Clock Enables
---------------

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

7 Enable and Reset
------------------

With ``ctrl_enable`` low, ``ing_enable`` stays low, so ingress opens no new
block. A block already inside the unit completes all its phases, and a
block that ingress has already opened is received to its end. STATUS.BUSY
is high while a block waits for the search, while the transform owns the
buffers, while the engine or the factorization works on a block, and while
any unit reports busy. It does not see a block that ingress is still
receiving.

Reset clears every phase, both ownership flags, ``prev_valid`` and
``offset_valid``. The first block after a reset is then added with
unrotated tails.

8 Implementation
----------------

The figures of a unit synthesis with Yosys and ABC at the slow corner
(``abc -D 6500``) and an OpenSTA check at 7.142 ns with 0.215 ns
uncertainty and 1.0 ns of delay on every port are given in the following
table.

============================ ==============
Figure                       Value
============================ ==============
cells                        365
flip-flops                   70
worst setup slack            0.82 ns (``null_energy`` through the 40-bit compare)
register to register slack   1.53 ns
============================ ==============

The unit testbench (``tests/unit/sequencer/run.sh``) replaces every other
unit by a stand-in with random latencies. It checks the trial order, the
chosen offset against ``model/sequencer.py`` over 40 searches with ties and
extreme energies, buffer and memory ownership, the clock enables, that
``prev_offset`` stays constant while ingress receives, the overlap of
ingress with the estimator, ENABLE cleared, and a reset inside a block.
