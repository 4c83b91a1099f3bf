.. ----------------------------------------------------------------------
.. route_02.rst
.. Global route with the wider bank channels
.. ----------------------------------------------------------------------

=============================================
Run route_02: Global Route, Wider Channels
=============================================

This run is the routing stage of the ``make signoff`` run of place_11
(commit c981835). The 260 um bank channels removed almost all of the
vertical overflow of route_01, but global routing still ended with
congestion after its 30 extra iterations, and the flow stopped.

.. table:: Overflow after extra iterations

   ==========  ========  ========
   Iteration   route_01  route_02
   ==========  ========  ========
   5           20,692    1,684
   10          18,217    434
   15          18,567    220
   20          stopped   159
   30          stopped   125
   ==========  ========  ========

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal3          651877        458464           70.33%             1 /  0 / 45
   Metal5          837585        410781           49.04%             1 /  0 / 77
   [ERROR GRT-0116] Global routing finished with congestion.

The rest is horizontal and spread in gcells of capacity 22 across band B,
most near x = 1,200 um. Metal3 is the most used layer at 70%. The derating
was eased on Metal3 from 0.35 to 0.25 and on Metal5 from 0.15 to 0.10
(commit 4c1f4f4). Global routing took 23 minutes, 4 of them in pin access.
