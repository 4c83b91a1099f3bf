=========================================
Clogher-ODM Design Review Findings
=========================================

1 Findings
==========

The plan was reviewed by reading, against the requirements, before design work started, and a second
reading of the plan added DR-15 to DR-18. The specification that followed changed the plan (section 4 of the
specification and DR-17) and was reviewed again in the same way, which added DR-19 to DR-31. DR-32 was found by the placement runs and judged in the same way. The power plan of the specification (section 16) was reviewed in the same way before its changes were taken as done, which added DR-33 to DR-36. DR-37 to DR-39 were found in the design by its own benches and model studies, and judged in the same way. DR-40 follows from the flip-flop count of the synthesis of the RTL with the tail store, read against the floorplan section of the specification. Each finding below gives the failing case, its severity, the fix
now in the specification (or the reason for none) and the test or run that covers it. A finding is marked
"not yet covered" until that test or run has been carried out on the design as it stands.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Pilots every 8 carriers alias a path at a delay of 40 samples (450 degrees between pilots read as 90),
       so carrier 8c+5 is estimated at -0.71 of its true gain.
     - Serious
     - Pilots every 4 carriers (64 pilots). The linear interpolation first chosen with it is itself
       insufficient (DR-15).
     - Model study 1 and bench run ``cases`` on case delay32
   * - DR-2
     - With null, pilot, null clusters a null hears 0.108 of the pilot and 0.139 of the data carrier beside
       it at a residual of 1/8, so the neighbor gain is wrong by more than its size.
     - Serious
     - Clusters of null, null, pilot, null, null every 16 carriers. Inner nulls give the neighbor ratios,
       outer nulls the noise term, whose leakage bias is stated.
     - Estimator unit study of the ratio error at residual 0 and 1/8, and bench case residual
   * - DR-3
     - Overlap-add before the trial rotation leaves a tail sample 135 degrees off its head at an offset of
       3/8, which no trial rotation removes.
     - Serious
     - Ingress rotates tail samples 288 to 319 by the previous block's offset before adding them, and adds
       them unrotated in the first block after a core reset. Samples 256 to 287 wait unrotated in the tail
       store, and each transform rotates them by its own offset (DR-39).
     - Bench case offset38 and model study 3
   * - DR-4
     - The Newton step needs a subtraction between its two products, so the reciprocal is ready in cycle
       8, not 7.
     - Minor
     - Loop table corrected with two margin cycles.
     - Solver unit bench, which checks a pivot strobe every 10 cycles
   * - DR-5
     - The A1 pivot guard from 1x spare cells takes 2.3 to 3 ns at the slow corner against 1.5 ns reserved.
     - Serious
     - At least 3 ns of slow-corner slack from the pivot register to the normalizer in A0, and a guard group
       of 16 muxes and 12 gates within 40 um.
     - ``make check-pivot`` on the routed database of route_08: 3.070 ns against 3.0 (route_07: 3.555 ns; 2.378 ns in route_03, before the magnitude was formed by a prefix OR). With the guard in it, A1's pivot stage keeps 0.726 ns of setup slack (run a1_05, ``make a1-own-checks``)
   * - DR-6
     - The pivot register holds a real pivot in one cycle of ten, so an unqualified guard flag sets the
       sticky bit in idle cycles.
     - Serious
     - A0 keeps a valid strobe register beside the pivot register. The A1 flag is the strobe and the test.
     - A1 bench run ``guard_idle`` (GUARD stays clear through reset and normal blocks) and ``guard_cases``
       (set only on a pivot of zero or below). The floorplan's dead-logic removal took the unloaded
       strobe out of A0 up to route_05. It is now held through that step (``flow/keep_registers.tcl``)
       and stands in the routed A0 of route_06, route_07 and route_08, where the A1 ECO uses it
   * - DR-7
     - A pivot subtraction of -40,000 wraps to +25,536 in 16 bits and passes the sign test.
     - Serious
     - The subtraction saturates to 16 bits and keeps the sign.
     - Solver unit case wrap40k (pivot held at -32,768) and bench case illcond
   * - DR-8
     - Clearing both toggles on one domain's reset, after an odd number of accesses, shows the other side a
       toggle and replays the held access.
     - Serious
     - Each side clears its toggle, synchronizer stages and edge detector on its own reset or its copy of
       the other reset, and decodes nothing while either is asserted.
     - Control unit bench (312 reset trials in every cycle of a transfer, odd and even counts) and bench runs reset_core, reset_ahb and reset_both
   * - DR-9
     - A hydrophone that sends 319 beats leaves ingress waiting for a 320th while the next block holds the
       stream, so the stream deadlocks.
     - Serious
     - Each frame ends at its TLAST, short frames are padded, extra beats dropped, a sticky framing error
       set. Hand-over at hydrophone 3's TLAST.
     - Bench cases framing and framing_tlast, and the ingress unit framing cases
   * - DR-10
     - The acknowledge and irq cross through separate synchronizers, so irq can fall one hclk cycle after a
       clearing write completes.
     - Minor
     - A STATUS write completes one hclk cycle after its acknowledge is seen.
     - Control unit bench irq check and bench run ``ahb``
   * - DR-11
     - The lane band would hold 86% of its area in cells while the ingress band holds 18%.
     - Serious
     - Ingress band 110 um, lane band 320 um (about 57%).
     - Placed density 53.1% of the free area with the banks at the edges (run place_12). Global routing overflowed across the bank strips in route_01 and by 125 units in route_02, and ended without overflow in route_03 and in route_04, the first run with the edge banks
   * - DR-12
     - An 80 um spare grid over 1.95 mm2 needs 304 to 360 clusters, against 1,000 spare cells planned.
     - Serious
     - About 360 clusters and 2,500 spare cells, distance taken in a straight line.
     - ``make check-final-floorplan`` on the routed database of run route_08 (4.02% of placed cells, farthest row point 55.7 um)
   * - DR-13
     - With the SRAMs clocked 0.6 ns early a directly driven data bit still misses the 1.0 ns slow-corner
       hold by 0.1 to 0.2 ns.
     - Minor
     - Hold buffers on SRAM data inputs. Masks are tied.
     - In runs cts_01 and place_11 the SRAMs are clocked 0.6 ns early and the worst hold before repair rose from -1.26 to -0.30 ns. Sign-off on route_08 meets hold at every corner in both modes
   * - DR-14
     - A carry-save array multiplier takes about 8.6 ns at the slow corner.
     - Minor
     - Radix-4 Booth trees, one multiplier per stage.
     - Runs place_04, place_09 and place_11: the multiplier stage meets at placement. The solver sums after it do not yet (route_08: -0.228 ns at sign-off, the open slack item)
   * - DR-15
     - Linear interpolation between pilots 4 carriers apart cannot follow the stated 32-sample delay spread.
       A single path at delay 32 gives pilot gains of +1 and -1 on either side of carrier 2, which is then
       estimated as 0 against a true gain of -j. At delay 16 the midpoint has the wrong sign.
     - Serious
     - Pilot gains are rotated by j^i to centre the delay window, interpolated with a multi-tap real filter
       and rotated back. Neighbor gains are taken as ratios to the source carrier's direct gain, pooled over
       the block.
     - Model study 1 (-36 dB at delay 32 against -2.8 dB for linear interpolation) and bench case delay32
   * - DR-16
     - A core reset while hydrophone 2 of a whole-arrival block arrives lets the remaining beats of block k
       be paired with hydrophones 0 and 1 of block k+1, and every later block stays mispaired without a
       further framing error.
     - Serious
     - Hydrophone 0 starts and hydrophone 3's TLAST ends every block. A block that starts with another
       hydrophone is discarded through hydrophone 3's TLAST with a framing error.
     - Ingress unit reset case and bench run reset_core on case whole
   * - DR-17
     - With the offset drifting from 1/8 to 3/8 and the main path at delay 32, the tail rotated for 1/8
       raises the null energy of the correct trial above that of the old one, so the search keeps 1/8 in
       every block.
     - Serious
     - A path within the stated spread of 32 samples puts its tail into samples 256 to 287. These are kept
       unrotated in the tail store, and every transform adds them to words 0 to 31 rotated for its own
       offset, so no trial sees a tail rotated for another one (DR-39).
     - Model study 3 and bench case drift
   * - DR-18
     - The copy of one domain's reset, asserted asynchronously in the running domain, can clear an edge
       detector while a register samples its strobe (a partly loaded REG value), or cut an ERROR response.
     - Serious
     - Each domain synchronizes both edges of the other domain's reset. Request and acknowledge toggles
       cross through one stage more than the reset copy. Held address and data carry no reset.
     - Control unit bench reset trials and bench runs reset_ahb and reset_both
   * - DR-19
     - The estimator of block k+2 may start once the solver has released the normal-matrix memories for block k, although block k+1's matrix still waits for its factorization behind a stalled symbol stream, and then overwrites it.
     - Serious
     - A flag set at the estimator's start and cleared when the solver releases the memories. The estimator starts only with it clear, so backpressure stalls the estimator, then the search and ingress.
     - Sequencer unit bench run with a 3,000-cycle solver stall
   * - DR-20
     - An interleave order that ends an index with hydrophone 2 after hydrophone 3 closes the block early and drops every second block.
     - Serious
     - Hydrophone 3's TLAST is the last beat of every block. A beat of the block after it is a framing fault.
     - Ingress unit case shuffled, with orders inside the rule
   * - DR-21
     - A framing fault on hydrophone 3 (no TLAST, or a short frame in interleaved order) also drops the following good block.
     - Serious
     - A beat from hydrophone 0 whose frame has already ended closes the open block as if hydrophone 3's TLAST had come, and opens the next block.
     - Ingress unit cases unclosed and short_last, each followed by a good block
   * - DR-22
     - An AHB transfer in the first two hclk cycles after hresetn rises is answered OKAY and lost, because the bridge is still held by its reset synchronizer.
     - Serious
     - The bridge is released directly by hresetn, which AHB-Lite deasserts synchronously to hclk. Its release is timed as a synchronous input.
     - Control unit bench access in the first hclk cycle after hresetn, and bench run reset_ahb
   * - DR-23
     - A transfer whose acknowledge was detected just before the bridge's copy of the core reset asserts completes OKAY, though the register is reset.
     - Minor
     - Specified as the outcome: the write completes and is undone by the reset.
     - Control unit bench (transfers answered OKAY after the core reset asserted)
   * - DR-24
     - The reset-length margin and the irq latency were stated too optimistically.
     - Minor
     - Figures corrected in the interface specification.
     - Control unit bench irq latency monitor (4 hclk edges)
   * - DR-25
     - Nothing held REG for the solver, which read it on every carrier, so a write during a factorization split one block between two values.
     - Minor
     - The solver loads REG when its factorization starts.
     - Bench run ``cases`` on case reg, with REG 0x5555 written before the blocks and 0x2AAA and 0x0000
       written in the middle of the factorizations of blocks 1 and 2, each taking effect from the next block
   * - DR-26
     - A REG value of 32,768 or more reads as a negative pivot when the A1 guard substitutes it.
     - Minor
     - REG is 15 bits in A0. Bit 15 reads 0.
     - Control unit bench REG checks and bench run ``ahb``
   * - DR-27
     - The empty-stage fallback of the factorization loop needed five products in one cycle.
     - Minor
     - The fallback moves one product to the cycle it frees.
     - Not needed while the reserve holds (DR-5, route_04). The fallback stage is not built
   * - DR-28
     - The schedule's cycle figures disagreed with the units' own figures.
     - Minor
     - Schedule figures taken from the units.
     - Bench run workload (block_cycles 15,197)
   * - DR-29
     - One FFT lane cannot hold four frames in the parity bank map, and its estimator on four multipliers would need about 29,900 cycles per block.
     - Minor
     - FFT_LANES is fixed at 2.
     - A decision with nothing to test
   * - DR-30
     - The spectra are no longer written back to the hydrophone buffers, which the requirements describe.
     - Minor
     - Kept: the estimator reads the FFT banks, so the next block's ingress overlaps the final transform and the estimator.
     - Bench run workload, which measures the overlapped period
   * - DR-31
     - STATUS.BUSY was defined differently in two places.
     - Minor
     - One definition, from the sequencer.
     - Bench run ``busy`` (blocks into an idle unit, back to back and during a factorization, last symbols held
       in the output buffer), and every STATUS read of the runs workload, cases, backpressure and ahb, each
       compared with a reference of BUSY built from the port events
   * - DR-32
     - Band C, 2.76 mm by 297 um under mid-die FFT banks, is too thin for the solver's 440,000 um2 of
       cells. Placed WNS stayed between -1.5 and -1.7 ns, with every failing endpoint in the solver.
     - Serious
     - FFT banks at the west and east edges of the core, which opens the middle of the die (section 11.2
       of the specification).
     - Run place_12 (WNS -0.171 ns after placement) and the placement of every CI run
   * - DR-33
     - The register-group gates remove the load enable of the normalizer registers, so the A1 patch's hunk
       that changes ``negative <= pivot[15]`` into the guarded pivot no longer applies (``Hunk #5 FAILED``),
       and ``make a1-source`` stops. A rebase that dropped the hunk would give carrier 253 of ``a1_negative``
       the reciprocal -1/64 instead of +1/64, against the ECO netlist, which moves every normalizer load.
     - Serious
     - The patch was rebased onto the gated RTL, and A1's design bench and guard bench passed on it. The
       gates were then taken out of the release (DR-34), so the patch of release 1.0 stands.
       ``make a1-source`` applies the patch with ``--fuzz=0``, so a patch that no longer fits stops the build.
     - ``make a1-source``, A1's design bench and guard bench on the gated RTL (commit 01d5117) and on the
       release RTL
   * - DR-34
     - The energy budget scaled the tree by an estimate made on release 1.0's netlist with three clock gates,
       and said that the goal did not rest on the tree. The gated RTL adds 62 gates before the tree, and gates
       placed before the tree raised it by 28% in cts_03 (X7).
     - Serious
     - Confirmed on the placement of the gated RTL (route_20): 378 delay buffers and a tree of 66.2 mW against
       40.1 mW at full clock activity. The gates are left out of this release, and section 16.4 states that
       the goal rests on the tree and the spare change alone.
     - route_20 (tree estimate of the gated RTL) and the sign-off power of the routed run of the tree change
   * - DR-35
     - The register-group saving counted 1,738 flip-flop edges from groups that the RTL does not build (one
       gate serves the 408-bit gain window), priced an edge at the mean power of a flip-flop rather than of a
       clock edge, and counted the leaf nets that the tree figure already holds.
     - Minor
     - Recomputed with the RTL's enables: 1,656 edges on an average cycle at 7.07 uW an edge (section 16.5).
       The saving is not in this release's budget.
     - A figure with nothing to test until the gates return
   * - DR-36
     - The specification no longer said which clocks are gated: section 10.2 listed only the unit gates and
       called every gate an ``odm_clock_gate`` fed from the sequencer, and the sequencer's ports lacked
       ``scan_en``.
     - Minor
     - With the group gates out of the release, section 10.2 lists the three unit gates again, and section
       10.7 describes the spare flops' gates, which are kit cells placed by the flow.
     - A document change with nothing to test
   * - DR-37
     - A drop ended by a hydrophone 0 beat (a block opened by another hydrophone, or a repeated hydrophone 1
       or 2 beat) left the input open, so the next block was taken and sent with CTRL.ENABLE low.
     - Serious
     - The input closes at every end of a block or a drop by a hydrophone 0 beat, and the held beat opens the
       next block only with ``enable`` high (section 6.6).
     - Enable bench (``tb/odm_enable_tb.sv``, ``make enable-bench``), six runs that fail on the RTL before
       the fix
   * - DR-38
     - Zeroing samples 0 to 63 in every trial transform made a 192-sample window whose leakage into the nulls
       was larger than the difference between the right trial and its neighbor, so about 0.7% of clean
       blocks on a trial chose the neighbor (a block at +1/8 chose -1/8 with an EVM of -6.7 dB).
     - Serious
     - Every transform reads the full buffer, with the tail store's samples 256 to 287 added to words 0 to 31
       rotated for the transform's own offset (sections 6.3, 6.8 and 7.1, DR-39).
     - Bench case clean_trials (fails on the RTL before the fix), model study 6 and bench cases drift and
       strong_tail
   * - DR-39
     - Trial transforms that replaced words 0 to 31 by zero for a block with a strong tail searched a
       224-sample window, whose leakage of every pilot and data carrier into the nulls decided the search on
       clean blocks. Of two noise-free blocks at -1/8, the second, through y = 0.5 x[n] + x[n-16], chose
       +1/8 with null energies of 163,750,488, 111,672,268, 100,971,848 and 144,786,968 for trials 0 to 3.
       Over the full buffer with its tail rotated for -1/8 the same block gives 133,660,128, 588,
       115,255,928 and 276,952,368.
     - Serious
     - Samples 256 to 287 of each hydrophone are kept unrotated in the tail store (``odm_tail_store``), and
       every trial and the final transform read the full buffer and add them to words 0 to 31 rotated for
       their own offset (sections 6.3, 6.8 and 7.1). Ingress has no strong-tail flag.
     - Bench case strong_tail, which fails on the RTL before the fix (129 symbol mismatches, block 1 chooses
       +1/8) and passes on the RTL with the tail store, and model study 7
   * - DR-40
     - The tail store adds 4,096 flip-flops, 42% of the 9,666 flip-flops and clock gates of route_18's
       synthesis, and the synthesis of the RTL with the store has 13,999 flip-flops before scan. The
       requirements set a starting utilization of 50% and a die of at most 3,900,000 um2. The netlist of
       route_25 already fills 52.1% of the core, and its die of 3,897,494 um2 leaves the outline no room to
       grow (targets table of "Clogher-ODM Acoustic OFDM Demodulator", and section 11.1 of the
       specification), so the whole area of the store raises the starting utilization further above the
       requirement.
     - Serious
     - None. The outline is frozen, so the store's area is placed in it, with the placement density target
       raised to 0.72 (runs route_26 and route_27). The starting utilization stays open in ``tb/pending``.
     - ``make check-utilization`` on the synthesis of the RTL with the store reads 58.3%, outside 50 +/- 5%.
       The floorplan check of route_27 passed, with 72.8% of the core and cells filling 65.9% of the free
       area
