=====================================
Clogher-ODM Interface Specification
=====================================

1. Design
=========

``clogher_odm`` demodulates blocks of 256 OFDM carriers received on four
hydrophones. Samples enter on a 32-bit AXI4-Stream, equalized data symbols
with a reliability leave on a 48-bit AXI4-Stream, and control and status are
reached through a 32-bit AHB-Lite slave. The block also carries two register
stages of the SoC's 144-bit link.

Two clocks are used. ``core_clk`` (140 MHz) clocks the streams, the link, the
datapath and every control and status register. ``hclk`` (50 MHz) clocks the
AHB-Lite slave, which holds only the bridge that carries each access into the
core domain. The two clocks are asynchronous. The modes are ``func`` and
``shift`` (scan shift at 25 MHz on both clock ports).

2. Ports
========

All ports are listed in the table below. Multi-bit ports are little-endian.
A complex word is ``{Q[15:0], I[15:0]}`` with each part in 16-bit two's
complement.

.. list-table:: Ports
   :header-rows: 1
   :widths: 22 6 6 10 56

   * - Name
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 140 MHz
   * - ``core_rst_n``
     - in
     - 1
     -
     - Core reset, active low, asynchronous assertion
   * - ``hclk``
     - in
     - 1
     -
     - AHB clock, 50 MHz
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - AHB reset, active low, asynchronous assertion, release synchronous to ``hclk``
   * - ``s_axis_tdata``
     - in
     - 32
     - ``core_clk``
     - Sample ``{Q, I}``
   * - ``s_axis_tid``
     - in
     - 2
     - ``core_clk``
     - Hydrophone number 0 to 3
   * - ``s_axis_tlast``
     - in
     - 1
     - ``core_clk``
     - Last beat of a hydrophone's frame
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``core_clk``
     - Sample beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - ``core_clk``
     - Sample beat accepted
   * - ``m_axis_tdata``
     - out
     - 48
     - ``core_clk``
     - Symbol ``{reliability[15:0], Q, I}``
   * - ``m_axis_tlast``
     - out
     - 1
     - ``core_clk``
     - Last data carrier of a block (carrier 255)
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``core_clk``
     - Symbol valid
   * - ``m_axis_tready``
     - in
     - 1
     - ``core_clk``
     - Symbol accepted
   * - ``link_in``
     - in
     - 144
     - ``core_clk``
     - SoC link, west side
   * - ``link_out``
     - out
     - 144
     - ``core_clk``
     - SoC link, east side
   * - ``ahb_hsel``
     - in
     - 1
     - ``hclk``
     - Slave select
   * - ``ahb_haddr``
     - in
     - 12
     - ``hclk``
     - Byte address
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - Transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - ``hclk``
     - Write when high
   * - ``ahb_hsize``
     - in
     - 3
     - ``hclk``
     - Transfer size, only 3'b010 is accepted
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - Write data
   * - ``ahb_hready``
     - in
     - 1
     - ``hclk``
     - Previous transfer complete on the bus
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - Read data
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     - Transfer complete
   * - ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - Response, 1 is ERROR
   * - ``irq``
     - out
     - 1
     - ``hclk``
     - Interrupt, active high, level
   * - ``scan_en``
     - in
     - 1
     - shift
     - Scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     - static
     - Bypasses the core reset synchronizer
   * - ``scan_in``
     - in
     - 16
     - shift
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - shift
     - Scan chain outputs

3. AHB-Lite Slave
=================

3.1 Protocol
------------

The slave follows AMBA 3 AHB-Lite with the subset below.

- A transfer is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]``
  are high at a rising edge of ``hclk``. NONSEQ and SEQ are treated alike.
  IDLE and BUSY get a zero-wait OKAY response.
