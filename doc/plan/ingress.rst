6 Sample Ingress (odm_ingress)
==============================

6.1 Function
------------

Ingress receives the sample stream and builds one 256-word block per
hydrophone in the hydrophone buffers ``hb0`` to ``hb3``, with the first 32
tail samples of each hydrophone in the tail store (section 6.8). A frame is
the sequence of beats of one hydrophone (``s_axis_tid``) within a block,
and beat ``n`` is its ``n``-th accepted beat. Beats 0 to 255 are written to
buffer word ``n``. Beats 256 to 319 form the tail. Beats 256 to 287 are
written unchanged into the tail store, and each transform rotates them for
its own trial offset. Beats 288 to 319 are rotated by the offset that the
search chose for the previous block and are then added to word ``n - 256``
with saturation. When hydrophone 3's TLAST has been processed and every
write to the buffers and the store has been performed, ``block_done``
pulses, and the buffers and the store belong to the transform until the
sequencer raises ``enable`` again.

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
``tail_we``        out   4     tail store write, ring ``h`` in bit ``h``
``tail_zero``      out   4     with ``tail_we``, write zero in place of ``tail_wdata``
``tail_wdata``     out   32    ``{Q, I}`` word for the rings written
================== ===== ===== =====================================================

6.3 Tail
--------

A tail sample ``256 + m`` arrives one block length after head sample ``m``,
so at a carrier offset eps it leads that sample by ``2*pi*eps`` and must be
rotated by ``exp(-j*2*pi*eps)`` before the two are added. A channel within
the stated delay spread of 32 samples puts its tail into beats 256 to 287
only. These beats are kept unrotated for the transforms, which know the
offset of their own trial. Beats 288 to 319 carry only paths beyond the
stated spread and are added by ingress with the previous block's offset.

6.3.1 Tail Store Writes
~~~~~~~~~~~~~~~~~~~~~~~

Beat ``256 + m`` (``m`` = 0 to 31) of hydrophone ``h`` is written unchanged
into ring ``h`` of the tail store. The write is registered (``tail_we``
bit ``h`` and ``tail_wdata``) at the edge that issues the beat, and the ring
takes the word at the next edge. The beats of a frame arrive in order, so
the ring holds them in order. These beats never use a buffer port and are
never held.

A frame that ends before beat 288 is padded with zero writes
(``tail_zero``) up to beat 287 (section 6.5). Every handed-over block
therefore leaves exactly 32 words of its own in each ring, sample 256 at the
output.

6.3.2 Rotation and Overlap-Add
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A sample ``(I, Q)`` of beats 288 to 319 is multiplied by
``exp(-j*2*pi*eps)``, which for the four trial offsets is one of the
constants ``(+-1 +-j)/sqrt(2)``. The sum or difference of ``I`` and ``Q``
is formed exactly in 18 bits and then scaled by ``181/256`` with rounding
half up. With ``u`` the exact term of the table below, the rotated
component is

    ``r = floor((181 * u + 128) / 256)``

which the RTL forms as ``(5 * u) * 36 + u + 128`` followed by an arithmetic
shift right by 8. The result lies within +-46,341 and is kept in 17 bits.
The term ``u`` is formed by ``odm_tail_rotate``, which the FFT lanes also
use. Each term is one sum of ``+-I`` and ``+-Q`` in a prefix adder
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

While ``prev_valid`` is low (the first block after a core reset) these
beats are added unrotated, ``r = I`` and ``r = Q``. Buffer word ``m``
(32 to 63) becomes ``saturate16(head + r)`` per component, where
``saturate16`` clips to -32,768 and 32,767. ``model/ingress.py`` gives the
same arithmetic bit for bit.

6.4 Pipeline and Throughput
---------------------------

Accepted beats enter a two-entry buffer, so ``s_axis_tready`` comes from a
flop and the stream runs at one beat per cycle while nothing stalls. A beat
leaves this buffer when it is issued. Only beats 288 to 319 read their
buffer before writing it. The table below gives the edges at which such a
beat issued at edge ``t`` uses its buffer port.

======= ===========================================================
Edge    Action
======= ===========================================================
t       beat issued, read request registered, sample held in stage 1
t+1     macro performs the read, stage 2 holds ``u``
t+2     wrapper registers the read data, stage 3 holds ``r``
t+3     sum saturated and registered as the write request
t+4     macro performs the write
======= ===========================================================

A head beat issued at ``t`` is written at edge ``t+1``, and a beat from
256 to 287 enters the tail store at the same edge. The write of a beat from
288 to 319 takes the port three edges after its read, so such a beat is
held in the cycle in which it would be issued three edges after another
one of the same hydrophone. Beats 288 to 319 of one hydrophone therefore
pass in groups of three followed by three idle cycles, which is one beat
every two cycles on average. Beats of other hydrophones are issued
meanwhile. Interleaved arrival in the same order at every sample index
never stalls, because two beats of one hydrophone are then at least four
cycles apart. When the order changes between indices, a beat from 289 to
319 that follows the previous beat of its hydrophone by exactly three
cycles is held for one cycle (order 1, 0, 2, 3 followed by 0, 1, 2, 3 is an
example). In whole arrival beats 256 to 287 pass at one per cycle and
beats 288 to 319 at one every two cycles.

