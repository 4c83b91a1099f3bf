.. ----------------------------------------------------------------------
.. README.rst
.. Implementation runs of the demodulator block
.. ----------------------------------------------------------------------

====
Runs
====

Every run starts from a clean build (6 threads up to place_03, 8 from
place_04, 14 for the routing of route_03). place_12 lists the placement
of the ``make signoff`` run of commit da44acb, after the setup repair that
placement now includes. Placement figures are timed at
the slow corner for setup and the fast corner for hold, with placement
parasitics, ideal clocks, 5% derate and the functional constraints. Clock
tree figures are the flow's own, with the tree propagated, after repair,
and routing figures the flow's own with global-route parasitics. The table
lists each run.

.. table:: Runs

   ==========  ===========  ========  =========  ==========  ==========  =====  =============  ================================
   Run         Stage        WNS (ns)  TNS (ns)   Hold (ns)   Overflow    DRC    Area (mm2)     Record
   ==========  ===========  ========  =========  ==========  ==========  =====  =============  ================================
   place_01    placement    -4.78     -424.7     -0.66       0.099       n/a    2.311 (85.2%)  place_01.rst
   place_02    placement    -1.86     -183.9     -0.65       0.100       n/a    2.289 (84.4%)  place_02.rst, place_02.png
   place_03    placement    -1.21     -96.3      -0.66       0.100       n/a    2.314 (85.3%)  place_02.rst
   place_04    placement    -5.34     -1,893     -0.53       0.194       n/a    2.535 (66.6%)  place_04.rst
   place_05    placement    -6.75     -2,604     -0.44       0.193       n/a    2.629 (69.1%)  place_05.rst
   place_06    placement    -4.42     -1,335     -0.62       0.193       n/a    2.565 (67.4%)  place_06.rst
   place_07    placement    -3.00     -517       -0.65       0.194       n/a    2.651 (69.7%)  place_07.rst
   place_08    placement    -3.23     -537       -0.62       0.193       n/a    2.656 (69.8%)  place_08.rst
   place_09    placement    -2.68     -136       -0.56       0.194       n/a    2.651 (69.7%)  place_09.rst, place_09.png
   cts_01      clock tree   -2.87     -188       0.05        n/a         n/a    n/a            cts_01.rst
   place_10    placement    -1.37     -204       -0.52       n/a         n/a    n/a            place_10.rst
   route_01    global rt.   -1.77     n/a        0.05        18,567      n/a    n/a            route_01.rst
   place_11    clock tree   -0.93     -44.5      0.05        n/a         n/a    2.407 (63.2%)  place_11.rst, place_11.png
   route_02    global rt.   n/a       n/a        n/a         125         n/a    n/a            route_02.rst
   route_03    GDS          -3.27     -448.9     -0.023      0           0      2.570 (67.5%)  route_03.rst, route_03.png
   place_12    placement    -0.312    -9.1       -0.66       0.193       n/a    2.381 (62.5%)  place_12.rst, place_12.png
   route_04    GDS          -1.820    -266.1     -0.063      0           0      2.529 (66.4%)  route_04.rst, route_04.png
   place_13    placement    -1.283    -179.8     n/a         0.195       n/a    n/a            route_04_correlation.rst
   route_05    GDS          -0.714    -13.2      met         0           0      2.576 (67.7%)  route_05.rst, route_05.png
   route_05s   det. route   -0.559    -12.2      n/a         n/a         0      n/a            route_05.rst, section 3
   a1_01       GDS (A1)     -0.713    -13.35     met         n/a         0      2.576 (67.7%)  a1_01.rst
   place_14    global rt.   -0.264    -15.8      0.050       0           n/a    n/a            place_14.rst
   cts_02      global rt.   -0.219    -15.2      0.050       0           n/a    n/a            cts_02.rst (stopped)
   route_06    GDS          -0.422    -16.3      -0.019      0           0      2.592 (68.1%)  route_06.rst, route_06.png
   a1_02       det. route   n/a       n/a        n/a         n/a         55     n/a            a1_02.rst (stopped)
   place_15    placement    -0.139    -5.7       n/a         n/a         n/a    n/a            place_15.rst
   route_07    GDS          -0.281    -6.4       met         0           0      2.609 (68.5%)  route_07.rst, route_07.png
   a1_03       GDS (A1)     -0.283    -6.5       met         n/a         0      2.609 (68.5%)  a1_03.rst
   a1_04       GDS (A1)     -0.281    -6.4       met         n/a         0      2.609 (68.5%)  a1_04.rst
   route_08    GDS          -0.228    -1.35      met         0           0      2.589 (68.0%)  route_08.rst, route_08.png
   a1_05       GDS (A1)     -0.228    -1.34      met         n/a         0      2.589 (68.0%)  a1_05.rst
   route_09    GDS          -0.172    -1.23      -0.003      0           0      n/a            route_09.rst
   route_10    GDS          -0.019    -0.025     met         0           0      2.593 (68.1%)  route_10.rst
   a1_06       GDS (A1)     n/a       n/a        n/a         n/a         0      2.593 (68.1%)  route_10.rst, section 4
   route_11    GDS          -0.686    -1.92      met         0           0      n/a            route_11.rst
   route_12    clock tree   -1.062    -14.9      0.100       n/a         n/a    n/a            route_12.rst (stopped)
   route_13    global rt.   -0.017    -0.022     0.100       0           n/a    n/a            route_13.rst (machine stop)
   route_14    GDS          -0.014    -0.014     0.059       0           0      2.598 (68.3%)  route_14.rst
   a1_07       GDS (A1)     n/a       n/a        n/a         n/a         0      2.598 (68.3%)  route_14.rst, section 2
   route_15    GDS          0.025     0          0.059       n/a         0      2.598 (68.3%)  route_15.rst
   route_16    GDS          0.025     0          0.059       n/a         0      2.598 (68.3%)  route_15.rst, section 2
   a1_08       GDS (A1)     0.024     0          0.060       n/a         0      2.598 (68.3%)  a1_08.rst
   route_17    GDS          0.025     0          0.059       0           0      2.598 (68.3%)  route_17.rst
   a1_09       GDS (A1)     n/a       n/a        n/a         n/a         0      2.598 (68.3%)  route_17.rst, section 3
   release_a0  sign-off     0.025     0          0.059       n/a         0      2.598 (68.3%)  release_1_0.rst
   release_a1  sign-off     0.024     0          0.060       n/a         0      2.598 (68.3%)  release_1_0.rst
   signoff_a1  sign-off     0.024     0          0.060       n/a         0      2.598 (68.3%)  release_1_0.rst
   route_18    sign-off     0.025     0          0.059       0           0      2.598 (68.3%)  route_18.rst
   cts_03      clock tree   -0.343    -4.92      -0.524      n/a         n/a    n/a            cts_03.rst
   route_19    det. route   -0.355    -6.12      0.066       0           0      n/a            route_19.rst (stopped)
   route_20    clock tree   -0.312    -4.78      0.099       n/a         n/a    n/a            route_20.rst (stopped)
   route_21    global rt.   -0.044    -0.127     0.100       n/a         n/a    n/a            route_21.rst (DRT-0206)
   route_22    global rt.   -0.175    -1.23      0.100       n/a         n/a    n/a            route_22.rst (stopped)
   route_23    sign-off     -0.008    -0.008     met         n/a         0      n/a            route_23.rst, route_23.png
   route_24    global rt.   -0.158    -0.382     0.100       congested   n/a    n/a            route_24.rst (stopped)
   a1_10       sign-off     -0.017    -0.017     0.050       n/a         0      n/a            a1_10.rst
   route_25    sign-off     -0.095    -0.299     0.036       n/a         0      n/a            route_25.rst (base flow)
   route_25    release      -0.027    -0.044     0.071       n/a         0      1.789 (67.2%)  route_25.rst, route_25.png (A0)
   route_25    release      -0.027    -0.044     0.072       n/a         0      1.789 (67.2%)  route_25.rst (A1)
   route_26    clock tree   -0.167    -0.481     n/a         n/a         n/a    n/a            route_26.rst (DPL-0036)
   route_27    global rt.   -0.856    n/a        n/a         9           n/a    2.001 (72.8%)  route_26.rst (GRT-0116)
   route_28    global rt.   -0.403    -3.766     0.097       1           n/a    n/a            route_26.rst (GRT-0116)
   route_29    global rt.   -0.112    n/a        met         1           n/a    n/a            route_26.rst (GRT-0232)
   route_30    det. route   -26.562   n/a        n/a         0           0      n/a            route_26.rst (stopped; extracted)
   route_31    global rt.   -34.222   -433.5     -0.200      0           n/a    n/a            route_26.rst (stopped)
   route_32    global rt.   -1.479    -11.33     -0.200      0           n/a    n/a            route_26.rst (stopped)
   route_33    global rt.   -0.838    -6.248     -0.020      0           n/a    n/a            route_26.rst
   route_34    global rt.   -0.838    -6.248     -0.020      0           n/a    n/a            route_34.rst
   route_34    det. route   -1.719    -264.9     -0.011      0           0      n/a            route_34.rst (repair unfinished)
   route_35    global rt.   -0.838    -6.248     -0.020      0           n/a    n/a            route_35.rst (lost in det. route)
   route_36    global rt.   -4.228    -37.71     -0.053      0           n/a    n/a            route_35.rst (stopped)
   route_37    det. route   -1.522    -29.56     0.015       0           0      n/a            route_37.rst (extracted)
   route_37    repair       -0.809    n/a        n/a         n/a         711    n/a            route_37.rst (stopped)
   route_37    repair       -0.809    n/a        n/a         n/a         574    n/a            route_37.rst (mended; stopped)
   route_38    det. route   -1.559    -30.99     0.007       0           0      n/a            route_38.rst (extracted)
   route_38    repair       -2.502    -26.21     -0.039      n/a         0      n/a            route_38.rst (try 6, extracted)
   route_38    A0 round 1   -1.455    -16.13     0.064       n/a         0      n/a            route_38.rst (sign-off; last round stopped)
   route_39    det. route   -1.627    -31.41     0.000       0           0      n/a            route_39.rst (extracted)
   route_39    ECO sizing   -3.882    -35.50     0.018       n/a         0      n/a            route_39.rst (sign-off parasitics)
   route_39    A0 round 1   -3.436    -35.21     0.056       n/a         0      n/a            route_39.rst (sign-off parasitics; round 2 unfinished)
   ==========  ===========  ========  =========  ==========  ==========  =====  =============  ================================

