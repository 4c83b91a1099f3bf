13 Verification (odm_tb)
========================

13.1 Testbench
--------------

The top-level testbench ``odm_tb`` (``tb/odm_tb.sv``) holds ``clogher_odm``
once, as ``dut``, and drives it only through its ports. Verilator builds it
with ``--binary --timing``, and every run starts from the project root. The
testbench is written from the interface specification and the vectors of
the bit-exact model. It does not look inside the design.

``core_clk`` takes its period from ``+period_ns``. ``hclk`` runs at 20 ns
with a start phase between 0.37 and 19.63 ns drawn from the seed, so the two
clocks meet at a different phase in every seed. ``scan_en``, ``test_mode``
and ``scan_in`` are held at 0. Every random choice comes from one xorshift
generator seeded by ``+seed``, so a run repeats exactly.

A run is selected by the plusargs in the following table.

.. list-table:: Plusargs
   :header-rows: 1
   :widths: 20 80

   * - Plusarg
     - Meaning
   * - ``+test=NAME``
     - ``workload``, ``cases``, ``backpressure``, ``busy``, ``ahb``, ``reset_core``, ``reset_ahb`` or ``reset_both``
   * - ``+case=LIST``
     - Case folders under ``tests/cases``, separated by commas. ``cases`` runs them in turn with a core reset between them
   * - ``+blocks=N``
     - Use only the first N blocks of the case (0 uses all)
   * - ``+seed=N``
     - Seed of the random choices, 1 by default
   * - ``+period_ns=T``
     - ``core_clk`` period in ns

13.2 Vectors
------------

Each case folder holds ``stream_in.mem``, ``symbols_out.mem``,
``counts.mem`` and ``offsets.mem`` in the format of the model section, and
the testbench reads them with ``$readmemh``. A case that changes REG also
holds ``reg.mem``, with the REG value of each handed-over block. Before a run the testbench cuts
the input into blocks at every TLAST of hydrophone 3 and applies the framing
rules of the interface specification to each block. This gives the blocks
that are handed over, the blocks that are dropped and the blocks that set
FRAMING_ERROR. The result must agree with ``counts.mem`` and with the
number of lines of ``offsets.mem`` and ``symbols_out.mem``, otherwise the
run fails before it starts. A beat with a reserved bit set also fails the
run.

13.3 Checks
-----------

The checks in the following table run in every cycle of every run.

.. list-table:: Continuous checks
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Rule
   * - Symbol scoreboard
     - Every accepted ``m_axis`` beat equals the next line of ``symbols_out.mem``, TLAST included. No beat beyond the expected count
   * - Symbol stream hold
     - While ``m_axis_tvalid`` is high and ``m_axis_tready`` low, ``m_axis_tdata``, ``m_axis_tlast`` and ``m_axis_tvalid`` hold
   * - Core reset
     - ``s_axis_tready`` and ``m_axis_tvalid`` are low while ``core_rst_n`` is asserted
   * - Link
     - ``link_out`` equals ``link_in`` of two ``core_clk`` edges earlier. ``link_in`` is random in every cycle and the check runs through every reset
   * - ERROR response
     - ``ahb_hresp`` high with ``ahb_hreadyout`` low is followed by both high, never by anything else, and never appears alone
   * - IDLE transfer
     - An IDLE transfer with ``ahb_hsel`` high gets a zero-wait OKAY
   * - ``irq`` in AHB reset
     - ``irq`` is low at every ``hclk`` edge while ``hresetn`` is asserted
   * - Watchdog
     - A run ends with a failure when it exceeds its cycle budget, or when neither stream moves for 60,000 cycles (150,000 with a stalling sink)

The AHB-Lite master is pipelined. It presents the next address phase in the
cycle in which the previous transfer completes and holds both phases
through wait states. A second slave on the same bus takes transfers with
``ahb_hsel`` low and its own wait states, so the address phase of a transfer
to the design waits with ``ahb_hready`` low. Outside transfers the master
drives IDLE with random ``ahb_hsel``, address and direction, and
``ahb_hwdata`` is random outside write data phases.

Register values are compared with a model of the register map. In the
stream runs STATUS is read at every block boundary. OFFSET and OFFSET_VALID
must give the offset of the last handed-over block from ``offsets.mem``,
and FRAMING_ERROR must match the framing rules for the block just received.
The bit is then cleared, and the source waits for that before it sends the
next block.

