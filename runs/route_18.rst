.. ----------------------------------------------------------------------
.. route_18.rst
.. Release 1.0's flow rebuilt, its power and its memory
.. ----------------------------------------------------------------------

=================================================
Run route_18: Release 1.0 Rebuilt from Its Flow
=================================================

route_18 is ``make NUM_CORES=8 finish`` of commit a500b79, whose flow
inputs are release 1.0's, from an empty build folder, followed by the full
sign-off of that checkout (``signoff run signoff/clogher_odm.toml``) with
its memory sampled every 10 s (``flow/memory_trace.py``). It gives release
1.1 its starting figures from a run of the project's own.

1 Flow
======

The flow repeated route_17: global route at -0.017 ns (TNS -0.022 ns),
-0.112 ns before the repair after routing, and the repair's own lines::

    [INFO FLW-0985] Sizing repair: 20 cells on nets without a guide held.
    [INFO FLW-0958] Tie cells moved to their load: 2410.
    [INFO FLW-0987] place33217 moved to its driver _273592_, 245.2 um.
    [INFO FLW-0981] Sizing repair: 2421 nets routed again.

The flow took about 2 h 20 min from synthesis to the final report beside other
runs: 70 minutes in the detailed route, 18 in the global route and 25 in
the repair after routing. ``flow/cell_counts.tcl`` on
each stage's database gave the table of cells by kind in section 3.1 of
the specification (184,426 cells at synthesis, 127,660 placed at the end).

2 Sign-off
==========

The sign-off of route_18's build passed every check it judged, with all
862 rules of the kit's decks, in 2 h 31 min::

    PASS  slack        36 of 36 items passed, 345 s
    PASS  power        4 of 4 items passed, 677 s
    PASS  ir           2 of 2 items passed, 946 s
    PASS  lvs          12 of 12 items passed, 1303 s
    PASS  drc          3 of 3 items passed, 8620 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS clogher_odm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``lock`` is not applicable in a checkout outside the project's own, where
the locked files are not found. The limits of commit a500b79 hold no
energy goal, and ``record`` held every figure to release 1.0's rows of
``runs/signoff.csv``.

The workload power is 133.78 mW, release 1.0's figure. Summed by
``flow/power_groups.py``, it is the table of section 16.1 of the
specification: the tree 52.56 mW, flip-flops 38.70 mW, repair buffers
14.33 mW, logic 14.28 mW, SRAMs 9.37 mW and spare flops 4.53 mW. The IR
drop is 1.17% on VDD at the west end of the row at y = 1,134 um; its cause
is read in section 3 of the integration notes.

3 Memory
========

The following table gives the largest sum of the resident memory of the
sign-off's processes in each span of its run, with the largest processes
at that moment.

.. table:: Memory of route_18's sign-off

   ================  ========  ==============================================================
   Span (s)          Peak GB   Largest processes (GB)
   ================  ========  ==============================================================
   0 to 300          17.3      timing 8.8, command 6.4, mutant proofs 2.2
   300 to 600        19.4      command 10.3, IR tile 7.0, audit 1.5
   600 to 900        33.3      command 9.8, IR tile 6.7, deck part extra0 5.5, extra2 2.9
   900 to 1,200      35.1      command 10.3, IR tile 7.6, extra0 5.5, extra2 3.0
   1,200 to 1,500    24.9      command 9.8, extra0 4.5, extra4 3.2, extra2 2.9
   1,500 to 4,500    25.4      command 9.8, main deck part 5.6, extra0 4.5, extra5 4.4
   4,500 to 9,030    18.6      command 9.8, extra0 4.9, extra4 4.0
   ================  ========  ==============================================================

The deck parts start within the first 15 minutes and run beside the IR
analysis, so one sign-off alone peaks at about 35 GB. After 75 minutes
only the two long deck parts (extra0 and extra4) run beside the command,
at about 18 GB, until the end at 9,030 s. A second sign-off started
then would add its own peak of about 35 GB, over the machine's 47 GB, which is how route_07's and route_17's second runs were killed.
``make signoff`` therefore keeps A1's sign-off after A0's. With route_18's
times, that is about 2 h 20 min of flow, 10 minutes of views and two
sign-offs of about 2 h 30 min each, some 7 h 30 min in all when nothing
else runs beside it, against the 9 h or so of route_17, whose decks ran
beside A1's build.