Area is the design area with the SRAMs, with its share of the core in
parentheses. Overflow is the final global placement overflow up to
place_09 and in place_12, and the global-route overflow in the routing runs. place_11 lists
its clock-tree figures. Its placement gave WNS -1.70 ns, TNS -246 ns and
hold -0.59 ns. route_03 and route_04 list the sign-off figures with
extracted parasitics (setup at the slow corner, hold at the fast corner in
``func``) and the detailed-route violation count. route_04 is the ``make
signoff`` run of commit da44acb whose placement is place_12. place_13 is
the placement of the frozen RTL with the wire model fitted to route_04's
extraction, which from then on every stage uses. route_05 is the
``make signoff`` run of commit 1d4005a, with the stage after routing left
out of its final database (route_05.rst). route_05s is the sizing repair
after routing on route_05's detailed route, timed by the flow's extraction.
a1_01 is revision A1 built on route_05's final database. place_14 is the
placement with the lane controls at their loads and the flow's slew limit
(run B of its record), listed with its global-route figures. cts_02 is
the same placement with a clock-tree buffer distance of 200 um, whose
global-route stage stopped on GRT-0229. route_06 is the ``make signoff``
run of commit 9998a13 with the fixes of 337e6c5 and 281c17e (route_06.rst),
listed with its sign-off figures. a1_02 is revision A1 on route_06, stopped
in its antenna round with 55 or more route violations. place_15 is the
placement of commit 6971feb with the link stages at their pins. route_07
is the ``make signoff`` run of that commit (route_07.rst), listed with its
sign-off figures, and a1_03 is revision A1 built in the same run. a1_04 is
revision A1 built again on route_07's final database with the ECO's
repeater for a far raw pivot load, its sign-off run without the decks.
route_08 is the ``make signoff`` run of commit f314604 (route_08.rst),
listed with its sign-off figures, and a1_05 is revision A1 built in the
same run (a1_05.rst). route_09 is the ``make signoff`` run of commit
465ef02, stopped after the final database, with the sign-off figures of
the four checks that were run on it (route_09.rst). route_10 is the
``make signoff`` run of commit a434609, with the solver's adders kept as
prefix adders, listed with its sign-off figures (its DRC had not ended
when the record was written, and A1 was not built; route_10.rst).
a1_06 is revision A1 built on route_10's final database with commit
0016964's ECO script; its sign-off had not run. route_11 is the ``make
signoff`` run of commit f7296c8 at six threads,
stopped after the final database and signed off without the decks
(route_11.rst). route_12 is the ``make signoff`` run of commit 28c11ba,
stopped in its global route after the clock tree had shown the rounding
increment of the solver as a chain (route_12.rst). route_13 is the
``make signoff`` run of commit 50d5766, ended in detailed routing by a
shutdown of the machine (route_13.rst). route_14 is the ``make signoff``
run of commit 160d039, signed off without the decks and stopped while
they ran, and a1_07 is revision A1 built in the same run (route_14.rst).
route_15 and route_16 repeat the repair after routing and the final
stage on route_14's route with commits 5ec9994 and e111bfa, each
signed off without the DRC deck (route_15.rst).
a1_08 is revision A1 built on route_16's final database in route_16's
checkout and signed off without the decks (a1_08.rst). route_17 is the
``make signoff`` run of commit 4ab3ae6 in a clean clone, whose A0
sign-off ended in SIGNOFF PASS, and a1_09 is revision A1 built in the
same run (route_17.rst); both databases equal route_16's and a1_08's.
release_a0 and release_a1 are the release runs (``signoff run
--release``) of A0 and A1 on route_17's build, in the checkout of the
release commit 87e5e1d, after a first pair on commit eacc74a with the same
figures (release_1_0.rst). All four ended in SIGNOFF PASS. signoff_a1 is
A1's full sign-off on the same build, with every rule of the kit's decks,
which ended in SIGNOFF PASS.

