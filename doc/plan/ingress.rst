6 Sample Ingress (odm_ingress)
==============================

6.1 Function
------------

Ingress receives the sample stream and builds one 256-word block per
hydrophone in the hydrophone buffers ``hb0`` to ``hb3``. A frame is the
sequence of beats of one hydrophone (``s_axis_tid``) within a block, and
beat ``n`` is its ``n``-th accepted beat. Beats 0 to 255 are written to
buffer word ``n``. Beats 256 to 319 form the tail. A tail beat is rotated by
the offset that the search chose for the previous block and is then added to
word ``n - 256`` with saturation. When hydrophone 3's TLAST has been
processed and every write has been performed, ``block_done`` pulses and the
buffers belong to the transform until the sequencer raises ``enable`` again.

Hydrophone 0 opens every block, and hydrophone 3's TLAST is the last beat
of every block. The hydrophones may arrive interleaved, one beat of each per
sample index, or each may arrive whole in the order 0, 1, 2, 3. The order
within a sample index can change from index to index, provided hydrophone 0
comes first at index 0 and hydrophone 3 comes last at index 319. A beat of
the same block that follows hydrophone 3's TLAST is a framing fault (table
of section 6.5), because ingress takes it as the first beat of the next block.

6.2 Ports
---------

The ports are listed below. All are synchronous to ``clk``, and every output
is driven directly by a flop.

================== ===== ===== =====================================================
Port               Dir   Width Description
================== ===== ===== =====================================================
``clk``            in    1     core clock
``rst_n``          in    1     asynchronous reset, active low
``s_axis_tdata``   in    32    ``{Q, I}``, 16-bit two's complement each
``s_axis_tid``     in    2     hydrophone
``s_axis_tlast``   in    1     last beat of the hydrophone's frame
``s_axis_tvalid``  in    1     beat valid
``s_axis_tready``  out   1     beat accepted when high with ``s_axis_tvalid``
``enable``         in    1     ingress may open a new block
``prev_offset``    in    2     trial index chosen for the previous block
``prev_valid``     in    1     ``prev_offset`` holds a choice made since reset
``hb_en``          out   4     buffer request, buffer 0 in bit 0
``hb_we``          out   4     buffer write
``hb_addr``        out   32    four 8-bit word addresses
``hb_wdata``       out   128   four ``{Q, I}`` words
``hb_rdata``       in    128   four ``{Q, I}`` words from the wrappers
``block_done``     out   1     pulse, the block is complete and every write performed
``framing_error``  out   1     pulse, once for each framing event of table 3
``tail_strong``    out   1     level, the last handed-over block has a strong tail (section 6.3)
================== ===== ===== =====================================================

6.3 Tail Rotation and Overlap-Add
---------------------------------

A tail sample ``(I, Q)`` is multiplied by ``exp(-j*2*pi*eps)``, which for the
four trial offsets is one of the constants ``(+-1 +-j)/sqrt(2)``. The sum or
difference of ``I`` and ``Q`` is formed exactly in 18 bits and then scaled by
``181/256`` with rounding half up. With ``u`` the exact term of the table
below, the rotated component is

    ``r = floor((181 * u + 128) / 256)``

which the RTL forms as ``(5 * u) * 36 + u + 128`` followed by an arithmetic
shift right by 8. The result lies within +-46,341 and is kept in 17 bits.
Each term ``u`` is one sum of ``+-I`` and ``+-Q`` in a prefix adder
(``odm_adder``), a negated part entering as its complement with its one
in a free carry bit, so no term is added and then negated in series
(run route_09: -0.172 ns on that path, the worst of the block).
The terms for each ``prev_offset`` are given in the following table.

=============== ======= ================= ====================
``prev_offset`` eps     real term ``u``   imaginary term ``u``
=============== ======= ================= ====================
0               -3/8    ``-I - Q``        ``I - Q``
1               -1/8    ``I - Q``         ``I + Q``
2               +1/8    ``I + Q``         ``Q - I``
3               +3/8    ``Q - I``         ``-I - Q``
=============== ======= ================= ====================

