.. ----------------------------------------------------------------------
.. place_08.rst
.. CI commands from a clean clone on the current flow
.. ----------------------------------------------------------------------

==========================================
Run place_08: CI Commands, Current Flow
==========================================

This run is ``.ci/run`` on a clean clone of commit 324d084, with an empty
HOME: the README's test command, mutants and coverage, then ``make place``,
``make check-floorplan`` and ``make early`` at 8 threads. It ended with
``CI PASS`` after 21 minutes. Its placed database gives the figures of the
README of commit f28f3c5.

::

   PASS  bench        16 of 16 items passed, 10 s
   PASS  coverage     3 of 3 items passed, 12 s
   PASS  mutants      2 of 2 items passed, 181 s
   PASS  utilization    69.8% of the core with SRAMs, cells fill 62.1% of the free area (141143 cells, 1886639 um2)
   PASS  spare_count    5096 spare cells, 3.61% of placed cells, 724 spare flops
   PASS  spare_reach    farthest row point 50.5 um from a spare flop and gate, at (1090.08, 213.57), 3851 probes
   PASS  constrained  19 of 19 items passed, 53 s
   PASS  sdc          21 of 21 items passed, 53 s
   PASS  exceptions   3 of 3 items passed, 53 s

Coverage is 98.5% of lines and 97.4% of branches. Mutants caught are 27
of 30 over all modules and 14 of 20 in control logic, which is exactly the
bar.

With the outer spare clusters a third of a pitch from the edges, the
farthest point moved from the core corner into the core and the margin
grew from 1.8 um to 9.5 um.

Setup at the slow corner is as in place_07 within the spread of the
placer, since the synthesis is the same. The failing core_clk endpoints by
unit are given in the following table.

.. table:: Failing endpoints, slow corner

   =============  ==========  =========
   Unit           Endpoints   WNS (ns)
   =============  ==========  =========
   odm_ldl        347         -3.23
   odm_ingress    124         -1.43
   odm_fft        100         -1.37
   odm_sequencer  40          -0.88
   odm_estimator  40          -0.74
   =============  ==========  =========

::

   worst slack max -3.227
   tns max -536.715
   worst slack min -0.618

Not run: clock tree, routing and the shift mode.
