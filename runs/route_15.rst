.. ----------------------------------------------------------------------
.. route_15.rst
.. Repair after routing for weak drivers, ties and unguided nets
.. ----------------------------------------------------------------------

================================================================
Runs route_15 and route_16: Repair after Routing
================================================================

Both runs take route_14's database up to the detailed route and run the
repair after routing and the final stage again. Stages 1 to 5 were kept
from route_14 in a copy of its build, since their inputs differ from
route_14's only in the settings of the repair stage, which the flow now
keeps as a stage of its own (commit 491dd57). route_13 and route_14 gave
equal figures through global route from separate clones, so a clean run
of either commit is expected to build the same route. Each was signed off
with every check but ``drc`` and ``lvs`` in one run, ``lvs`` in a run of
its own for route_16, and ``drc`` was not run on either database.

1 route_15
==========

route_15 is commit 5ec9994. Its repair moved 2,410 tie cells to their
loads and one buffer to its single-strength driver, sized 23 gates and
routed 2,417 nets again in 29 minutes, with one antenna round::

    [INFO FLW-0958] Tie cells moved to their load: 2410.
    [INFO FLW-0987] place33217 moved to its driver _273592_, 245.2 um.
    [INFO FLW-0981] Sizing repair: 2417 nets routed again.

The table compares sign-off with route_14.

.. table:: Sign-off of route_14 and route_15

   ==========================  ===========================  ===========================
   Figure                      route_14                     route_15
   ==========================  ===========================  ===========================
   Setup, slow corner          -0.014 ns (1 endpoint)       +0.025 ns
   Hold, fast corner           +0.059 ns                    +0.059 ns
   Slew, capacitance, fanout   1 slew miss (SRAM BIST pin)  met
   Open nets                   1                            1
   IR drop VDD, VSS            n/a                          1.17%, 0.11%
   Power (workload, typical)   n/a                          133.8 mW
   ==========================  ===========================  ===========================

The worst setup path of route_15 is ``u_ldl.g_mul[0].u_mul.p_carry[11]``
to ``u_ldl.w_a_held_i[1]`` at +0.025 ns. The sign-off verdict was FAIL on
``routing`` (the open net of route_14, ``diode_split_net_048742``, again),
on ``record`` (setup slack against route_08's recorded -0.228 ns) and on
the pending rows of ``slack`` and ``electrical``, which had nothing left
to hold. The open net also showed as missing parasitics.

2 route_16
==========

route_16 is commit 80c1448, with the touched nets that have no guide
reconnected before the incremental route and the stage failing on any
net without a wire.

The first try of route_16 (commit 80c1448) reconnected a pin of each
touched net without a guide. The stage's new wire check stopped it::

    [ERROR FLW-0986] Sizing repair: 1 nets without a wire: diode_split_net_048742.

Only four nets of the design have no guide, the diode split nets of the
global-route hook. Commit e111bfa holds their 20 cells during the repair
instead, so their wires stay, and route_16 is that commit, its repair run
at 12 threads::

    [INFO FLW-0985] Sizing repair: 20 cells on nets without a guide held.
    [INFO FLW-0981] Sizing repair: 2421 nets routed again.

Its sign-off without the decks passed every check on its own figures.
The table lists the main ones.

.. table:: Sign-off of route_16

   ==========================  ==============================================
   Figure                      route_16
   ==========================  ==============================================
   Setup, slow corner          +0.025 ns, ``u_ldl.g_mul[0].u_mul.p_carry[11]``
                               to ``u_ldl.w_a_held_i[1]``
   Hold, fast corner           +0.059 ns
   Slew, capacitance, fanout   met at every corner and mode
   Routing, parasitics         0 of 122,712 nets open, 0 of 122,694 without
                               parasitics
   IR drop VDD, VSS            1.17%, 0.11%
   Power (workload, typical)   133.8 mW
   Port skew                   0.374 ns
   ==========================  ==============================================

The verdict of that run was FAIL only on the pending rows of ``slack``
and ``electrical``, which had nothing left to hold and were removed.
The run wrote its figures to ``runs/signoff.csv`` (``--record``).
LVS passed in a run of its own (12 of 12 items, 1,408 s). A1 was built
on route_16 afterwards (a1_08.rst).

3 DRC of route_16
=================

The kit's decks were run on route_16's GDS in a run of their own
(``--only drc``, output ``build/signoff_drc``), while a flow and two
sign-off runs of A1 shared the machine. Every part ended with no marker,
and the GDS held every shape and cell of the database::

    PASS  drc          3 of 3 items passed, 10333 s

The following table gives the time of each part of the deck.

.. table:: DRC parts on route_16

   ===========  ===========  =======
   Part         Time (s)     Markers
   ===========  ===========  =======
   extra0       9,852        0
   extra1       1,151        0
   extra2       1,939        0
   extra3       1,944        0
   extra4       9,705        0
   extra5       1,010        0
   front        810          0
   back         733          0
   wells        780          0
   ===========  ===========  =======

The kit's density rules were not run, since the configuration does not set
``decks.density``; the same holds for every earlier DRC run.