In the runs ``workload``, ``cases``, ``backpressure``, ``busy`` and ``ahb``
every STATUS read is compared with a reference of BUSY. BUSY is seen only
through these reads, and a read samples it in some core cycle between its
address phase and its completion. The reference is built from port events
with the margins of the following table. It gives set, clear or either for
every core cycle, and a read is judged when the reference holds one value
over its whole span. Except in ``ahb``, a further process reads STATUS
beside the other transfers with 0 to 3 idle ``hclk`` cycles between reads,
so BUSY is sampled about once every 30 core cycles.

.. list-table:: BUSY reference
   :header-rows: 1
   :widths: 40 60

   * - Event
     - Rule
   * - Hand-over of a block
     - Counts from the handshake of hydrophone 3's TLAST. The block is certainly handed over 16 cycles later,
       or 272 cycles later for a block with a framing error, whose frames may need padding
   * - Last symbol passed to the output buffer
     - Not before the handshake of the block's third-last symbol, which leaves room for the last two.
       Certainly passed 32 cycles after that handshake or 2 cycles after the handshake of the last symbol
   * - Set
     - A block is certainly handed over and none of the blocks handed over can have passed its last symbol
   * - Clear
     - Every block that may have been handed over has certainly passed its last symbol

13.4 Runs
---------

The runs listed in the following table form the plusargs list of the
design. The review findings are those of the design review.

.. list-table:: Runs
   :header-rows: 1
   :widths: 34 42 24

   * - Plusargs
     - Checks
     - Covers
   * - ``+test=workload +case=workload``
     - Four blocks back to back, hydrophones interleaved, both streams never stalled. Prints ``FIGURE block_cycles``
     - Block period, activity for power
   * - ``+test=cases +case=basic,delay32,residual,clean_trials,strong_tail``
     - Single path, delay spread of 32 samples, residual offset of 1/8. Four clean blocks, one on each trial
       offset. Two clean blocks at -1/8, the second with a path at delay 16 whose tail fills words 0 to 15
       of the tail store
     - DR-1, DR-15, DR-2, DR-38, DR-39
   * - ``+test=cases +case=offset38,quiet``
     - Four blocks at an offset of 3/8, rotation of tail samples 288 to 319 from the second block. Four
       blocks of noise alone, whose trial choices hang on the exact null-energy sums
     - DR-3, null-energy arithmetic
   * - ``+test=cases +case=drift,reg``
     - Offset drifting from 1/8 to 3/8 with a path at delay 32, whose tail each trial rotates for its own
       offset, chosen offsets read back. REG written before the blocks and during two factorizations
     - DR-17, DR-25
   * - ``+test=cases +case=whole,hot,illcond,fade16,full_tail``
     - Hydrophones sent whole, input 8 dB above nominal. Indefinite normal matrix whose pivot subtraction
       overflows both ways. Centre pilots faded, so the low bits of the neighbor-ratio sums reach the
       symbols. Full-scale tail beats, whose rotated part drives words 0 to 31 to full scale in every
       transform
     - Sample stream rules, DR-7, ratio arithmetic, tail saturation
   * - ``+test=cases +case=framing,framing_tlast``
     - 319 and 321 beats, a missing TLAST, a block opened by hydrophone 1, each followed by a good block
     - DR-9, DR-16
   * - ``+test=backpressure +case=offset38 +seed=2``
     - Random sink stalls of 1,000 to 4,000 cycles and one hold of 60,000 cycles, in which at most two more blocks may enter and the sample stream must then stop
     - Symbol stream rules
   * - ``+test=busy +case=workload``
     - Blocks into an idle unit, back to back and during a factorization, with the last symbols of a block held
       in the output buffer. STATUS read throughout
     - DR-31
   * - ``+test=ahb +case=workload +blocks=2``
     - Every register, wait states, ERROR responses, pipelined and interleaved transfers, write-one-to-clear, ``irq``, a set swept across a clear, ENABLE cleared during a block
     - DR-10, register rules
   * - ``+test=reset_core +case=whole +seed=3``
     - Core reset in mid-traffic with hydrophone 2 of a whole block half received, swept core reset, random start
     - DR-8, DR-16, DR-18
   * - ``+test=reset_ahb +case=workload +blocks=2 +seed=4``
     - ``hresetn`` swept while blocks run, swept again against a held STATUS clear, random start
     - DR-8, DR-18
   * - ``+test=reset_both +case=workload +blocks=2 +seed=5``
     - Both resets swept, random start
     - DR-8