- Only word transfers (``ahb_hsize`` = 3'b010) to the six mapped addresses
  are carried out. Burst and protection signals are not used, and
  ``ahb_hwdata`` is sampled in the first data-phase cycle.
- Every taken transfer is answered with wait states while the bridge passes
  it to the core. The next address phase may be presented in the cycle that
  completes a transfer.
- An ERROR response takes the usual two cycles (``ahb_hresp`` high with
  ``ahb_hreadyout`` low, then both high) after at least one wait state.
- ``ahb_hreadyout`` is high while ``hresetn`` is asserted.

3.2 Response and latency
------------------------

The responses and their wait states at 140 MHz and 50 MHz are given in the
following table. One more wait state occurs when a synchronizer resolves a
cycle late, so a testbench must accept the higher count as well.

.. list-table:: Responses
   :header-rows: 1
   :widths: 50 15 15

   * - Transfer
     - Response
     - Wait states
   * - Read or write of a mapped register
     - OKAY
     - 6 or 7
   * - Write to STATUS or IRQ_EN
     - OKAY
     - 7 or 8
   * - ``ahb_hsize`` other than 3'b010
     - ERROR
     - 1, then 2 cycles
   * - Any transfer while the core is in reset
     - ERROR
     - 1, then 2 cycles
   * - Unmapped address (word-sized)
     - ERROR
     - 6 or 7, then 2 cycles
   * - Transfer pending when the core reset asserts
     - ERROR
     - 2 cycles after the bridge sees the reset
   * - Transfer acknowledged before the bridge sees the core reset (its write is undone by the reset)
     - OKAY
     - As for a mapped register

The address is decoded in the core. Any 12-bit address other than the six in
section 4 is unmapped, including unaligned ones. The size check and the core
reset check are made by the bridge.

4. Registers
============

All registers are 32 bits wide and live in the core domain. Their map is
given below. Unused bits read 0 and ignore writes. Writes to RO registers and
RO fields are ignored and answered with OKAY. REG has 15 bits because the
factorization also uses it as a substitute pivot, which must stay positive
as a 16-bit two's complement value.

.. list-table:: Register map
   :header-rows: 1
   :widths: 8 10 10 14 58

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - RO
     - 0x0D4D0A00
     - Block identifier
   * - 0x004
     - CTRL
     - RW
     - 0x00000000
     - Bit 0 ENABLE
   * - 0x008
     - STATUS
     - W1C, RO
     - 0x00000000
     - See table 4.1
   * - 0x00C
     - IRQ_EN
     - RW
     - 0x00000000
     - Bit 0 enables BLOCK_DONE, bit 1 enables FRAMING_ERROR into ``irq``
   * - 0x010
     - REG
     - RW
     - 0x00000040
     - Bits 14:0 regularization value added to the normal-matrix diagonal, 0 to 32,767
   * - 0x014
     - BLOCKS
     - RO
     - 0x00000000
     - Bits 15:0 blocks completed since core reset, counts modulo 65,536

The fields of STATUS are listed in the next table. The reset value of the
live fields follows the units, which are idle after reset.

.. list-table:: 4.1 STATUS fields
   :header-rows: 1
   :widths: 10 18 12 60

   * - Bits
     - Name
     - Access
     - Function
   * - 0
     - BLOCK_DONE
     - W1C
     - Set when the symbol with ``m_axis_tlast`` is accepted
   * - 1
     - FRAMING_ERROR
     - W1C
     - Set on any framing fault of section 6.2, within 8 ``core_clk`` cycles after the handshake of the beat at
       which the fault is found. A missing ``s_axis_tlast`` or a hydrophone without beats is found at hydrophone
       3's ``s_axis_tlast`` beat or at the hydrophone 0 beat that closes the block. A beat held in the input
       buffer when a hydrophone 0 beat closes a block or ends a drop is judged when it enters the next block
   * - 2
     - GUARD
     - W1C
     - Revision A1: set when the solver replaces a pivot of zero or below by REG (table 4.2). Reserved in
       revision A0, where it reads 0 and ignores writes
   * - 7:3
     - reserved
     - RO
     - Read 0
   * - 8
     - BUSY
     - RO
     - Live, a handed-over block is not yet fully factored (below)
   * - 10:9
     - OFFSET
     - RO
     - Live, last chosen trial index (0 to 3 for -3/8, -1/8, +1/8, +3/8 of a carrier spacing)
   * - 11
     - OFFSET_VALID
     - RO
     - Live, OFFSET holds a choice made since core reset

BUSY is set by the sequencer and follows the block state one ``core_clk``
cycle late. It is high from the moment ingress hands a complete block over
until the factorization has passed that block's last symbol to the output
buffer, and it stays high while any later block is waiting for the search,
in a transform, in the estimator or in the factorization. A block that
ingress is still receiving does not set BUSY, and neither do the up to two
symbols still held in the output buffer. The end of a block is therefore
marked by BLOCK_DONE and not by BUSY falling.

In revision A1 the solver replaces a pivot of zero or below by REG when it
forms the reciprocal, and sets GUARD in that cycle. The pivot sent as the
reliability keeps its own value. GUARD behaves as given in the following
table.

.. list-table:: 4.2 GUARD in revision A1
   :header-rows: 1
   :widths: 40 60

   * - Event
     - GUARD
   * - Reset value
     - 0
   * - Pivot of zero or below in the factorization
     - Set to 1
   * - Write of 1 to bit 2 of STATUS
     - Cleared to 0
   * - Set and a write of 1 to bit 2 in one ``core_clk`` cycle
     - The set wins and the bit stays 1
   * - ``core_rst_n``
     - Cleared to 0
   * - ``hresetn`` alone
     - Unchanged. A set while ``hresetn`` is asserted is kept
   * - ``irq``
     - Not affected. IRQ_EN has no bit for GUARD

5. Concurrent Requests
======================

Where two requests meet on one register or resource, the outcome is fixed as
in the following table.

.. list-table:: Outcomes
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Hardware set and a write of 1 to the same STATUS bit in one ``core_clk`` cycle
     - The set wins and the bit stays 1
   * - CTRL.ENABLE cleared while a block is in progress
     - The block completes and its symbols are sent. No further block is accepted
   * - CTRL.ENABLE set while the units are busy
     - Takes effect at once. The next block is accepted when the sample buffers are free
   * - REG written during a block
     - REG is sampled when the factorization of a block starts, so the new value applies from the next block that starts its factorization
   * - IRQ_EN or STATUS write while a set arrives
     - ``irq`` follows the resulting register state
   * - Block completion and a read of BLOCKS in one cycle
     - The read returns the value before the increment

6. Streams
==========

6.1 Sample stream
-----------------

A block holds 320 beats per hydrophone (256 samples and a 64-sample tail),
and each hydrophone's frame ends with its ``s_axis_tlast``. Hydrophone 0
starts every block and the ``s_axis_tlast`` of hydrophone 3 is its last
beat. The hydrophones may arrive interleaved, with hydrophone 0 first at
sample index 0 and hydrophone 3 last at index 319, or each whole in the
order 0, 1, 2, 3. No other order is allowed. Within a block only tail
samples 288 to 319 can hold the stream, because each is added to a buffered
sample as it arrives. Interleaved arrival in the same order at every index
is never held. When the order changes between indices, a beat of samples
289 to 319 that comes three cycles after its hydrophone's previous one is
held for one cycle. When one hydrophone is sent whole, ``s_axis_tready`` can
be low in every other cycle while its samples 288 to 319 arrive.

``s_axis_tready`` is low while ``core_rst_n`` or the internal core reset is
asserted, while ingress is not enabled by the sequencer (CTRL.ENABLE is 0
and no block is being received), and while the sample buffers are held by
the transform.

6.2 Framing faults
------------------

Each fault below sets STATUS.FRAMING_ERROR. A block is never left waiting for
beats that may not come.

.. list-table:: Framing faults
   :header-rows: 1
   :widths: 45 55

   * - Fault
     - Handling
   * - Frame shorter than 320 beats
     - Padded with zeros, block handed over
   * - Frame longer than 320 beats
     - Beats past the 320th are dropped until its ``s_axis_tlast``
   * - Hydrophone without ``s_axis_tlast`` when hydrophone 3 ends the block
     - Padded with zeros, block handed over
   * - First beat of a block not from hydrophone 0
     - Beats are discarded up to and including hydrophone 3's ``s_axis_tlast``, block dropped. A beat from
       hydrophone 0 after hydrophone 0's ``s_axis_tlast`` ends the drop instead, without FRAMING_ERROR, and
       opens the next block
   * - Beat from hydrophone 0 after its frame has ended in this block
     - Ends the block as hydrophone 3's ``s_axis_tlast`` would (padding, block handed over). The beat opens the next block
   * - Beat from hydrophone 1 or 2 after its frame has ended in this block
     - Beats are discarded up to and including hydrophone 3's ``s_axis_tlast``, block dropped. A beat from
       hydrophone 0 after hydrophone 0's ``s_axis_tlast`` ends the drop instead, without FRAMING_ERROR, and
       opens the next block

6.3 Symbol stream
-----------------

Every block gives 128 symbols, one for each data carrier ``k = 16m + c``
with ``c`` in {1, 2, 3, 5, 11, 13, 14, 15}, in ascending carrier order.
``m_axis_tlast`` marks carrier 255. The I and Q fields hold the equalized
symbol scaled so that 1.0 is 4096, rounded and saturated to 16 bits. The
reliability field is the pivot of the factorization at that carrier, a
16-bit two's complement value saturated with its sign kept.

Backpressure on ``m_axis_tready`` is held by a two-entry output buffer. It
then stalls the factorization, the estimator and finally the sample stream.
No symbol is dropped. STATUS.BLOCK_DONE and BLOCKS change one ``core_clk``
cycle after the handshake of the ``m_axis_tlast`` beat.

7. Link
=======

``link_out`` equals ``link_in`` delayed by exactly two ``core_clk`` cycles.
The two stages have no reset, so the link runs through a core reset and
through scan capture. Only ``core_clk`` is needed.

8. Interrupt
============

``irq`` is the OR of the enabled sticky STATUS bits (BLOCK_DONE and
FRAMING_ERROR, GUARD has no enable), passed through a
two-stage synchronizer and one register on ``hclk``. It rises by the fourth
rising edge of ``hclk`` after the ``core_clk`` edge that sets the sticky bit,
or by the fifth if the first synchronizer stage resolves late. A core reset
clears ``irq`` within the same bound, counted from the assertion of
``core_rst_n``, and ``hresetn`` clears it at once. After a write to STATUS
or IRQ_EN completes, ``irq`` already reflects that write, because such
writes are held one extra cycle after their acknowledge is seen.

9. Resets
=========

9.1 Behaviour
-------------

Both resets are asserted asynchronously. ``core_rst_n`` is released through
a two-stage synchronizer on ``core_clk``. ``hresetn`` resets the bridge
directly and must be deasserted synchronously to ``hclk``, as AHB-Lite
specifies (AMBA AHB Protocol Specification, section "Clock and reset").
Its release is timed as a synchronous input, with recovery and removal
checked against ``hclk``. Each domain also holds a two-stage synchronized
copy of the other domain's internal reset. While either its own reset or
that copy is asserted, each side of the bridge holds its toggle,
synchronizer stages and edge detector clear and decodes nothing, so an
access is never replayed after a reset. The effect of each reset on the
interfaces is given in the following table.

.. list-table:: Reset effects
   :header-rows: 1
   :widths: 25 37 38

   * - Interface
     - ``core_rst_n`` alone
     - ``hresetn`` alone
   * - Registers
     - Reset to the values of section 4
     - Unchanged, except by an access in flight (below)
   * - AHB transfer in flight
     - Completes with ERROR, and its write has no effect after the reset. A transfer whose acknowledge the bridge detects before its copy of the core reset asserts completes OKAY, and its write is undone by the reset. A read returns the value from before the reset
     - Abandoned with the master. Its write may have taken effect, once at most
   * - AHB transfer during the reset
     - ERROR
     - Not possible, the master is also in reset
   * - Streams
     - Blocks in progress are dropped, ``s_axis_tready`` and ``m_axis_tvalid`` low
     - Unaffected
   * - ``irq``
     - Falls
     - Low during the reset, then follows the unchanged registers
   * - Link
     - Unaffected
     - Unaffected

With both resets asserted together, every register takes its reset value and
each domain leaves reset on its own, in either order.

9.2 First access after a reset
------------------------------

The bridge leaves reset together with ``hresetn``. An address phase sampled
at the first rising edge of ``hclk`` after the release is taken and answered
normally.

After ``core_rst_n`` is released, the core leaves reset at the second rising
edge of ``core_clk``, and the bridge sees it up to three ``hclk`` cycles
later. An access that the bridge decodes before then completes with ERROR
and has no effect. Later accesses complete normally.

9.3 Minimum length
------------------

Each reset must be held asserted for at least 80 ns (four ``hclk`` periods).
The length is set by a core reset during an access. The bridge must clear
its request toggle before the core leaves reset, otherwise the core would
see the old toggle as a new request. The bridge sees the core reset through
its two-stage copy up to three ``hclk`` periods after assertion (60 ns), and
the copy clears the toggle asynchronously at that moment. The core leaves
reset at its second ``core_clk`` edge after the release, which is 87.1 ns at
the earliest when the first edge follows the release at once. The 80 ns rule
keeps 27 ns of margin over that. For ``hresetn`` the core clears its side
within four ``core_clk`` periods (29 ns), well inside the 80 ns.

10. Test
========

In ``shift`` mode both clock ports carry the 25 MHz test clock and
``test_mode`` is high, which makes the core reset synchronizer pass its
input straight through. ``hresetn`` reaches the ``hclk`` flip-flops directly
in every mode. Scan chains are inserted in the flow. There are 16 chains,
chain 15 holds the ``hclk`` domain and chains 0 to 14 the ``core_clk``
domain. ``scan_out`` is tied low in the RTL and is driven by the chains after
insertion. ``scan_en`` also opens every clock gate, so all flip-flops shift.
