==========================================
Top clock tree on the routed tile's views
==========================================

1. Run
======

Run ``top-cts-2`` is ``make -f Makefile -f flow/top_finish.mk top-cts``
on run ``top-p12``, 6 threads. Both read the views of the routed tile:
the abstract ``fafnir_tile_final.lef`` and the Liberty at SS written by
the tile flow from its ``final.odb``, and the Liberty at FF and TT
written by ``flow/tile/views_final.tcl`` from that same database,
because the tile flow had written only the SS view. The four views and
the tile's GDS were copied to ``build/fafnir_cpr/tile_views`` first,
and the run was given ``TILE_VIEWS`` and ``TILE_GDS`` there, so that a
new tile run could not change them under the top.

2. Tree
=======

The tree is that of run ``top-cts-1`` with its two changes (leaf sizing
and one target for all taps). The tile's own insertion from the routed
view is 152.6 ps at SS and 97.6 ps at FF, midway between its min and
max clock tree paths, against 187.4 ps and 123.7 ps in the placed view.
Leaf sizing left the tile pins 9.1 ps apart at SS, and 119 delay
buffers after the taps brought the top's registers to the tile
registers' arrival.

3. Hold
=======

Hold repair at FF alone found 46 endpoints within its 5 ps margin,
against 1,034 with the placed tile's views, and inserted 51 buffers.
The worst before repair were the first flops of chains 4 and 5, which
the scan inputs reach with no logic in between.

.. code-block:: text

   Startpoint: scan_in[5] (input port clocked by cfg_clk)
   Endpoint: u_control.snapshot[207]_reg
                             -53.8   slack (VIOLATED)
   [INFO RSZ-0032] Inserted 51 hold buffers.

The joins of chains 0 to 3 from one tile to the next are timed through
the tile views' ``scan_out`` and ``scan_in`` arcs, and hold repair
treats them like any other path. Every tile pin sees the same tree
within 15 ps, so the chains cross between tiles with no lockup latch.
The sign-off run of the routed top met hold at FF in the functional
mode (+3.0 ps), which includes every join.

4. Results
==========

The figures of the two check sessions, one corner each with estimated
parasitics, are given in the table below. Spreads are of the clock
arrival midway between early and late. "Tile registers" is the tile pin
plus the tile's insertion from its view.

=============================================  ==============  ==============
Figure                                         SS              FF
=============================================  ==============  ==============
setup WNS                                      +7.2 ps         +159.2 ps
setup TNS                                      0.0 ps          0.0 ps
worst hold slack                               +27.7 ps        +5.1 ps
tile clock pins, insertion                     344.7-353.8 ps  233.8-248.7 ps
tile clock pin spread                          9.1 ps          14.8 ps
top register insertion (705 ``clk`` flops)     495.8-511.6 ps  329.7-348.3 ps
tile registers and top registers together      15.8 ps         18.6 ps
mean ``clk`` arrival at the top registers      507.4 ps        344.8 ps
``cfg_clk`` spread (283 flops)                 4.8 ps          3.0 ps
worst clock pin slew                           49.9 ps         40.9 ps
=============================================  ==============  ==============

The run times were 8, 12, 72 and 14 s for the column tree, the local
trees, the delay chains and the setup repair at SS, 12 s for hold
repair at FF and 10 s for each check. The shift mode was not timed in
the flow, and the clock slew at TT was not measured.

5. Run on the wider tile pitch
==============================

Run ``top-cts-3`` is the same tree on run ``top-p13``, whose tile pitch
went from 45.9 to 47.52 um to put the tiles' west and east pins on the
M4 tracks (record "Top global routing and tile pin access"). Leaf
sizing left the tile pins 16.7 ps apart at SS, against 9.1 ps on the
shorter pitch, because the longer group wires give the weaker leaves
coarser steps. The tile pins of tiles 10 and 13 are the extremes
(350.5 and 367.2 ps). The figures are given in the table below.

=============================================  ==============  ==============
Figure                                         SS              FF
=============================================  ==============  ==============
setup WNS                                      +33.6 ps        +175.9 ps
worst hold slack                               +30.3 ps        +5.1 ps
tile clock pins, insertion                     350.5-367.2 ps  238.0-256.4 ps
tile clock pin spread                          16.7 ps         18.4 ps
top register insertion (705 ``clk`` flops)     503.4-519.3 ps  335.5-354.0 ps
tile registers and top registers together      16.7 ps         18.6 ps
mean ``clk`` arrival at the top registers      514.0 ps        350.7 ps
``cfg_clk`` spread (283 flops)                 3.5 ps          2.7 ps
worst clock pin slew                           36.3 ps         26.4 ps
delay buffers after the taps, hold buffers     108, 56         .
=============================================  ==============  ==============

The run times were 8, 14, 91 and 19 s for the column tree, the local
trees, the delay chains and the setup repair, 13 s for hold repair and
10 s for each check.