13.4.1 AHB run
~~~~~~~~~~~~~~

Every register is read after reset and written with five patterns. Unused
bits must read 0, REG keeps bits 14:0, and writes to ID, BLOCKS and the live
STATUS fields are ignored. Unmapped word addresses and every ``ahb_hsize``
other than 2 must give ERROR, and a refused write must leave the register
unchanged. At 140 MHz the wait states must be those of the interface
specification (6 or 7 for a register access, 7 or 8 for a write to STATUS or
IRQ_EN and for an unmapped address, 2 for a wrong size, the first ERROR
cycle counted as one). 24 bursts of up to six pipelined transfers mix reads,
writes, refused accesses, IDLE transfers and transfers to the second slave,
which addresses CTRL and REG with ``ahb_hsel`` low.

FRAMING_ERROR is set by a block that starts with hydrophone 1. ``irq`` must
follow IRQ_EN in the ``hclk`` cycle after the IRQ_EN write completes, and
must be low in the cycle after the STATUS clear completes. A W1C write of
zero, or of BLOCK_DONE alone, must keep the bit.

To see a hardware set meet a clear, the set is swept from 0 to 47 core
cycles after the address phase of the clearing write. The bit must read 0
for early sets and 1 for late sets, with exactly one step between them. On
the current design the step lies between 2 and 3 core cycles.

The run then streams two blocks. BUSY must be set once the first block is
handed over. ENABLE is cleared after its last beat, the block must still
complete, and no beat of the second block may be taken for 3,000 cycles.
``irq`` must rise by the fifth ``hclk`` edge after BLOCK_DONE is set. ENABLE
is then set again and the second block must demodulate.

13.4.2 REG changes
~~~~~~~~~~~~~~~~~~

In case ``reg`` the first value of ``reg.mem`` (0x5555) is written before the
stream. Each later change is written while the block before the one that
uses it is in its factorization. The write is started 1,280 cycles into that
factorization, whose start is predicted one block period of 15,202 cycles
after that of the block before it, so a change needs two earlier blocks. A
factorization starts 2,580 cycles before its block's first symbol, so the
run then checks that the write was issued and completed within the 2,560
cycles of the factorization that it fell into. On the current design the writes of 0x2AAA and 0x0000 fall in cycles
1,284 to 1,330 of the factorizations of blocks 1 and 2. The symbols of the
block being factored must keep the old value, those of the next block must
take the new one, and REG must read back the last value at the end.

13.4.3 BUSY run
~~~~~~~~~~~~~~~

Four blocks of ``workload`` are sent with 40 % random gaps in the sample
stream and a random sink. Block 0 goes into an idle unit. When its
third-last symbol has been taken the sink holds ``m_axis_tready`` low for
600 cycles, during which at least 10 reads must be judged clear. Block 1
is sent 1,000 cycles after block 0's last symbol, and at least 40 reads must
be judged clear while the idle unit receives it. Block 2 follows block 1
without a gap, and block 3 is sent once block 1 has given its first symbol.
Block 3 ends with the same hold as block 0, and at least 100 reads in the
run must be judged set.

13.4.4 Reset runs
~~~~~~~~~~~~~~~~~

Every reset lasts exactly the 80 ns minimum, except a release of ``hresetn``,
which is made on the first ``hclk`` edge at or after 80 ns as AHB-Lite
requires. In a sweep the reset is asserted at 2(n + 3) points of a register
write spaced by half an ``hclk`` period, with a random fraction added at two
points in three. n is the measured access length in ``hclk`` cycles (9 on
the current design). Each point runs twice, after an even and after an odd
number of completed accesses since the last reset. The outcome expected at
each point is given in the following table.

