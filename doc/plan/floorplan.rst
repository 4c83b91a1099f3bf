.. ----------------------------------------------------------------------
.. floorplan.rst
.. Floorplan, power grid and implementation flow
.. ----------------------------------------------------------------------

11 Floorplan, Power Grid and Flow
=================================

11.1 Outline
------------

The block is one flat rectangle of 2,779.20 x 1,402.38 um. The core is
2,759.04 x 1,379.70 um (5,748 sites of 0.48 um by 365 rows of 3.78 um) and
sits 10.08 um inside the die in x and 11.34 um in y, so its origin lies on
the row grid of the die.

The outline follows from a 50% starting utilization, in which the
synthesized cell area without ABC buffers and the ten SRAMs count over the
core area, and from a width of twice the height. The plan's outline of
2,330 x 1,164 um was sized for 32,900 cells and held 85% after the first
full placement (runs/place_01 to place_03), so the outline was derived
again from the synthesized area.

.. table:: Core area budget

   ==================================  ============  ==========
   Item                                Area (mm2)    Share
   ==================================  ============  ==========
   Core                                3.807         100%
   SRAMs (ten macros)                  0.769         20.2%
   Cells synthesized, no buffers       1.117         29.3%
   Starting utilization                1.887         49.6%
   ==================================  ============  ==========

The synthesized area is that of run place_04 after the floorplan removed
its 84,457 ABC buffers (``Design area 1886511 um^2 50% utilization``). The
core follows from 2 x (1.117 + 0.769) = 3.77 mm2 at a ratio of 2 to 1,
rounded up to whole sites and rows. Taps, scan, spares and timing repair add about 0.6 mm2 at
placement.

The outline was derived again at RTL freeze (commit 2ffede4). That
netlist has 86,297 cells of 1.157 mm2 without ABC buffers, so with the
SRAMs it fills 1.926 mm2, or 50.6% of the core (``make check-utilization``).
A core of 2 x 1.926 = 3.853 mm2 at 2 to 1 would be 2,776 x 1,388 um, within
one percent of the present core in each direction, so the outline is kept.

The tail store (section 6.8) adds 4,096 flip-flops to that netlist, and the
synthesis of this RTL holds 13,999 flip-flops before scan. Its 98,736 cells
fill 58.3% of the core with the SRAMs (``make check-utilization``), outside
the 50% +/- 5% of the outline's derivation, and the outline is kept
(DR-40).

11.2 SRAM Strips
----------------

The SRAMs lie in four horizontal strips. Every macro is placed in R0
(pins south) or MX (pins north), because the supply pins run upright on
Metal4 and only horizontal Metal5 straps may cross them. Each strip faces
its pins to the logic band that reads it. The sample buffers and the
normal-matrix memories are centred on the core. The FFT banks stand at
the west and east edges of the core, lane 0's banks fb0 and fb1 at the
west and lane 1's banks fb2 and fb3 at the east, so the middle of the die
is open from the sample buffers down to the normal-matrix memories. The
table gives the lower-left corner in core coordinates.

Every y is a whole number of rows, so rows are cut cleanly at the macro
edges. The logic bands between the strips follow from these positions.

.. table:: Logic bands

   ========  ======================  ==========  ===========================================
   Band      y (um)                  Height      Content
   ========  ======================  ==========  ===========================================
   A         1,112.21 to 1,258.74    146.5       ingress, hydrophone read registers, sequencer
   B         552.77 to 975.24        422.5       FFT lanes at the edges, phase table, estimator
   C         118.78 to 415.80        297.0       link, factorization, normal-matrix ports
   ========  ======================  ==========  ===========================================

Only the edge banks bound the bands, so between x = 712.8 and 2,055.8 um
the three bands and the bank rows form one open region of 1,343 um by
1,140 um. The solver takes the middle of band C and of the bank rows above
it, next to both normal-matrix memories, and the estimator and the FFT
operand logic spread above it. This region carries all vertical traffic
between bands, since no signal can cross an SRAM on Metal1 to Metal4.

The banks first stood in mid-die at x = 546.7 to 2,212.4, with logic
columns of about 546 um at the edges and a channel of 260 um between the
banks of each strip. The solver then had only band C, 2.76 mm wide and
297 um tall, for about 440,000 um2 of cells, and it spread over the whole
width: its multipliers lay 2 mm from its pivot registers, and placed WNS
stayed between -1.5 and -1.7 ns in four placements. With the banks at the
edges, a placement of the same netlist reached WNS -0.171 ns after repair
(runs/place_12.rst). Each lane now sits in its own edge column between
its two banks. The AHB bridge takes the north-west corner west of hb0,
and the sample stream pins enter through the 360 um gap between hb1 and
hb2.

