.. ----------------------------------------------------------------------
.. route_11.rst
.. Ingress terms and FFT lane sum as prefix adders
.. ----------------------------------------------------------------------

====================================================
Run route_11: Ingress and FFT Sums as Prefix Adders
====================================================

This run is ``make NUM_CORES=6 signoff`` in a fresh clone of commit
f7296c8, started beside route_10 at six threads. Over route_10 it carries
the ingress tail terms in one prefix adder each (cbea762, route_09's
worst path) and the FFT lane sum as carry-save layers and one prefix
adder per part (59e66ca, route_10's worst endpoint at global route). It
was stopped when the flow had written the final database, and sign-off
was run on it without ``drc`` (``signoff run --only`` with every other
check, in its own folder), because route_10's decks were still running
and two runs of the decks exceed the machine's memory. A1 was not built.

1 Flow
======

.. table:: Stages of route_11 against route_10

   ====================  ==========  ==================  ==================  =====================================
   Stage                 Time (min)  WNS (ns)            Hold (ns)           Note
   ====================  ==========  ==================  ==================  =====================================
   Placement             15.0        -0.009 (-0.158)     n/a                 2 endpoints
   Clock tree            5.3         -0.265 (-0.127)     +0.099 (+0.099)     TNS -1.82 ns (-0.55)
   Global route          17.1        -0.500 (-0.147)     +0.017 (+0.100)     worst ``u_estimator.level1[3][33]``
   Detailed route        53.3        -0.595 (-0.207)     +0.014 (+0.067)     extracted, 52 endpoints
   Repair after routing  17.6        -0.260 (-0.021)     n/a                 24 gates sized, 11 endpoints left
   ====================  ==========  ==================  ==================  =====================================

The placement closed better than route_10's, but from the tree on the
estimator's tree sum ``L1`` led: five 37-bit vectors into one register,
mapped flat into a carry chain like the solver's sums before route_10.

2 Sign-off (all checks but DRC)
===============================

.. table:: Sign-off of route_11 (A0, without the decks)

   =====================  ===========================  =============================================
   Check                  Result                       Figure
   =====================  ===========================  =============================================
   slack                  open (35 of 36)              setup -0.686 ns, 13 of 20,557 endpoints,
                                                       1.92 ns in all, all in the estimator
                                                       (``u_estimator.product_sum[1]`` to
                                                       ``u_estimator.level1[3][33]``); hold met
   clocks                 pass (16 of 16)              every clock pin within its slew, port skew
                                                       within its bar
   electrical             fail (9 of 19)               fanout 16 at ``clkbuf_0_hclk/X`` (as
                                                       route_10); slew 2.99 ns at pins inside
                                                       ``u_ldl.g_product[0].u_add`` against 2.51;
                                                       324.5 fF at an FFT multiplier output register
                                                       against 300
   parasitics             fail (0 of 3)                ``spare_c04_r09_low0``, another spare tie-low
                                                       net, split by the extraction
   every other check      pass                         bench, equiv, gatesim, mutants, coverage,
                                                       crossings, grid, corners, macros, sdc and the
                                                       rest that were run
   =====================  ===========================  =============================================

``ir`` (VDD 0.52 %, VSS 0.15 %), ``power`` (133.5 mW), ``routing``,
``lvs``, ``rtl`` and ``goals`` passed. ``record`` failed only on the setup
slack against route_08's recorded -0.228 ns::

    fail setup_slack_ns: -0.68627, recorded as -0.22828 (within 0.143)

The estimator's sums are now prefix adders as well (commit 9505c5b),
which no run has built yet. The slew inside the product adder comes from
a ``nand2_1`` at x = 1,836 um whose two loads in the same adder stand at
x = 561 um, 1.27 mm of wire that no repair buffered; its cause is not yet
read, nor that of the load on the FFT register. Neither was seen in
route_10; the next full run is read for them first.