.. list-table:: Reset outcomes
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Interrupted write
     - Afterwards
   * - ``core_rst_n``
     - REG write. OKAY only when completed within 5 ``hclk`` periods of the assertion, else ERROR
     - First access (address phase in the first ``hclk`` cycle) gives ERROR or the reset value. Every register reads its reset value, so REG = 0x0040 shows that no write was replayed
   * - ``hresetn``
     - STATUS clear of FRAMING_ERROR, abandoned with the master. A framing error is set during the reset
     - First access, sampled at the first edge after the release, gives OKAY and FRAMING_ERROR = 1, so the held clear was not replayed. Every register keeps its value
   * - Both
     - REG write, abandoned with the master
     - As for ``core_rst_n``

In ``reset_core`` the mid-traffic reset falls while block 0 sends symbols,
hydrophone 2 of block 1 is half received (hydrophones sent whole) and an
IRQ_EN write is in flight. The source then sends the rest of block 1, which
must be dropped with FRAMING_ERROR and give no symbol, and then the whole
case, which must demodulate exactly. In ``reset_ahb`` the sweep runs while
blocks stream, and every symbol must still match. Each reset run ends with
a random start: random stream gaps, sink stalls and register reads for a
random 500 to 30,000 cycles, then the reset, after which ``irq`` must fall
within five ``hclk`` edges of a core reset and the case must demodulate
from its first block.

13.5 Results
------------

The twelve runs pass on this RTL under Verilator, with the results in the
following table. The times are simulation CPU times of the Verilator build
of commit 577422c, 17.4 s for all runs together, in which the second and
fifth runs held only the cases marked. They have not been measured on this
RTL.

.. list-table:: Results
   :header-rows: 1
   :widths: 50 15 35

   * - Run
     - Time (s)
     - Result
   * - ``workload``
     - 0.89
     - Pass, ``block_cycles`` 15,197
   * - ``cases basic,delay32,residual,clean_trials,strong_tail``
     - 1.48 (first three)
     - Pass
   * - ``cases offset38,quiet``
     - 1.76
     - Pass
   * - ``cases drift,reg``
     - 1.81
     - Pass
   * - ``cases whole,hot,illcond,fade16,full_tail``
     - 1.88 (first four)
     - Pass
   * - ``cases framing,framing_tlast``
     - 2.37
     - Pass
   * - ``backpressure``
     - 1.48
     - Pass
   * - ``busy``
     - 0.96
     - Pass
   * - ``ahb``
     - 0.60
     - Pass
   * - ``reset_core``
     - 1.64
     - Pass
   * - ``reset_ahb``
     - 1.54
     - Pass
   * - ``reset_both``
     - 1.02
     - Pass

``block_cycles`` is counted from the first accepted beat of one block to
the first accepted beat of the next. The largest period from the second to
the third block onwards is printed, since the first period has no earlier
block to wait for. The runs of commit 011c25e together reached 98.4 % of
the RTL lines and 97.3 % of its branches. Coverage has not been measured on
this RTL.

13.6 Limits
-----------

The testbench sees only the ports, so the points below are not checked or
are checked only in part.

- A set and a clear of a STATUS bit in the same core cycle cannot be aimed
  at from the ports. The sweep shows that no set is lost and that the
  outcome steps once, but not which side wins in the shared cycle.
- Only case ``reg`` uses a REG value other than 0x0040. Its changes are
  aimed at the middle of a factorization, not at its first or last cycles.
- The rise of ``irq`` is timed against its bound only for BLOCK_DONE, whose
  set time is visible at the ports. For FRAMING_ERROR the rise is only
  required within 12 ``hclk`` edges.
- BUSY is seen only through STATUS reads, about one in 30 core cycles, and
  a read whose span meets a hand-over or the end of a block is not judged.
- The wait-state counts are checked only at a core period within 1 % of
  7.142 ns.
- The loop timing of the factorization (DR-4) is seen only through the
  block period. The A1 pivot guard and its STATUS bit (DR-5, DR-6) have no
  run in A0. In A1 a copy of this testbench that models STATUS.GUARD runs
  ``a1_illcond`` and ``a1_fade16`` in place of ``illcond`` and ``fade16``,
  and the guard bench checks how the bit is set, cleared and reset
  (section 15.5).
- SRAM timing follows the kit's functional models without delays.
- The BUSY reference allows 256 cycles of padding, while a frame of ``L``
  beats takes ``288 - L`` (section 6.5). No frame of the runs that compare
  BUSY is shorter than 319 beats, so none is padded.

