.. ----------------------------------------------------------------------
.. route_39.rst
.. Layout of the tail-store RTL on a new machine, A0 ECO
.. ----------------------------------------------------------------------

=====================================================================
Run route_39: Layout of the Tail-Store RTL, A0 ECO
=====================================================================

route_39 is the flow of commit 283e50d from an empty build folder on a
new machine (Xeon at 2.0 GHz, 15 cores): ``make NUM_CORES=8 cts``, then
``make NUM_CORES=14 finish`` and ``make -o finish NUM_CORES=14 a0-final``,
with the ECO's last stage (``flow/a0_eco_final.tcl``) of the commit that
adds this record. Its stages took about twice as long as route_38's.

1 Base Flow
===========

Synthesis, placement and the clock tree took 33 minutes and read
-0.403 ns of setup and +0.097 ns of hold after the tree. The global-route
stage repeated route_38 line for line::

    worst slack max -0.838      worst slack min -0.020      tns max -6.248

with 0 overflow. The detailed route did not repeat route_38's. It took
1 h 22 min, reached 0 violations in thirteen passes (53,715, 20,505,
18,692, 833, 98 and on to 0), put in 66 diodes, where route_38 put in 55,
and ended with 0 violations and 0 antenna violations after four more
passes. The router's result thus depends on the machine as well as on
its inputs and thread count. On the flow's own extraction (slow-corner
scale 1.12) the repair after routing read at its start::

    worst slack max -1.627      worst slack min 0.000       tns max -31.410

The repair sized one register, moved 57 buffers to single-strength
drivers, routed 822 nets again with no violation and, after an antenna
round of two violations, ended clean (2,545 s for the stage).

2 Where the Setup Is Lost
=========================

A fresh global route of the routed database, timed in a session of its
own with the flow's wire model, read -0.364 ns at the worst endpoint;
the flow's extraction of the same database read -1.627 ns on the same
path (``u_estimator.product_sum[1][136]`` to ``u_estimator.level1[3][31]``).
The path takes the same cells and the same route in both, and the table
below gives the loads of its larger nets.

.. table:: Loads on the worst path of the routed database (pF)

   ================================================  =============  ===========
   Driver                                            global route   extraction
   ================================================  =============  ===========
   ``u_estimator.product_sum[1][136]`` Q             0.037          0.045
   ``_258793_`` (``nand2_1``)                        0.048          0.069
   ``_258844_`` (``nor2_1``)                         0.059          0.063
   ``u_estimator.g_level1[3].u_add/_356_`` (inv_1)   0.065          0.083
   ``u_estimator.g_level1[3].u_add/_466_`` (nand2_2) 0.071          0.080
   ``place36562`` (``buf_8``)                        0.087          0.124
   ================================================  =============  ===========

The data path is 6.63 ns on the global route and 7.84 ns extracted, and
the launch clock is 0.25 ns later extracted, against 0.19 ns for the
capture clock. No single net accounts for the step: the extracted loads
are up to 44% above the wire model on most stages, and single-strength
drivers with no larger cell turn that into slew and delay. The wire model
of the estimates (``flow/set_rc.tcl``) was fitted to route_04's
extraction, and in the crowded region between ``fb2`` and ``fb3`` it
reads the wires light, so placement, the repairs before routing and the
repair after routing see no miss there. Placement has also put 19 of the
adder's 323 cells and 24 of the 592 ``product_sum`` registers below
``fb3``, and the worst path of the clock-tree database crosses the bank
twice (below, above, below, then west of it).

3 A0 ECO
========

The edit stage moved nine chain ends off gated spare flops, moved 37
level-7 buffers of the register tree up a level (15 parents and 129
leaves sized up) and routed 248 nets again with no violation. The sizing
stage added 63 hold buffers, estimated -1.821 ns and +0.082 ns, and
routed 542 nets again with no violation. On the sign-off command's
parasitics (``--only parasitics``, which passed) that database read::

    worst slack max -3.882      worst slack min 0.018       tns max -35.497

Only 12 endpoints missed, every one from ``u_estimator.product_sum[1][13x]``
to ``u_estimator.level1[3]``. The worst path runs within 250 by 100 um
above ``fb3`` and crosses no bank, but one of its nets,
``u_estimator.g_level1[3].u_add/net55960``, carried 0.487 pF where the
base database had 0.045 pF. The sizing stage had taken its driver
``rebuffer55967`` from ``buf_1`` to ``buf_4``, so the net was routed
again, and the incremental global route of the stage, which counts every
kept guide as used and keeps the routing stage's layer adjustments, sent
it far round. The path takes 2.2 ns through that net (0.374 ns in the
buffer, then 1.843 ns to the output of ``u_add/_572_``, a ``nor2_2``). It is the detour that
route_38 showed in the repair after routing, which ``flow/eco_size.tcl``
mends by giving its incremental route the full layer capacity. The A0
ECO's stages do not have that mend at this commit.

The first repair round (variant ``a0_r1``) resized 32 cells, added two
buffers, estimated -0.943 ns and routed 335 nets again with no violation.
The command's parasitics of that database read -3.436 ns, +0.056 ns and
TNS -35.212 ns, because the round does not route the detoured net again.
The last round (variant ``a0``) resized 18 cells and legalized them with
every unchanged cell held, so the new step that gives resized registers
their old masters when legalization fails did not run. It estimated
-0.929 ns and was routing its 281 nets again when this record was
written. Its database was not read by the command. A1's metal-only ECO
and the release runs did not run on route_39.

.. table:: route_39

   =====================  ==========  ==========  ============  ============
   Figure                 det. route  ECO sizing  ECO round 1   ECO round 2
   =====================  ==========  ==========  ============  ============
   worst setup (ns)       -1.627      -3.882      -3.436        not read
   TNS (ns)               -31.410     -35.497     -35.212       not read
   worst hold (ns)        +0.000      +0.018      +0.056        not read
   violations             0           0           0             routing
   =====================  ==========  ==========  ============  ============

The first column is the flow's own extraction with its scale of 1.12 at
the slow corner, the others the sign-off command's parasitics of the
database that the column names.

4 Next Step
===========

The A0 ECO's stages give their incremental global route the full layer
capacity, as the repair after routing does, and the ECO runs again from
the routed base database. Beyond that, the wire model of the estimates
has to follow this design's extraction in the region between ``fb2``
and ``fb3``, so that placement and the repairs before routing see the
adder's loads. Not checked on any database of this run: spares, energy,
IR drop, LVS, DRC, the front-end XOR and the netlist benches.