While ``prev_valid`` is low (the first block after a core reset) the tail is
added unrotated, ``r = I`` and ``r = Q``. The buffer word becomes
``saturate16(head + r)`` per component, where ``saturate16`` clips to
-32,768 and 32,767. ``model/ingress.py`` gives the same arithmetic bit for
bit.

The tail is rotated for the previous block's offset, which is wrong for the
other trials of the search, and the error grows with the tail's energy.
Ingress therefore sums the level ``|I| + |Q|`` of every stored beat, head
beats (0 to 255) and tail beats (256 to 319) apart, over the four frames.
At each hand-over ``tail_strong`` is set when 32 times the tail sum exceeds
the head sum, and it holds until the next hand-over. The sums are cleared
whenever the state returns to idle, so the beats of a dropped block never
count. The FFT unit leaves words 0 to 31 out of its trial transforms only
for a block with a strong tail (section 7.1). A weak tail is kept, because a
shortened window leaks every carrier into the nulls. A channel within the
stated delay spread of 32 samples puts its tail into words 0 to 31 only.
The sums are sized as follows.

==================== ======== ============================================
Quantity             Bits     Definition
==================== ======== ============================================
beat level           17       ``|I| + |Q|`` of the beat before rotation
head sum             27       over every head beat of the block
tail sum             25       over every tail beat of the block
``tail_strong``      1        ``32 * tail sum > head sum``
==================== ======== ============================================

6.4 Pipeline and Throughput
---------------------------

Accepted beats enter a two-entry buffer, so ``s_axis_tready`` comes from a
flop and the stream runs at one beat per cycle while nothing stalls. A beat
leaves this buffer when it is issued. The table below gives the edges at
which a tail beat issued at edge ``t`` uses its buffer port.

======= ===========================================================
Edge    Action
======= ===========================================================
t       beat issued, read request registered, sample held in stage 1
t+1     macro performs the read, stage 2 holds ``u``
t+2     wrapper registers the read data, stage 3 holds ``r``
t+3     sum saturated and registered as the write request
t+4     macro performs the write
======= ===========================================================

A head beat issued at ``t`` is written at edge ``t+1``. The write of a tail
beat takes the port three edges after its read, so a tail beat of the same
hydrophone is held in the cycle in which it would be issued three edges
after another one. Tail beats of one hydrophone therefore pass in groups of
three followed by three idle cycles, which is one beat every two cycles on
average. Beats of other hydrophones are issued meanwhile. Interleaved
arrival in the same order at every sample index never stalls, because two
tail beats of one hydrophone are then at least four cycles apart. When the
order changes between indices, a tail beat that follows the previous tail
beat of its hydrophone by exactly three cycles is held for one cycle (order
1, 0, 2, 3 followed by 0, 1, 2, 3 is an example). Whole arrival costs 128
cycles per tail.

Two tail beats never touch the same word in one block, because beat
``256 + m`` is the only tail beat that adds to word ``m`` and beats past the
320th are dropped. A word is read by its tail beat at least 256 cycles after
its head write. The first beat of a new block is issued only when no tail
write is pending, so a late write of a dropped block cannot overwrite the
new block.

The cycle counts measured in the unit testbench are given in the following
table, from the first accepted beat to ``block_done``.

==================================== ========
Arrival                              Cycles
==================================== ========
interleaved 0, 1, 2, 3               1,286
interleaved, random order per index  1,328
each hydrophone whole, 0 to 3        1,538
==================================== ========

6.5 Framing
-----------

Every framing event raises one ``framing_error`` pulse. Several events found
on the same beat give a single pulse. The cases and their outcomes are given
in the following table.

=================================================== ============================================= ======
Case                                                Outcome                                       Pulse
=================================================== ============================================= ======
frame of exactly 320 beats with TLAST on beat 319   normal                                        no
TLAST before beat 319 (short frame)                 missing head words written as zero at once,   yes
                                                    missing tail beats add nothing
beat 320 (321st beat) without TLAST before          beat dropped, and every later beat of the     yes
                                                    frame until its TLAST
hydrophone without TLAST when hydrophone 3's        frame ended and padded as a short frame,      yes
TLAST arrives                                       block handed over
beat from hydrophone 0 after its TLAST in an open   block closed as at hydrophone 3's TLAST       yes
block                                               (padded, handed over), the beat opens the
                                                    next block
