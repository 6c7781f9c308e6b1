=====================================
Tile clock tree and the flat spread
=====================================

1. Cause
========

The clock spread over every tile's port registers and the top's
registers is 71.0 ps at SS in flat timing (run ``flat-7``) against
30 ps. The port registers of the final tile of run ``tile-w5-r5`` were
read in sta under the conditions of the tile's timing view (the tile's
constraints, 23 ps at the clock pin, its SPEF) at SS, as the mean of
their early and late clock arrival. Of the 352 registers behind the
tile's data pins, 280 arrive between 170 and 191 ps and 72 between 215
and 222 ps:

====================================  =====  ===================  ==========
Port registers                        Count  Mean arrival         Mean
====================================  =====  ===================  ==========
``sym_in`` input registers            64     182.8 to 221.5 ps    214.4 ps
``north_out_im``, ``south_out_im``    34     185.4 to 221.0 ps    202.4 ps
``south_out_re``                      20     183.1 to 218.3 ps    188.8 ps
``sym_out`` output registers          72     183.4 to 185.8 ps    184.5 ps
column and neighbor inputs, others    162    170.5 to 191.4 ps    .
====================================  =====  ===================  ==========

Every late register hangs on one of six leaves
(``clknet_4_{0,1,4,5,6,7}_0_clk_regs``) that the tree stage's slew
repair put behind a split buffer: a long upper branch got a BUFx8 of
its own for its far loads, which adds a buffer level there and nothing
on the other ten leaves.

.. code-block:: text

   late:   28.3  1036.1  clkbuf_1_0_0_clk_regs/Y (BUFx24_ASAP7_75t_SL)
           31.9  1068.0  clkbuf_split_1902/Y (BUFx8_ASAP7_75t_SL)
           19.1  1087.2  clkbuf_4_6_0_clk_regs/Y (BUFx12f_ASAP7_75t_SL)
            6.1  1093.3  north_out_im[8]_reg/CLK
   early:  25.1  1033.0  clkbuf_1_1_0_clk_regs/Y (BUFx12f_ASAP7_75t_SL)
           23.7  1056.7  clkbuf_4_8_0_clk_regs/Y (BUFx12f_ASAP7_75t_SL)
            1.3  1057.9  g_power[0].u_power.i_top[3]_reg/CLK

The same split raises the late end of the view's clock tree path
(163.1 to 242.1 ps at SS), so the view's insertion, to which the top
balances its own registers (202.6 ps at SS), stands about 20 ps after
most port registers. Both effects add to the flat spread.

2. Tree stage probes
====================

The tree stage of the tile (``flow/tile/cts.tcl``, step ``tree``, up
to the slew repair) was run on the placed database of ``tile-w5-r5``
with one option of ``clock_tree_synthesis`` added each time, two
threads a session, and the port registers read on the placement
estimate at SS. The probes are scratch sessions, not flow runs.

================================================  ======  =======  =================  =========
Option added                                      Splits  Upsized  Port registers     Mean, all
================================================  ======  =======  =================  =========
none (the flow)                                   3       9        201.3 to 250.7 ps  213.2 ps
``-balance_levels``                               3       9        201.3 to 250.7 ps  213.2 ps
``-distance_between_buffers 40``                  8       17       195.2 to 251.6 ps  213.9 ps
``-distance_between_buffers 30``                  3       10       203.0 to 230.3 ps  213.2 ps
the same, ``-sink_clustering_max_diameter 30``    3       12       199.1 to 230.3 ps  214.4 ps
``-distance_between_buffers 20``                  2       5        208.6 to 230.2 ps  220.5 ps
================================================  ======  =======  =================  =========

A buffer every 20 um along the branches took the port-register spread
at the tree stage from 49.4 to 21.6 ps, for 7 ps more mean insertion.

3. Tile with a buffer every 20 um
=================================

Run ``tile-w5-r6`` rebuilt the tile from its tree stage with
``-distance_between_buffers 20`` on 6 threads (``make tile-final
tile-final-views``), in a build of its own, beside run ``clean-4``.
The change is a single option in the tree stage and is not in the
flow of release 1.0.

=========================================  ==================  ==================
Figure (flow check sessions)               tile-w5-r5          tile-w5-r6
=========================================  ==================  ==================
setup at SS after the tree stage           +0.1 ps             -5.5 ps
setup at SS, TT, FF, recovered             +0.9, +32.0, +47.5  +2.2, +38.4, +56.1 ps
hold at SS, TT, FF, recovered              +13.5, +11.3, +6.2  +8.2, +9.1, +6.0 ps
SLVT share and leakage at TT, recovered    6.6%, 52.0 uW       6.8%, 52.6 uW
view clock path to port registers, SS      155.5 to 234.3 ps   161.8 to 212.2 ps
view clock path to port registers, FF      99.4 to 159.5 ps    103.1 to 144.7 ps
=========================================  ==================  ==================

The range of the view's clock path to the port registers, early to
late, narrowed from 78.8 to 50.4 ps at SS and from 60.1 to 41.6 ps at
FF. The shares and leakage are those of the recovery reports.

4. Top and flat timing on that tile
===================================

Run ``top-route-11`` rebuilt the top on the views of ``tile-w5-r6``
(``make top-final top-route``, 6 threads), and run ``flat-8`` timed it
with sixteen copies of that tile (``make flat-timing``).

=========================================  ==================  ==================
Figure                                     flat-7 (release)    flat-8
=========================================  ==================  ==================
tile                                       ``tile-w5-r5``      ``tile-w5-r6``
top                                        ``top-route-10``    ``top-route-11``
top, setup at SS and hold at FF (flow)     +23.4, +7.1 ps      +14.4, +2.0 ps
top, hold buffers inserted                 513                 1,088
flat setup at SS, func                     +3.0 ps             -19.7 ps (wrap hop)
flat hold at FF, func                      +5.3 ps             +1.4 ps
clock spread at SS, FF                     71.0, 60.1 ps       52.4, 46.7 ps
tile port registers, mean arrival, SS      594.7 to 668.5 ps   598.5 to 647.3 ps
top's registers, mean arrival, SS          624.0 to 641.5 ps   625.7 to 651.0 ps
=========================================  ==================  ==================

The buffer distance took the flat spread from 71.0 to 52.4 ps at SS,
still over 30 ps, and it broke the wrap hop from tile 0's
``north_out`` to tile 15's ``south_in`` by 19.7 ps at SS in flat timing,
where the top's own session on the views kept 14.4 ps overall (the
hop's path was not read in detail). It also doubled the top's hold
buffers. The change is therefore not taken into the flow. What
remains of the spread is the top's registers standing about 20 ps
after the tiles' port registers (the top balances them to the view's
insertion, the midpoint of its shortest and longest clock path, not to
the port registers' mean) and the tile pins' own spread of 17.7 to
22.7 ps at SS. A tile tree that balances its port registers within
about 10 ps, and a top that balances its registers to their mean,
are both needed.