13.7 Surviving Mutants
----------------------

The sign-off command's mutant draw of the frozen RTL catches 29 of 30
mutants of the whole design and 15 of 20 of the control logic. The cases
``quiet`` and ``fade16`` were added to catch two earlier survivors, one in
the null-energy sum of the FFT and one in the estimator's ratio sums. The
survivors below were each simulated as a hand-made copy of the RTL in all
twelve runs, with every port traced at every clock edge. That is
simulation evidence, not a proof.

The draw of the RTL with the tail store (``signoff run --only
mutants,coverage`` of commit 5cc4161) catches 29 of 30 mutants of the whole
design and 15 of 20 of the control logic. Its survivors are the table's ack
synchronizer, estimator row, estimator write, solver window, solver start
and FFT read mask rows. The case ``near_tie`` catches
``u_fft.null_carry[3]`` inverted in the null-energy sum, which survived the
draw before it: its third block chooses another trial with the mutant.

.. table:: Surviving mutants

   =====================================  ==================================================================
   Mutant                                 Outcome
   =====================================  ==================================================================
   ack synchronizer output inverted       No port changes. The inverted pair changes the acknowledge edge
                                          only in the crossing reset and the cycle after it, when the
                                          bridge is not waiting for an acknowledge.
   estimator row update inverted          No port changes. The row differs only while the memories are
                                          disabled.
   estimator write on every step          No port changes. The extra writes carry the same data to the
                                          same row before the solver reads it.
   solver window test stuck at 1          ``m_axis_tdata`` changes only while ``m_axis_tvalid`` is low,
                                          where the stream leaves it undefined, so no check can be written
                                          from the specification. Listed as a weakness.
   FFT read mask bit 1 stuck at 1         No port changes. It adds a read of fb1 that the lane does not
                                          select.
   hb1 write-through of the read data     No port changes. Every reader samples its data two cycles after
                                          its own read, with no write in between.
   solver start test stuck at 1 in its    No port changes. The solver's address reaches ``nm0`` and ``nm1``
   memory address                         only through the owner select, and while the solver is idle its
                                          enables are low, so the memories ignore the address.
   =====================================  ==================================================================

The draw follows the RTL. With the kept adders and the ingress terms
(commits cbea762 to b9f3854) it held the solver's start test in its
address logic in place of the hb1 write-through mutant; with the
estimator's tree sums the draw is again the one of the table's first six
rows, and with the solver's rounding adders (commit 6c9113c) it holds the
start test again in place of the hb1 write-through. The start-test survivor was checked in the same way, in a copy of the RTL with the test
held at 1 for both memory addresses, in all twelve runs of the bench
under Verilator: every run passed, and the values of all 30 ports of
``clogher_odm`` at every change were the same as the unchanged RTL's.

The catch of the null-energy mutant rests on one near tie in one block of
``quiet``, so a change of the accumulator or the noise model can lose it.

The estimator's divider holds a negative numerator as its ones' complement
and adds the missing 1 in the first trial difference. With that 1 left out
the quotient of a negative numerator can fall one LSB short. Of the bench
runs on the frozen RTL with this change, only the case ``fade16`` fails, in
64 symbols of its second block by at most 2 LSBs, and the estimator unit
test passes. The divider unit test (``tests/unit/divider/run.sh``)
therefore compares 6,747 quotients with
``ratio`` of ``model/estimator.py``, loaded back to back as in the
estimator. They cover exact quotients, where one LSB of the numerator
changes the result, small and full-range divisors, the saturation bound
and zero numerators and divisors, and every nonzero numerator is also
used negated. Without the added 1, 1,812 of the quotients differ. The
unit test runs under Verilator and under Icarus with four-state values,
and it must reject a corrupted expected quotient.

The prefix adder ``odm_adder`` has a unit test of its own
(``tests/unit/adder/run.sh``). It compares the adder with the ``+``
operator on every input pair and carry at widths 3, 5, 8 and 9, which
exercise every level of the network, and on 100,000 random pairs at each
width that the solver uses (23, 27, 28, 34, 36, 37, 39 and 40 bits), a quarter of
them with a carry that runs over the whole width. It runs under
Verilator and under Icarus, and it must reject a corrupted expected sum
and an adder whose levels join at the wrong distance.
