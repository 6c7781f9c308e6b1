==========================================
Flat hold on the top's budget reference
==========================================

1. Runs
=======

Three runs follow run ``flat-4`` (run record "Flat timing on the
recovered levels"), which missed hold at FF by 19.6 ps on equalizer
inputs into the tiles' input registers, for two causes: the flat
session took the budget reference over every register, the tiles'
included, and the tile timing views carry no on-chip variation.

* ``flat-5`` timed the top of run ``top-route-9`` and the tile of run
  ``tile-w5-r5`` again, in the functional mode at SS and FF, with the
  budget reference of the top's own registers (section 2).
* ``top-route-10`` rebuilt the top from synthesis on the same tile
  views with ``make top-final top-route`` on 6 threads, with the tile
  hold allowance (section 3) in its three hold repairs.
* ``flat-6`` timed ``top-route-10`` with the same tile in both modes at
  SS and FF (``make flat-timing``, four sessions of two threads).
* ``top-timing-1`` ran the timing group of sign-off on
  ``top-route-10`` (``signoff run signoff/fafnir_cpr.toml --only
  timing``).

2. Budget reference
===================

The top's port budgets count from the register nearest the mean clock
arrival. The top's sign-off reads the tiles as macros and takes that
mean over the top's own registers. The flat session, with every
tile's registers in the netlist, took it over all 49,105 registers.
The constraints now call ``budget_reference``, which is the sign-off
helper ``at_mean_arrival`` everywhere except in flat timing, where
``scripts/flat_timing.tcl`` gives the register nearest the mean over
the top's own registers. The flat report prints both means:

=========  ====================================  ===========================  ==========
Corner     Mean over the top's 673 registers     Mean over all 49,105         Difference
=========  ====================================  ===========================  ==========
SS         637.3 ps                              614.8 ps                     22.5 ps
FF         422.9 ps                              410.2 ps                     12.7 ps
=========  ====================================  ===========================  ==========

The cfg_clk registers are all the top's, and both means are equal
(89.3 ps at SS, 53.8 ps at FF). The figures are from ``flat-5``;
``flat-6`` reads 637.5 and 423.1 ps for the top's registers.

3. Tile hold allowance
======================

``write_timing_model`` gives a tile input the same hold constraint
(79.4 ps at FF) with the 5% derates as without them, while the tile
timed alone with the derates needs 91.3 ps: the views are 11.9 ps
short on hold. The top's hold repairs (after the tree, at global route
at FF and at SS, and the hold round after detailed routing) therefore
hold every tile clock pin to 24 ps of hold uncertainty, the clock's
8 ps and 16 ps more: 12 ps for the derates and 4 ps for hold read flat
(``allow_tile_hold_variation`` in ``flow/top/views.tcl``). A pin's
uncertainty replaces the clock's in OpenSTA, which a trial session on
``top-route-9`` showed (a 20 ps pin uncertainty moved the required time
by 12 ps). The sign-off constraints keep the clock's 8 ps.

On ``top-route-9`` with the allowance, 169 tile input pins had negative
hold slack at FF and 431 less than the repair margin of 5 ps. The
repairs of ``top-route-10`` inserted 364 hold buffers after the tree,
7 at global route and 142 after detailed routing, against 12 and 2 in
``top-route-9``.

====================================  ======================  ======================
Top, flow check sessions              top-route-9             top-route-10
====================================  ======================  ======================
own cells, recovered                  7,938                   8,432
SLVT / LVT / RVT, recovered           4.5 / 13.1 / 82.4%      4.2 / 12.2 / 83.5%
leakage at TT, recovered              12.5 uW                 12.5 uW
setup at SS, TT, FF                   +22.5, +123.0, +181.3   +23.4, +127.6, +185.8 ps
hold at SS, TT, FF                    +28.5, +16.1, +6.0      +28.5, +16.0, +7.1 ps
clock spread, tile pins and top regs  26.9 SS, 26.2 FF        25.1 SS, 25.0 FF ps
cell area, utilization                114,240 um2, 75%        114,276 um2, 75%
====================================  ======================  ======================

The hold slacks in this table are those of the sign-off constraints,
without the allowance. The timing group of sign-off on
``top-route-10`` (``top-timing-1``) passed 8 of 8 checks: setup
+23.4 ps, hold +7.0 ps, 12,296 endpoints timed, 17 exceptions over
3,658 endpoints.

4. Results
==========

The worst slack of each group is given in the table below.

=================================  ===============  ===============  ===============
Group                              flat-4           flat-5           flat-6
=================================  ===============  ===============  ===============
func SS, whole design setup, hold  +3.0, +15.2 ps   +3.0, +15.2 ps   +3.0, +15.2 ps
func SS, wrap hop setup            +6.1 ps          +6.1 ps          +6.1 ps
func FF, whole design setup        +192.9 ps        +180.6 ps        +185.2 ps
func FF, whole design hold         -19.6 ps         -6.6 ps          +5.3 ps
func FF, across the tile boundary  -19.6 ps         -6.6 ps          +6.7 ps
func FF, column up hold            +11.9 ps         +11.9 ps         +11.7 ps
shift SS, setup, hold              +365.4, +15.2    not run          +366.4, +15.2 ps
shift FF, setup, hold              +406.4, -19.6    not run          +406.7, +5.3 ps
clock spread SS, FF                73.8, 62.0 ps    73.8, 62.0 ps    71.0, 60.1 ps
=================================  ===============  ===============  ===============

Setup and hold are met flat at SS and FF in both modes in ``flat-6``.
The worst hold at FF (+5.3 ps) is now inside a tile, from
``g_delay[2].held[58]_reg`` to ``g_power[3].u_power.i_top[3]_reg`` of
tiles 11 and 15; the tile alone holds +6.2 ps there. The worst setup at
SS (+3.0 ps) is inside tile 7, into
``g_power[2].u_power.re_im_product[16]_reg``; the tile alone holds
+0.9 ps.

5. Clock spread
===============

The clock spread over every tile's port registers and the top's
registers stays over 30 ps: 71.0 ps at SS and 60.1 ps at FF in
``flat-6``. The tile pins and the top's registers are balanced within
25.1 ps at SS (the top's own check, tile pins with the view's
insertion), but the port registers of one tile (316 of them behind its
data pins) arrive 155.4 to 237.5 ps below its clock pin at SS. The
tile's tree has 25 roots, one for each of its 23 clock gates, the main
one and the input of the gates' enable registers, and its register
latency spans 183.5 to 284.8 ps at SS after the tree stage. A spread
of 30 ps needs a tile tree that balances its port registers within
about 10 ps, which no run has built; it stands in ``signoff/pending``.

6. Not checked
==============

``flat-5`` ran the functional mode only. The three runs ran beside
another flow, so their run times are not those of an idle machine.