Release 1.1's runs start with route_18, ``make NUM_CORES=8 finish`` of
commit a500b79 (release 1.0's flow) from an empty build and its full
sign-off, which ended in SIGNOFF PASS with release 1.0's figures
(route_18.rst). cts_03 lists the trees built on route_18's
placement without timing repair, with try X10's figures before repair
(cts_03.rst). route_19 is commit 092ce3d (tree by level), stopped in the
repair after routing and listed with the flow's figures before that
repair. route_20 is commit be31882 with the register-group clock gates,
stopped in global route and listed with its tree stage's figures.
route_22 is commit 16f9506 (buffers every 200 um), stopped in the
detailed route and listed with its global-route figures. route_21 (commit
31e4f08, the tree of route_19 with the spare flop clocks) is listed with
its global-route figures; its detailed route stopped twice on the
router's connectivity check (route_21.rst). route_23 is commit 7836ead,
the mended RTL of DR-37 and DR-38 with route_21's flow, routed clean and
listed with its sign-off figures (every check but the decks). route_24 is
the same commit with release 1.0's tree, stopped in global route and
listed with its tree stage's figures.
route_25 is commit 426ec93's base flow, rebuilt from an empty build and
listed with the sign-off command's figures on its final database (slack,
clocks, parasitics and electrical only), then the A0 ECO of the next
commit and A1 built from it, each listed with its release run's figures.
route_35 to route_37 are the flow of commit 903c63e with 14 threads from
the global route on; route_36 added a pass that moved split adders across
the banks and was stopped after its global route, and route_37 lists its
detailed route on the flow's own extraction and its first repair after
routing, whose detailed route was stopped at 711 violations, and the
repair of commit fced33c, stopped at 574. route_38 is the flow of commit
73ce3b8 from an empty build on a new machine, listed after its detailed
route and after the repair of commit d6edb75, both read on an extraction
of the database in a session of its own with the flow's scale of 1.12,
and after the A0 ECO's first repair round with the sign-off command's
figures; the ECO's last round stopped on DPL-0036.