first beat of a block not from hydrophone 0         every beat dropped through hydrophone 3's     yes
                                                    TLAST, no ``block_done``
beat from hydrophone 1 or 2 that already ended its  every beat dropped through hydrophone 3's     yes
frame in this block                                 TLAST, no ``block_done``
beat from hydrophone 0 after its TLAST in a         drop ends, the beat opens the next block      no
dropped block
hydrophone with no beat in the block                256 words written as zero                     yes
=================================================== ============================================= ======

Padding writes zero to words ``L`` to 255 of a frame of ``L < 256`` beats,
one word per cycle, as soon as the frame ends. A block is handed over only
after every pad write.

The hydrophone 0 rule keeps a lost TLAST of hydrophone 3 from costing the
next block. When hydrophone 3 sends its frame without TLAST, the first beat
of the next block closes the open one. When hydrophone 3 ends one beat early
in interleaved arrival, beat 319 of hydrophones 0 to 2 forms a block of
one-beat frames, which is handed over with a framing error when beat 0 of
the real next block arrives. In both cases the next good block is received
intact. A dropped block keeps track of hydrophone 0's TLAST for the same
reason.

6.6 Enable, Hand-Over and Reset
-------------------------------

``enable`` is sampled only to open a block. Once the first beat of a block
is accepted the block runs to hydrophone 3's TLAST, because the sequencer
does not take the buffers back before ``block_done``. Clearing CTRL.ENABLE
therefore lets the block in progress complete. After hydrophone 3's TLAST
is accepted, ``s_axis_tready`` stays low until the block is dropped, or
until it is handed over and ``enable`` has been seen low. ``s_axis_tready``
is also low during reset and while ``enable`` is low with no block open.
No beat of the next block can enter while a block is being closed.

A block closed or a drop ended by a hydrophone 0 beat keeps that beat, and
possibly one more, in the input buffer. ``s_axis_tready`` then stays low
until any hand-over is complete and ``enable`` is high, and the held beat
opens the next block.

``prev_offset`` is sampled for each tail beat. The sequencer changes it only
when it hands the buffers back, so it is constant over a block.

A core reset clears the framing state and ``prev_valid`` and loses every
beat held inside. Beats that the source sends after the reset are framed
afresh, so the rest of an interrupted frame opens a block with a wrong first
hydrophone (dropped through hydrophone 3's TLAST) or, if it is
hydrophone 0's, a block of short frames that is handed over with a framing
error. Hydrophones of two different blocks are never paired.

6.7 Implementation
------------------

The figures of a unit synthesis with Yosys and ABC at the slow corner
(1.08 V, 125 C, ``abc -D 6500``) and an OpenSTA check at 7.142 ns with
0.215 ns uncertainty are given in the following table. Ports have 2.5 ns
of external delay, except ``hb_rdata`` which has 1.0 ns because it comes
from the wrapper register. Wire load and placement are not included.

============================ ==============
Figure                       Value
============================ ==============
cells                        2,936
flip-flops                   426
worst setup slack            0.44 ns (``enable`` through ``pop`` to a frame count)
register to register slack   0.69 ns
============================ ==============

Each buffer has its own pair of overlap-add adders, and only the sum of
the completing buffer is stored. The read word is therefore not selected
ahead of the carry chain, and saturation is decided from the top three
bits of the 18-bit sum. The figures above were taken before this change.

The worst path starts at ``enable``, which leaves a sequencer flop, so the
2.5 ns of external delay is pessimistic. Most of its delay is the unbuffered
fan-out of ``pop``, which placement will buffer.

The unit testbench (``tests/unit/ingress/run.sh``) compares every handed-over
buffer word and the order of ``framing_error`` and ``block_done`` with
``model/ingress.py``. It reads the buffers back through the SRAM wrappers
with the kit's macro model. Each case of ``tests/cases/unit_ingress`` runs
at full rate, with 35% random ``s_axis_tvalid`` gaps, and with ENABLE
cleared at random inside blocks. The cases ``unclosed`` (hydrophone 3
without TLAST) and ``short_last`` (interleaved, 319 beats of hydrophone 3)
end with a good block, and the generator checks that the model hands it
over exactly as if it had been sent alone.