11.3 Keep-outs and Channels
---------------------------

A hard placement blockage of 10 um surrounds every SRAM, for its pin
escapes and its supply vias. The channels of 40.32 um between hb0 and hb1
and between hb2 and hb3 are blocked for cells as well, over the height of
the macros and their keep-outs, so they carry only the wires that run
through them and need no spare cells. The gap of 200 um between nm0
and nm1 stays open for the symbol stream logic.

11.4 Pins
---------

Pins are placed by script on the die edge, Metal2 on the north and south
edges and Metal3 on the west and east edges, each group spread evenly over
a span of its own.

.. table:: Pin placement

   ================================================  ======  ==========================
   Ports                                             Edge    Span (um, along the edge)
   ================================================  ======  ==========================
   hclk, hresetn, ahb_*                              north   20.2 to 240.0
   core_clk, core_rst_n, s_axis_*                    north   1,330.1 to 1,449.1
   m_axis_*, irq                                     south   1,310.4 to 1,468.8
   scan_en, test_mode, chains 15 and 0 to 6          south   36.0 to 296.2
   chains 7 to 14                                    south   2,448.0 to 2,743.7
   link_in[143:0]                                    west    35.7 to 1,364.2
   link_out[143:0]                                   east    35.7 to 1,364.2
   ================================================  ======  ==========================

The link pins stand about 6.9 um apart, bit 0 at the south end, so the
west and east registers of each bit sit at the same height. They take
three stretches of each edge (35.7 to 405.1, 585.1 to 965.2 and 1,145.3
to 1,364.2 um, with 55, 56 and 33 pins), which leave out the rows of the
edge banks and their keep-outs.

11.5 Power Grid
---------------

The grid has three layers. Metal1 followpins (0.44 um) feed the rows.
TopMetal1 straps of 6 um, VDD and VSS 6 um apart and repeated every
100.8 um, run north to south over the whole core and are the block's
supply pins, so the chip grid joins them from TopMetal2 and the block
draws nothing on TopMetal2. Over every SRAM, horizontal Metal5 straps of
2 um, 2 um apart and repeated every 16 um, cross the macro's Metal4 supply
pins (VDD!, VDDARRAY! and VSS!) and carry them up to TopMetal1. A pitch
of 16 um puts at least two pairs over the periphery supply, which covers
the lower 39 um of the macro, and four over the array supply.

The straps are sized for a planning power of 100 mW at 1.2 V (83 mA),
which the workload's measured power must replace. The following table
gives the resulting current per element against the kit's DC limits.

.. table:: Grid current at 83 mA

   ==========================  ================  ===========  ==========
   Element                     Current           Limit        Use
   ==========================  ================  ===========  ==========
   TopMetal1 strap (23 pairs)  3.6 mA            90 mA        4%
   Metal1 rail at a strap      8 uA              0.44 mA      2%
   Stacked via at a crossing   16 uA             0.4 mA       4%
   ==========================  ================  ===========  ==========

The static drop along a Metal1 rail between two straps is
i R P^2 / 8 = 1.6e-7 A/um x 0.31 ohm/um x (100.8 um)^2 / 8 = 0.06 mV,
so the 3% limit is left almost whole to the chip grid and the SRAM
straps. The strap pitch is set by routing rather than by drop: each
TopMetal1 pair takes 12 um of every 100.8 um of Metal2 to Metal5 for its
via stacks.

11.6 Spare Cells
----------------

Spare clusters are added after global placement on a grid of at most
68 um over the core, stretched to a whole number of pitches in each
direction (41 columns 67.9 um apart and 21 rows 66.8 um apart), with the
outer clusters a third of a pitch (22.4 and 21.9 um) from the core edges. A cluster holds a scan flop (sg13g2_sdfrbpq_1) on one row and
two mux2, a nand2, a nor2, an inverter, an a21oi and an antenna diode
(sg13g2_antennanp) on the next, with all inputs tied low. A grid point that falls in a keep-out moves up to half a
pitch to the nearest free spot. The grid is finer than 80 um so that the
centre of a grid square, 47.6 um from its clusters, and a core corner,
31.3 um from its cluster, stay within 60 um after legalization, which moved
cluster cells by up to 12 um in runs place_05 and place_06. The flops are clocked by core_clk, enabled by
scan_en and stitched into the chains. Their RESET_B is tied high, except
for the cluster beside the STATUS register, whose flop resets with the
core for the A1 status bit, and which holds a second diode. A guard group
of 16 muxes, 12 gates and four diodes lies over the pivot register of
odm_ldl. The diodes serve a metal-only change, whose new nets can break
the antenna rule where no cell may be added. Gates and ties are dont_touch, flops
are not, so the clock tree can reach them.