RTL Freeze
==========

The RTL is frozen at commit 2ffede4. Its last changes came from the
results of route_03 and the placements of place_12: the pivot magnitude by
a prefix OR, for the 3 ns reserve of the pivot-to-normalizer stage
(2.378 ns in route_03), and the n subtraction of the solver on 23 bits,
whose path was the worst after placement repair. A later RTL change needs
a reason from a report, a review finding or a failing test, and is listed
here with it. The outline was derived again on the frozen netlist and
kept (section 11.1 of the specification). Coverage of lines and branches
runs in CI from this commit on.

Release 1.0 is commit 87e5e1d, judged by the release runs release_a0
and release_a1 on the build of route_17, whose flow inputs equal the
release commit's. The RTL of the release is the frozen RTL with the
bit-exact changes below.

Release 1.1 mends two functional faults of release 1.0, which change
its outputs and are listed at the end of the table below (DR-37 and
DR-38). The register-group clock gates of
commit 01d5117 passed the bench, coverage, the mutant draw and an
equivalence proof of the two RTLs (flattened, gates as enables, SRAMs cut
out, registers matched by name) bit-exact, for the flip-flop clock power
of section 16.5 of the specification. They were taken out by commit
1c5c578, because the tree builder balanced them with 378 delay buffers
(route_20.rst).

Changes after the freeze are listed in the following table, each with its
reason. Every one up to release 1.0 is bit-exact. The bench, ``rtl`` and
``equiv`` passed on each, except where a row says otherwise.

