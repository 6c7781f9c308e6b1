==========================================
Top routing on the wider tile pitch
==========================================

1. Runs
=======

Runs ``top-route-2`` and ``top-route-3`` routed the clock tree database
of run ``top-cts-3`` (tile pitch 47.52 um, views of the routed tile from
``build/fafnir_cpr/tile_views``) with ``make -f Makefile -f
flow/top_finish.mk top-route``, 6 threads. Global routing, setup
repair and its timing are at SS, hold repair at FF alone, both on
global route parasitics. Detailed routing starts only with no overflow
and a setup slack of -20 ps or better.

2. Column wire on the side strip
================================

Run ``top-route-2`` had no overflow, but the gate stopped it before
detailed routing.

.. code-block:: text

   Error: route.tcl, 130 setup slack -116.3 ps after global route is below -20.0 ps

   Startpoint: eq_valid (input port clocked by clk)
   Endpoint: g_tile[14].tile_valid_reg
     2   28.0   28.2   87.8 1178.1 v rebuffer5160/Y (BUFx24_ASAP7_75t_SL)
     2   21.3   34.1  126.0 1304.1 v rebuffer5159/Y (BUFx24_ASAP7_75t_SL)
                            -116.3   slack (VIOLATED)

The router had taken ``eq_valid`` from its pin at the north end of the
west edge down the side strip beside the tiles on M3 and M5, which have
two and three times the resistance of M7, and setup repair could only
add large buffers on it. Global routing with its resistance aware layer
assignment put the column nets on M7 and gave -8.3 ps before repair in
a trial, so ``route.tcl`` now routes with ``-resistance_aware`` in
every session.

3. Detailed route
=================

Run ``top-route-3`` had no overflow, +15.1 ps of setup slack after
repair at SS and +3.8 ps of hold slack at FF on global route
parasitics, with no hold buffer needed. Detailed routing took 14 min
and four passes, from 2,170 violations after the first to none, and
found no antenna violation.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 01:19:41, elapsed time = 00:14:11, memory = 5280.53 (MB)
   [INFO ANT-0002] Found 0 net violations.

The signal nets that span more than a tile pitch (837) have 83.5 mm of
wire on M7, 2.3 mm on M6 and 3.2 mm on M2 to M5, which is their ends
in the channels and the top strip.

The first timing check on the routed database showed a clock 200 ps
faster than placement had estimated and a hold slack of -32.6 ps at
SS. The timer had read none of the extracted parasitics (11,732
unannotated drivers), because extraction followed the constraints in
the same session. The check now writes the extracted parasitics to a
SPEF and reads it back (``flow/top/route_check.tcl``), which leaves 30
unannotated drivers, the tie cells.

4. Results
==========

The figures on extracted parasitics, one corner a session, are given in
the table below with those of global routing.

=============================================  ==============  ==============  ==============
Figure                                         global, SS      routed, SS      routed, FF
=============================================  ==============  ==============  ==============
overflow                                       0               .               .
DRC violations of the router                   .               0               .
setup WNS                                      +15.1 ps        -13.1 ps        +200.9 ps
setup TNS                                      0.0 ps          -13.1 ps        0.0 ps
worst hold slack                               +32.3 ps        +28.6 ps        +3.1 ps
tile clock pins, insertion                     .               315.9-338.6 ps  222.0-247.2 ps
tile clock pin spread                          .               22.7 ps         25.3 ps
top register insertion                         .               465.2-495.9 ps  317.5-345.4 ps
tile registers and top registers together      .               30.7 ps         27.8 ps
=============================================  ==============  ==============  ==============

The one failing setup path is the wrap hop from tile 0 to tile 15
(-13.1 ps at SS). The routed clock is 20 to 30 ps slower than placement
estimated at the tile pins and spreads further, because the tree was
balanced on placement parasitics with all clock wire taken as M6. Six
pins break the slew limit of 320 ps by up to 74 ps at SS. The run times
were 34 s for global routing and repair, 28 s for the hold session,
922 s for detailed routing and 9 s for each check.

5. Sign-off
===========

The final database, fill and GDS of run ``top-route-3`` (``make -f
Makefile -f flow/top_finish.mk top-final``, 44 s and 17 s) went through
``signoff run signoff/fafnir_cpr.toml`` with the tile views and GDS of
``build/fafnir_cpr/tile_views``. It gave SIGNOFF FAIL with 23 checks
passed, among them drc (no marker outside the stock rules, on 312 of
1,560 windows), lvs, routing, clocks (skew 30.7 ps and port skew 23 ps
at the top's registers) and ir (0.48% with the bump array of the
configuration). The figures of its failing checks are given in
``signoff/pending``.

The picture ``top-route-3-routed.png`` shows the routed top: the tiles,
the top's cells, and the signal wires on M6 and M7, clock nets in red.
