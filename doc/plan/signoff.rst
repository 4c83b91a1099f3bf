14 Sign-off
===========

The block is signed off by the ``signoff`` command with
``signoff/clogher_odm.toml``, which includes the specification's limits. It
runs both modes (``func`` and ``shift``) at the slow and fast corners on the
final database. ``make signoff`` rebuilds the block from synthesis to GDS,
writes the hand-off views, runs the command and then the project checks of
section 14.1. It then builds revision A1 from the patched RTL and A0's
final database (section 15), writes its views, runs the command with
``signoff/clogher_odm_a1.toml`` and A1's own checks (section 14.2). The
target fails when any step fails.

14.1 Project Checks
-------------------

The checks in the following table cover what the command does not measure.
Each is a make target in ``checks/checks.mk`` that reads the final results,
prints one PASS or FAIL line per item and fails on a missing input, a crash,
a time-out or an unread result. ``make -k own-checks`` runs them all.

.. list-table:: Project checks
   :header-rows: 1
   :widths: 25 35 40

   * - Target
     - Input
     - Pass condition
   * - ``check-scan``
     - Final netlist
     - Every chain traced from ``scan_in`` to ``scan_out`` without a branch,
       a loop or a mixed clock, and every flop on a chain. In Icarus, with
       ``test_mode`` and ``scan_en`` high and the 25 MHz test clock, each
       ``scan_out`` returns 256 shifted bits after exactly the traced length
   * - ``check-reset``
     - Synthesized and final netlists
     - In Icarus, from unknown flops and inputs, both resets held for the
       80 ns minimum. For 4 us after release ``s_axis_tready``,
       ``m_axis_tvalid``, ``m_axis_tlast``, ``ahb_hreadyout``, ``ahb_hresp``
       and ``irq`` are never X or Z
   * - ``check-utilization``
     - Synthesized netlist
     - Standard cells (without the synthesis buffers, which the floorplan
       removes) and the ten SRAMs fill 45% to 55% of the core
   * - ``check-final-floorplan``
     - Final database
     - ``flow/check_floorplan.tcl``: macro orientation and keep-outs, pin
       sides, each link stage within 100 um of its edge, grid layers,
       chains, at least 2% spares, a spare flop and
       spare gates within 60 um of every row point, the guard group within
       40 um of ``u_ldl.pivot``
   * - ``check-tm2``
     - Final GDS
     - Nothing drawn on TopMetal2 or TopVia2, and the kit's TM2.bR measured
       on whatever TopMetal2 exists
   * - ``check-pivot``
     - Final database and SPEF
     - Slow-corner setup slack from ``u_ldl.pivot`` to the normalizer
       registers (``magnitude``, ``negative``, ``norm_shift``) of at least
       3.0 ns

The link outputs, ``m_axis_tdata`` and ``ahb_hrdata`` carry data without
reset and are not watched by ``check-reset``. ``scan_out`` is not watched
either, because in functional mode it shows data flip-flops.

The gate-level simulations use the kit's Verilog models with 0.1 ns added to
every flop output in a copy made at run time. Without it, flops behind the
clock tree capture their neighbour's new value in a zero-delay simulation.
The SRAM models are the kit's functional models.

Each check was seen to fail on a bad input: a chain with a skipped flop, a
reset removed from ``ctrl_enable``, a GDS with wide TopMetal2 lines closer than TM2.bR allows, a
reserve of 3.5 ns against a path of 3.3 ns, and a core too small for the
synthesized area.

14.2 Checks of Revision A1
--------------------------

A1's configuration includes the same locked limits, names the patched RTL
and bench, takes the synthesis of the patched RTL for ``equiv`` and holds a
``[frozen]`` table against A0's final database (placement, base layers,
clock tree, pins and outline). The project's own checks of A1 are listed
in the following table.

.. list-table:: Checks of A1
   :header-rows: 1
   :widths: 25 75

   * - Target
     - Pass condition
   * - ``a1-eco``
     - The instance count and every instance's master, location and
       orientation equal A0's after the edits and after routing, with no
       routing violation and no antenna violation beyond A0's own
   * - ``a1-xor``
     - ``checks/xor_front_end.py``: the A1 and A0 GDS files are equal on
       every layer up to and including Contact
   * - ``check-pivot`` on A1
     - The pivot-to-normalizer stage, with the guard in it, keeps at least
       3.0 ns of slow-corner setup slack
   * - ``a1-spares``
     - Writes ``doc/spares.rst``: the spares that A1 consumed and what is
       left, with the farthest point from a spare flop and gates

