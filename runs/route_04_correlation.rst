.. ----------------------------------------------------------------------
.. route_04_correlation.rst
.. Wire estimates against extraction on route_04
.. ----------------------------------------------------------------------

=====================================================
Route_04 Correlation: Estimates Against Extraction
=====================================================

Run route_04 read -0.312 ns at placement and -1.820 ns at sign-off. This
record compares, on route_04's own final database, the wire models that the
flow's repairs use with the extraction that sign-off uses, so that the gap
is measured on the same cells and the same placement. Every figure below is
core_clk setup at the slow corner in mode ``func`` with propagated clocks,
read in OpenROAD sessions of their own (``build/corr``, not committed).

1 Extraction
============

The flow's own extraction of route_04 (OpenRCX with the kit's rules) gave
-1.452 ns, and sign-off -1.820 ns. The kit's extraction rules are nominal,
and sign-off scales the extracted capacitance by the spread of the kit's
other rule sets: 1.12 at the slow corner and 0.88 at the fast, written in
the unit line of each corner's SPEF::

   *C_UNIT 1.12 PF

With the same scale applied to the flow's extraction, the flow reads
-1.820 ns on route_04's routed database, equal to sign-off. The repair stage
after routing now reads each corner's scaled copy.

2 Wire Model Before Routing
===========================

The routed nets of route_04 were measured from sign-off's routing dump and
SPEF. Nets over 400 um run 68 to 79% on Metal5. The routed length is 1.05 to
1.13 times the half perimeter, so detours are small. A fit of each net's
extracted capacitance and resistance to its length by layer and its via count
gave the figures in the following table, next to the platform's.

.. table:: Wire parasitics per um, nominal extraction against the platform's estimate

   =========  ================  ================  ================  ================
   Layer      C fitted (fF)     C platform (fF)   R fitted (ohm)    R platform (ohm)
   =========  ================  ================  ================  ================
   Metal2     0.120             0.169             0.44              2.54
   Metal3     0.181             0.183             0.44              1.54
   Metal4     0.142             0.166             0.44              0.63
   Metal5     0.195             0.086             0.44              0.68
   Via        0.20 fF each      none              20 ohm each       2 ohm each
   =========  ================  ================  ================  ================

By length class the extracted capacitance is 0.181 fF/um under 50 um and
0.189 to 0.193 fF/um above 150 um, where the placement estimate uses
0.173 fF/um. Clock nets extract at 0.174 fF/um. The platform's Metal5
capacitance is less than half of what is extracted there, and that is the
layer of the long nets. Together with the 1.12 scale of the slow corner, the
long nets carry about 1.25 to 1.3 times the load that every repair before
routing assumed, so the repairs left weak cells on them (an inv_1 on 200 fF,
an a21oi_1 on 100 fF in the worst FFT operand path).

``flow/set_rc.tcl`` now sets the fitted figures for every stage's estimate
(``LAYER_PARASITICS_FILE``), each corner with its capacitance scale, and
the wire model before routing at 0.98 ohm/um (vias included) and 0.200 fF/um
(0.174 on clocks).

3 Result on route_04's Database
===============================

The wire models were applied to route_04's final database in turn. The
figures are given in the following table.

.. table:: Setup at the slow corner on route_04's final database

   ==============================================  ==========  ==========
   Parasitics                                      WNS (ns)    TNS (ns)
   ==============================================  ==========  ==========
   Platform placement estimate                     -0.862      -22.3
   Platform estimate, capacitance x 1.12, vias     -1.175      -99.4
   Fitted estimate (``flow/set_rc.tcl``)           -1.493      -284.7
   Flow extraction, nominal                        -1.452      -71.3
   Flow extraction, x 1.12                         -1.820      -266.1
   Sign-off extraction                             -1.819      -266.1
   ==============================================  ==========  ==========

On the 40 worst endpoints the platform estimate read 0.9 to 1.6 ns better
than sign-off. The fitted estimate reads within 0.1 to 0.4 ns on the solver
paths and 0.2 to 0.6 ns on the FFT operand paths, and 0.2 to 0.3 ns worse on
the estimator's ``rho_b`` paths, so what is left of the gap is about 0.5 ns
on the FFT operand selects::

   ENDPOINT                                            sign-off   fitted
   u_ldl.n_i[0]$_SDFFE_PP0P_/D                          -1.819    -1.493
   u_fft.g_lane[1].u_lane.operand_b[2][8]$_DFFE_PP_/D   -1.218    -0.635
   u_fft.g_lane[0].u_lane.operand_b[2][7]$_DFFE_PP_/D   -1.197    -0.972
   u_estimator.rho_b_im[10]$_DFFE_PP_/D                 -1.023    -1.300

4 Placement with the Fitted Model
=================================

The placement of the frozen RTL was run again with the fitted model and the
placement changes of the same commit (read-data registers moved to their
SRAM pins), in a work folder of its own at 4 threads from route_04's
floorplan. It shows the design's real state before routing: the worst
slack before repair is -2.409 ns (place_12: -1.644), and the bounded repair
ends at -1.283 ns (place_12: -0.312) on the solver's ``w_a`` sums, a
five-operand 40-bit addition with saturation in one cycle of the loop. The
placement estimate no longer hides the miss until routing.

5 Not Done
==========

The fit covers route_04's placement only. The remaining optimism on the FFT
operand paths is not yet covered by a setup margin in the repairs before
routing. The flow's final report (ORFS ``6_report``) still reads the nominal
extraction.
