10 Clocks and Resets
====================

10.1 Clocks
-----------

The block has two asynchronous clocks, listed in the table below. Each SDC
clock is named after its port.

.. list-table:: Clocks
   :header-rows: 1
   :widths: 15 15 15 55

   * - Clock
     - Frequency
     - Period
     - Logic
   * - ``core_clk``
     - 140 MHz
     - 7.142 ns
     - Streams, link, datapath, SRAMs, control and status registers
   * - ``hclk``
     - 50 MHz
     - 20 ns
     - AHB-Lite bridge and ``irq`` register
   * - test clock
     - 25 MHz
     - 40 ns
     - Both clock ports in ``shift`` mode

Setup uncertainty is 3% of each period and hold uncertainty 50 ps. In
``shift`` the constraints give each clock pin its own 25 MHz clock
(``scan_core_clk`` and ``scan_hclk``), because the two trees differ by about
3 ns in insertion delay and every chain stays within one tree. The paths
between them keep a bound of one test period and no hold check, since every
flop captures its scan input while ``scan_en`` is high. The
``hclk`` side keeps its logic next to the ports. Every AHB input goes to a
register through at most a few gates, and every AHB output and ``irq`` comes
straight from a register, because 9 ns of the 20 ns period is spent outside
the block.

10.2 Clock Gates
----------------

Every clock gate of the RTL is an instance of ``odm_clock_gate``, which wraps the kit
cell ``sg13g2_slgcp_1`` (latch on the low phase, ``GCLK`` = ``CLK`` AND the
latched ``GATE`` OR ``SCE``). The top gates three unit clocks by activity, and
the tail store gates each of its four rings, as the following table shows.
The unit enables come from flip-flops of the sequencer on ``core_clk``. A
ring's enable is the OR of its write strobe, a flip-flop of ingress, and its
read shift, which the FFT decodes from its pass counter in the cycle of the
shift (section 7.6).

.. list-table:: Gated clocks
   :header-rows: 1
   :widths: 20 25 55

   * - Clock
     - Enable
     - Loads
   * - ``fft_clk``
     - ``fft_clk_en``
     - Transform lanes, phase table and the FFT banks ``fb0`` to ``fb3``
   * - ``est_clk``
     - ``est_clk_en``
     - Estimator
   * - ``ldl_clk``
     - ``ldl_clk_en``
     - Factorization and substitution
   * - ring clock of hydrophone ``h``
     - ``tail_we[h]`` OR ``tail_shift[h]``
     - Ring ``h`` of the tail store, 1,024 flip-flops (section 6.8)

``scan_en`` drives ``SCE`` of every gate, so every flip-flop shifts in
``shift`` mode. The gated clocks are timed as part of ``core_clk``. The
grid spare flops have gates of their own, kit cells that the flow places
after the tree (section 10.7).

10.3 Resets
-----------

``core_rst_n`` passes through an ``odm_reset_sync`` on ``core_clk``. It is
asserted asynchronously and released after two rising edges of
``core_clk``. With ``test_mode`` high the synchronizer is bypassed, so the
reset pin controls the core flip-flops directly during scan.

``hresetn`` has no synchronizer and resets the ``hclk`` flip-flops of the
bridge directly, so a transfer sampled at the first ``hclk`` edge after the
release is taken. AHB-Lite allows ``hresetn`` to assert asynchronously and
deasserts it synchronously after a rising edge of ``hclk`` (AMBA AHB Protocol
Specification, section "Clock and reset"), and the system must drive it
that way. Its release is timed as a synchronous input from the AHB system,
with an input delay on ``hclk`` and recovery and removal checks at every
``hclk`` flip-flop it resets. The core side sees ``hresetn`` only through
its two-stage copy.

Data pipelines and held crossing registers carry no reset. Control
flip-flops use the reset of their domain.

10.4 Crossings
--------------

Every crossing goes through ``odm_sync``, a chain of flip-flops with nothing
between the stages. The crossings are listed in the next table.

