==========================================
Top global routing and tile pin access
==========================================

1. Runs
=======

Global routing of the top was tried on the clock tree database of run
``top-cts-1`` (views of the placed tile) and then on that of run
``top-cts-2`` (views of the routed tile), with ``flow/top/route.tcl``
on 6 threads, signals on M2 to M7 and clocks on M4 to M7. The second
went on to detailed routing, which stopped in pin access.

2. Overflow beside the power straps
===================================

With 30% of M2 and M3 and 15% of M4 to M7 held back, the first global
route on the placed tile's views ran its 50 extra iterations, dropped
the wide-spacing rule of the delay chain nets and started again. It was
stopped after 10 minutes. A trial that allowed congestion showed 82
overflows at a usage of 4.7%, in single cells of the grid beside the M6
straps of the channels and the top strip.

.. code-block:: text

   M6             1300233         25329            1.95%             3 /  0 / 62
   Total          6360686        297749            4.68%             4 /  4 / 82

   violation type: Horizontal congestion
        srcs: net:clk_tap_2_delay_net5025
        comment: capacity:0 usage:1 overflow:1

Three causes were found and changed. The placed tile's abstract blocks
M1 to M5 1.8 um beyond the tile on the north and south edges (``RECT 0
-1.801 184.914 41.476`` for a tile 37.8 um tall), which takes 3.6 um of
every 8.1 um channel below M6. The routed tile's abstract ends at the
tile's edge. The tree builder had put a wide-spacing rule on the root
nets of its local trees, which the delay chains copied, and it is now
built with ``-apply_ndr none``. The margin on M4 to M7 was removed,
since the straps already take a quarter of M6 and M7. The same global
route then had no overflow in 5 s.

3. Pin access on the tile's first input
=======================================

Detailed routing on the routed tile's views stopped before it routed.

.. code-block:: text

   [ERROR DRT-0073] No access point for g_tile\[9\].u_tile/sym_in[0] (fafnir_tile).

The router found no access to ``sym_in[0]`` on twelve tiles, and did
on tiles 2, 6, 10 and 14. The pin is on M4 at the tile's west edge,
under the tile's M3 and M5 blockage, so it can only be reached along
M4 from the west. Taking away the supply wiring of M1, M2 and M5 to
M7, or the cells near the pin, changed nothing. Moving tile 9 by a
site or a row did not help either. The four tiles that passed are
those whose ``sym_in[0]`` centre lies on an M4 track of the top
(0.012 um plus a multiple of 0.048 um). The tile pitch of 45.9 um is
956.25 M4 pitches, so only every fourth tile had its pins on the
tracks.

The tile pitch is now the least number of rows that leaves 8 um of
channel and is a whole number of M4 pitches, 176 rows or 47.52 um, and
the south strip has 12 rows in place of 10, so that the west and east
pins of every tile lie on the tracks. The channels are 9.72 um, inside
the 10 um limit, and the die grows from 751.14 to 775.98 um.

4. Results
==========

The global route figures of the three attempts are given in the table
below.

==================================  ==============  ==============  ==============
Figure                              first           trial           top-cts-2
==================================  ==============  ==============  ==============
tile views                          placed          placed          routed
M2/M3, M4 to M7 held back           30%, 15%        20%, 0%         20%, 0%
wide-spacing rule on clock nets     yes             no              no
overflow                            not finished    1               0
global route time                   over 10 min     65 s            5 s
setup WNS at SS after repair        .               .               +5.1 ps
detailed route                      .               .               DRT-0073
==================================  ==============  ==============  ==============

Detailed routing, antennas and timing on extracted parasitics were not
reached in these runs.