Once the tree is built, each block of two by two grid flops hangs on a clock
gate and a leaf buffer of its own, and the gate closes after the first clock
edge (section 10.7). A metal change that uses a grid flop moves its gate's
GATE pin from the block's enable flop to the tie-high net of the flop's own
cluster, which opens the gate for the whole block, or moves the flop's CLK
to a nearby clock leaf. The STATUS cluster's flop stays on ``core_clk``.

11.7 Scan
---------

After the floorplan, every flop is rebuilt as its scan twin under its own
name (sg13g2_dfrbpq to sg13g2_sdfrbpq, sg13g2_dfrbp to sg13g2_sdfrbp),
with SCE on scan_en. After global placement the chains are stitched by
location. The core_clk flops, spares included, are sorted by x into 15
columns of equal count, and each chain runs up the west half of its
column and down the east half, so it starts and ends at the south edge.
The hclk flops form chain 15. A flop cleared straight from a reset pin or
fed from the other clock domain is never the last of a chain, so no scan
path becomes a crossing. Clock gates take their test enable from scan_en
in the RTL.

11.8 Flow and Results
---------------------

The flow is ORFS on ihp-sg13g2 with its own hooks, driven by make from
the project root. Synthesis uses Yosys with booth multipliers and the ABC
area script, and maps against the slow corner. The ABC buffers are
removed at the floorplan. Placement uses the slow and fast corners with
the SRAM views, at a target density of 0.65. The prefix adders and
multipliers are kept modules, and constant operands and unused outputs
are propagated into them before mapping. After global placement the
SRAM read-data registers are put beside their macro pins, each link stage
beside its pins (the west stage at the west edge, the east stage at the
east edge), and the registers that carry a decoded control to a lane or
to the solver at the median of their loads. Every stage estimates wires
with figures fitted to the extraction of route_04 (``flow/set_rc.tcl``),
with the capacitance spread that sign-off applies to each corner (1.12 at
the slow corner, 0.88 at the fast). Rebuffer strings that a setup repair
leaves are removed after placement, the tree and the global route. Each
antenna diode counts as a load, so a net that the antenna repair takes
over the library's fanout of 8 is split by buffers after the global route
and again after the detailed route. After detailed routing the design is
extracted in a session of its own, gates on the worst fifth of the failing
setup endpoints are sized and like pins swapped with a margin of 0.1 ns,
the driver of every net over its slew or capacitance limit takes the next
drive strength, every tie cell with one load over 20 um away whose net is
over a slew or capacitance limit is moved to that load, and a buffer that is the only load of a single-strength gate
on a failing path is moved to the gate. Cells on the nets that the
global-route hook made are held, because those nets have no guide, and so
are the cells of every net whose pins lie on both sides of an edge bank.
Only the nets of the changed cells are routed again before fill, with the
full layer capacity in the incremental global route, and the stage fails
on any net left without a wire (``flow/eco_size.tcl``). Its guides are
written for the A0 ECO, which starts from them. It is
a stage of its own, so a change to it keeps the detailed route. The following table lists
the commands that CI runs and their time with 6 threads.

.. table:: Flow targets

   ====================  =====================================  ========
   Target                Result                                 Time
   ====================  =====================================  ========
   make synth            1_synth.odb                            1.5 min
   make floorplan        2_floorplan.odb (scan flops, grid)     0.6 min
   make place            3_place.odb (spares, chains)           7.5 min
   make check-floorplan  floorplan and scan targets             0.3 min
   make early            signoff run --early on 3_place.odb     1.0 min
   ====================  =====================================  ========

The first placement of the full design reached 85% utilization against
the 50% of the plan, and its 18 x 18 multipliers take about 10.5 ns at
the slow corner against 7.142 ns. Both figures, and the run that gave
them, are recorded under runs. Holding the plan's 50% with the placed
cell area of 1.54 mm2 gives a core of about 4.6 mm2, or about
3,030 x 1,520 um at the same aspect ratio.