.. list-table:: Crossings
   :header-rows: 1
   :widths: 25 15 10 50

   * - Signal
     - Direction
     - Stages
     - Scheme
   * - ``req_toggle``
     - AHB to core
     - 3
     - Toggle synchronizer. ``req_addr``, ``req_write`` and ``req_wdata`` are held while the toggle crosses
   * - ``ack_toggle``
     - core to AHB
     - 3
     - Toggle synchronizer. ``ack_rdata`` and ``ack_error`` are held while the toggle crosses
   * - ``hresetn``
     - AHB to core
     - 2
     - Level synchronizer without reset, both edges synchronized
   * - internal core reset
     - core to AHB
     - 2
     - Level synchronizer without reset, both edges synchronized
   * - ``irq_core``
     - core to AHB
     - 2
     - Level synchronizer, followed by the ``irq`` register

An access takes one toggle in each direction. The held registers change only
while no toggle is in flight, so they are sampled stable on the other side.
Each side clears its toggle, its three-stage synchronizer and its edge
detector while its own reset or its copy of the other reset is asserted.
The reset copies have one stage fewer than the toggles, so a copy is seen no
later than a toggle change launched at the same time, even when one first
stage resolves a cycle late. The copies themselves have no reset. They keep
tracking the other domain during a reset of their own and are valid in the
first cycle after it.

The copies are scan flip-flops, so their outputs change during shift. With
``test_mode`` high each side's crossing reset follows its own reset pin
alone, which is held inactive in ``shift`` mode. Without this, the copies
cleared the crossing flip-flops of chains 0 and 15 in the middle of a shift.

The signoff configuration lists the same crossings under ``[[crossing]]``:
the three single-bit synchronizers, the two reset pins, the released core
reset into the AHB side and the held request and acknowledge data as
qualified by the toggle synchronizers.

10.5 Minimum Reset Length
-------------------------

Both resets must be held for at least 80 ns, which is four ``hclk`` periods.
The binding case is a core reset while an access is in flight. The bridge
must clear its request toggle before the core side leaves reset, or the core
would take the old toggle level as a new request. The time budget is derived
in the table below.

.. list-table:: Core reset budget
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Worst case
   * - Core reset reaches the first stage of the bridge copy
     - 20.0 ns
   * - Second stage of the copy
     - 20.0 ns
   * - First stage resolving one cycle late
     - 20.0 ns
   * - Total until the request toggle is cleared (asynchronously by the copy)
     - 60.0 ns
   * - Earliest core release (second ``core_clk`` edge, the first right after 80 ns)
     - 87.1 ns
   * - Margin
     - 27.1 ns

For ``hresetn`` the core copy and the clearing take at most four
``core_clk`` periods (28.6 ns), while the bridge stays in reset for the
whole reset length. Either reset alone, or both together, therefore leaves
every toggle and synchronizer stage clear when the bridge and the core start
again.

10.6 SRAM Clocking
------------------

The SRAM wrappers register the macro read data in the wrapper, so the read
latency is two cycles. The SRAM clock pins are placed higher in the clock
tree than the registers, so the SRAMs are clocked about 0.6 ns early at the
slow corner. This covers most of the SRAM input hold requirement. The data
inputs still get hold buffers, and the bit masks are tied high.