Two beats never add to the same word in one block, because beat
``256 + m`` is the only beat that adds to word ``m`` and beats past the
320th are dropped. A word is read by its tail beat at least 256 cycles after
its head write. The first beat of a new block is issued only when no tail
write is pending, so a late write of a dropped block cannot overwrite the
new block.

The unit testbench measured the cycle counts below, from the first
accepted beat to ``block_done``, with the source valid in every cycle. The
random order is that of the three blocks of the case ``shuffled``.

==================================== ==============
Arrival                              Cycles
==================================== ==============
interleaved 0, 1, 2, 3               1,286
interleaved, random order per index  1,304 to 1,312
each hydrophone whole, 0 to 3        1,406
==================================== ==============

6.5 Framing
-----------

Every framing event raises one ``framing_error`` pulse. Several events found
on the same beat give a single pulse. The cases and their outcomes are given
in the following table.

=================================================== ============================================= ======
Case                                                Outcome                                       Pulse
=================================================== ============================================= ======
frame of exactly 320 beats with TLAST on beat 319   normal                                        no
TLAST before beat 319 (short frame)                 missing head words and tail store words up    yes
                                                    to beat 287 written as zero at once, missing
                                                    beats 288 to 319 add nothing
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
hydrophone with no beat in the block                256 buffer words and 32 tail store words      yes
                                                    written as zero
=================================================== ============================================= ======

Padding of a frame of ``L < 288`` beats starts as soon as the frame ends.
It writes zero to buffer words ``L`` to 255 and then to the tail store up to
beat 287, one word per cycle, so it takes ``288 - L`` cycles. A block is
handed over only after every pad write.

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

``prev_offset`` is sampled for each beat from 288 to 319. The sequencer
changes it only when it hands the buffers back, so it is constant over a
block.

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

The figures come from a unit synthesis of commit 8e21100, whose ingress
had one pair of overlap-add adders for all buffers and added all 64 tail
beats. The unit has not been synthesized alone since. Each buffer has its
own pair of overlap-add adders, and only the sum of the completing buffer
is stored. The read word is therefore not selected ahead of the carry
chain, and saturation is decided from the top three bits of the 18-bit sum.

The worst path starts at ``enable``, which leaves a sequencer flop, so the
2.5 ns of external delay is pessimistic. Most of its delay is the unbuffered
fan-out of ``pop``, which placement will buffer.

The unit testbench (``tests/unit/ingress/run.sh``) compares every handed-over
buffer word, the 128 words of the tail store at each hand-over
(``tails.mem``) and the order of ``framing_error`` and ``block_done`` with
``model/ingress.py``. It reads the buffers back through the SRAM wrappers
with the kit's macro model and holds an ``odm_tail_store`` on the unit's
write ports. Each case of ``tests/cases/unit_ingress`` runs at full rate,
with 35% random ``s_axis_tvalid`` gaps, and with ENABLE cleared at random
inside blocks. The cases ``unclosed`` (hydrophone 3 without TLAST) and
``short_last`` (interleaved, 319 beats of hydrophone 3) end with a good
block, and the generator checks that the model hands it over exactly as if
it had been sent alone. The case ``tail_store`` sends full-scale tails,
frames cut at 256, 257, 272 and 287 beats and at 288, 289, 305 and 319, a
block dropped at a repeated beat after its tails and followed by a good
block, and a core reset within the tails followed by a block of short
frames. The case ``tail_framing`` sends beats that must reach neither the
buffers nor the store. The bench must reject a run with one expected buffer word or
one expected tail word changed.

6.8 Tail Store (odm_tail_store)
-------------------------------

The tail store holds samples 256 to 287 of every hydrophone, as received,
from ingress to the transforms. It is placed between ingress and the FFT
unit on ``core_clk`` and contains one ring of 32 words of 32 bits
(``{Q, I}``) per hydrophone, 4,096 flip-flops in all. The core reset
clears them only to save a tie cell on each flip-flop. Each ring has
its own ``odm_clock_gate``, enabled by the ring's write or read shift, with
``scan_en`` as its test enable, so a ring is clocked only when it moves.

A write moves the ring by one word and enters the write data, or zero when
``write_zero`` is set, at the far end. A read shift moves the ring by one
word, and the output word goes round to the far end. A word is therefore
only ever taken from the ring's output, in the order in which it was
written. The ports are listed below. ``tail_word`` is the last flop of each
ring.

================== ===== ===== =====================================================
Port               Dir   Width Description
================== ===== ===== =====================================================
``clk``            in    1     core clock
``test_enable``    in    1     test enable of the four ring clock gates (``scan_en``)
``write_en``       in    4     write, ring ``h`` in bit ``h``
``write_zero``     in    4     with ``write_en``, enter zero in place of ``write_data``
``write_data``     in    32    ``{Q, I}`` word for the rings written
``read_shift``     in    4     read shift, ring ``h`` in bit ``h``
``tail_word``      out   128   output word of each ring, ring ``h`` in bits ``32h+31:32h``
================== ===== ===== =====================================================

Ingress writes exactly 32 words to each ring for every handed-over block
(section 6.3.1). The words of a dropped block, and any words left by a core
reset, are pushed out by the next block's writes, so the function needs no
reset of the rings. The FFT unit shifts each ring exactly 32 times in every
transform, one shift as it issues each of words 0 to 31 of the ring's frame
(section 7.6). This leaves the ring as it was for the next transform. A
ring is never written and shifted in the same cycle, because ingress writes
only while it owns the buffers and the transform shifts only while it owns
them.
