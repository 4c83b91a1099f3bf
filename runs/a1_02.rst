.. ----------------------------------------------------------------------
.. a1_02.rst
.. Revision A1 on route_06, stopped in its antenna round
.. ----------------------------------------------------------------------

===================================================
Run a1_02: Revision A1 on route_06, Not Completed
===================================================

This run is ``make a1-source a1-synth a1-eco`` at 6 threads in route_06's
checkout, on route_06's final database. The ``make signoff`` run of
route_06 had stopped at the start of the ECO, whose ``read_guides`` met a
net that A0's global-route hook had removed (GRT-0234). With the fix of
commit 33548e3 (guides of removed nets left out, and an incremental route
that may end congested) the ECO ran as follows:

- The edits used 42 spares (43 in a1_01, whose A0 had lost the pivot
  strobe register) and touched 97 nets. Every instance kept its master,
  place and orientation.
- The detailed route of the touched nets ended with no violation after
  four passes (420, 150, 127, 0), and two nets broke the antenna rule:
  ``a1_guard_fire_status`` and ``net48805``.
- The ECO's antenna round routed both again with trunk guides (lower
  layers only in the cells of their pins, one Metal4 and Metal5 trunk over
  their extent). The detailed route then stayed between 55 and 75
  violations for 18 passes of about 2.4 minutes each, and the run was
  stopped after 45 minutes of that round.

A second try ran the ECO again with another antenna round: each failing
net was routed globally again and given to the global router's jumper
repair (``repair_antennas -jumper_only``), which adds no cell, before the
detailed route. The jumper repair reads the detailed routes here, found
both nets and inserted nothing, and after two rounds both nets still broke
the rule on Metal3 (cumulative ratios 265.8 and 234.2 against 200, at a
pin of ``spare_status_aoi`` and at ``_339720_/B``). The ECO then stopped
on its own check (FLW-974, 0 route violations, two antenna nets) after
28 minutes of routing. That round was not kept in the flow.

No A1 database, GDS, views or sign-off came from this run, so a1_01 on
route_05 is still the last complete A1. A metal-only repair of such a net
needs a diode already placed in A0, so spare antenna diodes beside the
spare clusters are the next step.

One change of the ECO was tried on route_05's database beforehand and not
kept. A buffer that serves both the guarded and the raw loads of a pivot
bit stayed with the side whose loads lie farther off. On route_05 that
took ``u_ldl.pivot[15]`` from 341 fF to 20 fF by the flow's extraction, but the guard mux of that
bit then drove 292 fF, and the pivot stage missed setup by 0.124 ns
(a1_01: +0.318 ns). A spare buffer in A0's guard group would serve both
sides.