.. list-table:: RTL changes after the freeze
   :header-rows: 1
   :widths: 10 45 45

   * - Commit
     - Change
     - Reason
   * - dbaa97e
     - ``b = 0`` test of the solver registered in cycle 4 and the ``c = 0`` test in cycle 8, beside
       their loads
     - route_04: worst path ``u_ldl.carrier`` to ``u_ldl.n_i`` (-1.820 ns), through the decoded test
       crossing the solver
   * - dbaa97e
     - Operand controls of the FFT registered in each lane from the stage before, kept and reset so
       that synthesis does not merge the copies
     - route_04: ``u_fft.state`` and ``u_fft.pipe`` to ``operand_b`` (-1.22 ns), one control copy for
       both lanes 2 mm apart
   * - f314604
     - Solver registers of ``n``, ``w_a`` and ``x`` hold the rounded sum before its saturation;
       ``sat18`` is applied where they are read
     - route_07: ``w_a_i`` (-0.281 ns, the worst) and ``x1_q`` (-0.132 ns), about 1 ns of each path in
       the saturation and the fanout of its decision
   * - f314604
     - Carry-in of the FFT's second butterfly level registered in each lane, kept and reset
     - route_07: lane 0's register drove lane 1's adders (-0.095 ns); synthesis had merged the copies
   * - c4ec6c7, 79a8f4d, a434609
     - Every carry-propagate adder of the solver (products, pivot, Newton step, energy, ``n``, ``w``,
       leak, diagonal, back substitution) is an instance of ``odm_adder``, a Han-Carlson prefix adder
       kept as a module, with a kept net per level
     - route_08: ``back_sum_q`` (-0.228 ns, the worst), ``product_shifted`` and ``leak``, each through
       a 36 to 40-bit sum that the flat mapping had folded into a carry chain (40 gates, 5.24 ns in a
       synthesis of the unit; 4.09 ns with the kept adder)
   * - cbea762
     - The ingress tail terms ``+-I +-Q`` each formed by one ``odm_adder``, negated parts as
       complements with their ones in free carry bits, in place of a sum followed by a negation
     - route_09: ``u_ingress.s1_i`` to ``u_ingress.s2_re[15]`` (-0.172 ns, the worst), through an
       18-bit sum and an 18-bit negation in series
   * - 59e66ca
     - The FFT lane sum of four products (22 bits, with the low carries) as two carry-save layers
       and one ``odm_adder`` per part, and the low carries from ``odm_adder``
     - route_10 at global route: ``u_fft.g_lane[0].u_lane.sum_im[20]`` (-0.147 ns, the worst), a
       six-term sum mapped flat
   * - b9f3854
     - A copy of the pivot register, kept and reset, feeds the write data of ``nm1``, so the pivot
       register's only load is the normalizer
     - route_10's ``check-pivot``: 2.960 ns against the 3.0 ns reserve, ``u_ldl.pivot[6]`` driving
       189 fF toward the write data
   * - 9505c5b
     - The estimator's tree sums (level 1 of five terms, level 2 of three) as carry-save layers and one
       ``odm_adder`` each
     - route_11 after routing: ``u_estimator.level1[3][33]`` (-0.595 ns, the worst), a five-term sum
       mapped flat
   * - 6c9113c
     - The solver's rounding increments of U1, U2 and y each an ``odm_adder`` (18 and 22 bits), and the
       estimator's noise and shared accumulator sums ``odm_adder`` instances
     - route_12 after the clock tree: every failing endpoint an operand register ``u_ldl.mul_a``
       (-0.857 ns), through the rounding increment mapped as a 17-gate chain; ``u_estimator.noise``
       at +0.067 ns through a chain (bench, ``rtl`` and ``equiv`` passed in route_14)
   * - fdea2ff
     - Ingress closes its input at every end of a drop by a hydrophone 0 beat, as at an early close of a
       block
     - DR-37: a block after such a drop was taken and sent with CTRL.ENABLE low (enable bench, six runs
       failing before). Not bit-exact by intent
   * - fdea2ff, b503e29
     - Ingress sums ``|I| + |Q|`` of head and tail beats and flags a strong tail; the trial transforms
       zero words 0 to 31 only for such a block, else read the full buffer
     - DR-38: the 192-sample window of every trial chose a neighbor trial on about 0.7% of clean
       blocks (case clean_trials failing before, cases quiet and residual generated again). Not
       bit-exact by intent