The tree builder balances the SRAM clock pins with the registers, so the
offset is made after the tree is built (``flow/sram_clock.tcl``). Each SRAM
clock pin moves to a net of its own branch (``core_clk`` for ``hb0`` to
``hb3``, ``nm0`` and ``nm1``, the FFT gate's output for ``fb0`` to ``fb3``)
whose driver arrival lies between 0.25 ns and 0 ns before the target, which
is the registers' mean latency less 600 ps. Among those, the net with the
nearest driver and fewer than 8 loads is taken. Tree buffers left without a
load are removed. The constraints are then read again and hold is repaired.

10.7 Clock Tree
---------------

The tree settings are given in the following table.

.. list-table:: Clock tree settings
   :header-rows: 1
   :widths: 35 15 50

   * - Setting
     - Value
     - Reason
   * - Leaf cluster size
     - 8 sinks
     - Liberty's fanout limit of 8 applies to clock nets too
   * - Leaf cluster diameter
     - 60 um
     - About one spare grid pitch
   * - Buffer distance
     - 100 um
     - Keeps the slew of the long trunks across the 2.76 mm core low. At
       200 um, with buffers beside the far SRAM clock pins, the global route
       read -0.175 ns against -0.044 ns at 100 um (route_22, route_21)
   * - Buffers
     - root ``sg13g2_buf_16``, branches ``sg13g2_buf_8``, leaves ``sg13g2_buf_4``
     - A buf_4 drives a leaf of eight clock pins within the clock-pin slew
       limit. The tree's power at full clock activity fell from 82.6 to
       39.9 mW (cts_03)
   * - Dummy loads
     - none
     - Without them the latest register arrival at the slow corner fell by
       0.17 ns and the tree by 2.5 mW (cts_03)
   * - SRAM offset
     - 600 ps
     - Section 10.6
   * - Hold margin of repair
     - 100 ps
     - Routing took about 70 ps of hold slack from short scan and link paths
       after a repair to 50 ps (route_06)
   * - Slew for a leaf buffer of its own
     - 100 ps
     - A register that the tree hangs on a branch net gets a leaf buffer of
       its own where its clock slew at the slow corner exceeds this value

The branch buffer that an SRAM clock pin joins (section 10.6) is sized to
``sg13g2_buf_16``, because the macro's clock pin and its wire of up to
260 um are a heavier load than the branch's own.

After the tree is built, the grid spare flops move behind clock gates of
their own (``flow/spare_clocks.tcl``). Each block of two by two grid flops
gets an ``sg13g2_slgcp_1`` and an ``sg13g2_buf_4`` leaf buffer, tapped from
the leaf net of one of its flops, and leaf buffers left without a load are
removed. The gate's GATE input is the Q of one flop of the block, whose D is
tied low, so the gate closes by the first edge after power-up and stays
closed in ``func``. SCE is ``scan_en``, so the flops shift in ``shift``.
A tie cell on GATE would stop the clock in timing and leave the flops
unclocked, so the enable comes from a flop. The STATUS cluster keeps
``core_clk``, because revision A1 uses its flop. Gates placed before
the tree were balanced with the registers, and the builder delayed every
other leaf to match (section 16.3).

The stock repair after the tree is skipped. The flow reads the constraints
again after the tree is built, because the port budgets count from the mean
clock arrival, and repairs setup and hold against them. The scan enable is
left free in the flow stages, so it is buffered to the fanout limit and the
scan paths get their hold repair on the same tree as the ``shift`` mode.

10.8 Port Clocks After Routing
------------------------------

The port budgets of section 10.7 count from the mean clock arrival of the
``core_clk`` registers, and a port register may arrive at most 0.5 ns from
that mean. The tree builder places each level-7 buffer of the register
tree beside its level-6 parent, while the four to six leaves that it drives
may lie 400 to 700 um away. At the die edges, where the link stages, the
reset synchronizers and the control registers that face the ports sit,
that last branch has the longest wire of the tree, and in route_23 those
registers arrived up to 0.63 ns after the mean. The grid spare flops at the
ends of six scan chains, which count as port registers through
``scan_in`` and ``scan_out``, came a further 0.36 ns later through their
own gate and leaf buffer.

A0 is therefore built as an ECO on the base flow's final database
(``flow/eco.mk``, ``make a0-final``), in stages that each save their
database in a flow variant of their own:

* ``flow/a0_eco_edit.tcl`` moves every gated grid spare flop at a chain
  end inward, behind the first (or ahead of the last) flop on a plain
  leaf, with the hold and repair buffers of each scan path moved along;
  it then takes each level-7 buffer above a port register that arrives
  more than 0.30 ns (derated) after the mean, connects its input to the
  input of its level-6 parent, moves it halfway to its leaves and sizes
  it to ``sg13g2_buf_16``, sizes its ``sg13g2_buf_4`` leaves to
  ``sg13g2_buf_8`` and the driver of its new input net to
  ``sg13g2_buf_16``. It also routes the three spare tie nets again that
  route_23's extraction split;
* ``flow/a0_eco_size.tcl`` extracts the edit, repairs setup (margin
  0.1 ns) by sizing and pin swaps and hold (margin 0.08 ns) with
  buffers on the extracted wires, sizes up any
  driver over a slew or load limit, and routes the touched nets again;
* ``flow/a0_eco_final.tcl`` runs twice, each time on the sign-off
  command's own parasitics of the stage before (slow corner for setup,
  fast for hold), with sizing and pin swaps for setup (margins 0.05 ns,
  then 0.1 ns) and buffers for hold. The flow's extraction read the
  solver's worst path 0.3 ns better than the command's in route_25.

Every stage legalizes only new, moved and resized cells, and route again
only the nets whose pins or cells changed. With placement parasitics on
route_25's tree after the tree stage, the edit took the latest port register from 0.521 ns to
0.330 ns after the mean (derated, slow corner); the routed figures are in
the run record of route_25.
