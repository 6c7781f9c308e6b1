==========================================
Port register clock and the flat spread
==========================================

1. Aim
======

Flat timing reads the spread of the clock over every tile's port
registers and the top's registers, and found 71.0 ps at SS and 60.1 ps
at FF in release 1.0 (run ``flat-7``) against 30 ps. The causes are in
the run record "Tile clock tree and the flat spread": a split buffer of
the tile's slew repair ahead of six of its sixteen leaves, the top's
registers balanced to the midpoint of the tile view's clock path, and
the tile pins 17.7 ps apart at SS. This record gives the three changes
of the flow and the runs that tried them.

2. Tile: split buffer and port register delays
==============================================

The tree stage was probed on the placed database of ``tile-w5-r5``, and
the groups of port registers on each clock net were read on the
placement estimate at SS against the mean register arrival (213.2 ps).
Every group stood within -12 and +9 ps of it but the six leaves behind
the split buffer ``clkbuf_split_1902``, whose 72 port registers stood
+33 to +37 ps after it.

Three forms of the balance were tried, each a run of the tree stage:

==========================================================  ============================  ==========
Form                                                        Port registers at the stage   Kept
==========================================================  ============================  ==========
none (``tile-w5-r5``)                                       201.3 to 250.7 ps             .
every group to the mean: early ones delayed, late ones up   205.7 to 285.3 ps             no
the same after the split buffer moved up a level            not finished, stopped         no
split buffer up, then delays only, to the latest less 4 ps  216.1 to 230.4 ps             yes
the same, no buffer past the latest (``tile-w5-r7``)        212.2 to 227.3 ps             yes
==========================================================  ============================  ==========

A late group's buffer hangs on a net up the tree, so every such buffer
delayed every register below that net, the groups that had been moved
first too: the sym_out registers behind ``g_gate[23]``, 3 to 4 ps late
at the start, ended 46 to 60 ps late behind five buffers on the clock
gate's output. The split buffer, moved up to the input net of the
branch's driver in the size that brings its registers nearest the mean
(BUFx12f), took its 72 registers from +35.7 to +5.8 ps. The delays then
need 25 buffers on 40 groups, each sized among BUFx2 to BUFx12f.

Run ``tile-w5-r7`` rebuilt the tile from its tree stage with both steps
(``make tile-final tile-final-views`` on 6 threads), and sign-off run
``tile-full-8`` judged and recorded it:

=========================================  ==================  ==================
Figure                                     tile-w5-r5          tile-w5-r7
=========================================  ==================  ==================
port registers at the tree stage, SS       201.3 to 250.7 ps   212.2 to 227.3 ps
setup at SS after the tree stage           +0.1 ps             -1.8 ps
setup at SS, TT, FF, recovered             +0.9, +32.0, +47.5  +2.9, +36.8, +53.7 ps
hold at SS, TT, FF, recovered              +13.5, +11.3, +6.2  +5.1, +7.6, +8.3 ps
leakage at TT, recovered                   52.0 uW             54.4 uW
cell area (sign-off)                       4,211.5 um2         4,205.5 um2
port registers' mean arrival, view, SS     170.5 to 221.5 ps   180.6 to 199.7 ps
port registers' mean arrival, view, FF     108.1 to 152.5 ps   114.4 to 136.7 ps
port registers' mean, SS                   189.4 ps            190.3 ps
port registers' mean, TT                   146.7 ps            147.5 ps
port registers' mean, FF                   124.3 ps            125.3 ps
sign-off                                   SIGNOFF PASS        SIGNOFF PASS, 26 passed
=========================================  ==================  ==================

The view figures are read by ``flow/tile/views_clock.tcl`` on the final
netlist and SPEF with 23 ps (SS) and 17 ps (FF) at the clock pin. At FF
the free registers' tree stands 10 to 20 ps after the gated trees (the
sym_out groups behind ``g_gate[23]`` at 114.6 to 117.3 ps, the free
leaves at 127.7 to 136.7 ps), where at SS they stand within 8 ps: the
balance is made at SS alone, and the free tree, with more wire, speeds
up less from SS to FF than the clock gates' trees.

3. Top: tree, taps and routed sizing
====================================

The new tree (section 12 of the implementation notes) was built on the
placed top of release 1.0 with the release tile's views (run
``top-route-12``), and the tree, local and balance steps read at SS on
the placement estimate:

==============================================  ==============  ==============
Figure, SS, placement estimate                  top-route-10    top-route-12
==============================================  ==============  ==============
tile pins, least to most                        427.9 to 437.8  419.3 to 421.9
tile pins' spread                               10.0 ps         2.6 ps
top registers' spread                           18.7 ps         11.1 ps
==============================================  ==============  ==============

Routed, the two halves of the tree came out 8 ps apart (tiles 1, 3, 5
and so on at 371.3 to 375.9 ps, the others at 379.5 to 383.6 ps): the
half below the node above tile 7 runs a pitch more wire across the
column, the other a pitch more along it, on other layers. The routed
balance of release 1.0 made no change on it, since it only lifts the
earliest arrival and stopped at a register tap. Sizing the two nodes
below the root, the leaves, the taps and their delay buffers first
took, on the same routed database, the tile pins from 12.3 to 4.0 ps
and the effective spread from 19.7 to 15.1 ps (a session on
``routed_first`` of ``top-route-12``; the run was stopped in its repair
rounds, since its tile was the old one).

On the tile of ``tile-w5-r7`` the top was placed again (run
``top-route-13``). One tap's group spread 68.6 ps at the balance step:
``g_tile[2].tile_valid_reg`` stands in the west side strip, 100 um from
its tap at the centre, behind three buffers of the slew repair. Taps of
their own for the registers more than 50 um west or east of the centre
took the top's registers to 8.4 ps and the effective spread to 9.2 ps
on the same placement, and the run was stopped at global route for
that change.

4. Top and flat timing on the new tile
======================================

Run ``top-route-14`` built the top on the views of ``tile-w5-r7`` from
its tree stage (``make top-final top-route``, 8 threads). Its routed
balance round first stopped on a legalization error (DPL-0033): the
sizing had grown delay buffers that are fixed in place (FIRM) and so
kept their overlaps. The round's legalization now frees the resized
clock cells and fixes them again after it, and the run went on from
that round. Run ``flat-9`` timed it with sixteen copies of the tile
(``make flat-timing``).

=========================================  ==================  ==================
Figure                                     top-route-10        top-route-14
=========================================  ==================  ==================
top, setup at SS, TT (routed, views)       +23.4, +127.7 ps    +14.8, +145.3 ps
top, hold at FF (routed, views)            +7.0 ps             +2.2 ps
tile pins at SS, least to most             425.0 to 442.7 ps   371.7 to 379.6 ps
tile pins at FF, least to most             287.7 to 302.3 ps   249.7 to 258.2 ps
top's registers at SS                      620.2 to 642.3 ps   562.5 to 574.3 ps
top's registers at FF                      413.2 to 426.8 ps   369.0 to 385.0 ps
top's own cells, SLVT, RVT                 8,432, 4.2%, 83.5%  9,478, 5.9%, 82.8%
top's leakage at TT, recovered             12.5 uW             17.4 uW
=========================================  ==================  ==================

The top's own cells grew by the register taps' delay buffers (287 at
the tree stage against 136), in SLVT like the rest of the tree.

=========================================  ==================  ==================
Flat timing                                flat-7 (release)    flat-9
=========================================  ==================  ==================
clock spread at SS                         71.0 ps (FAIL)      27.5 ps
clock spread at FF                         60.1 ps (FAIL)      30.2 ps (FAIL)
port registers, mean arrival, SS           594.7 to 665.7 ps   551.4 to 578.9 ps
top's registers, mean arrival, SS          624.0 to 641.4 ps   561.2 to 573.2 ps
port registers, mean arrival, FF           395.4 to 455.5 ps   364.0 to 394.2 ps
top's registers, mean arrival, FF          414.5 to 425.9 ps   367.9 to 382.6 ps
setup at SS, func                          +3.0 ps             -15.5 ps (FAIL)
wrap hop setup at SS                       +6.1 ps             -15.5 ps (FAIL)
hold at FF, func and shift                 +5.3 ps             +2.0 ps
misses, func SS, func FF, shift SS, FF     .                   3, 1, 0, 1
=========================================  ==================  ==================

The spread is met at SS and misses by 0.2 ps at FF, where it is the
tiles' own: the port registers span 30.2 ps and the top's registers
stand inside them. Each tile's port registers span 22.3 ps at FF in its
view (section 2), against 19.1 ps at SS, and the tile pins 8.5 ps.

The wrap hop, from tile 0's ``north_out_re[12]`` register to tile 15's
``south_b_re[12]`` register, misses setup by 15.5 ps at SS in flat
timing, where the top's own session on the views gives the same path
+14.8 ps, its worst. Both agree on the launch: the data leaves tile 0 at
718.2 ps on the view and 720.0 ps flat, and reaches tile 15's pin at
1,336 ps in both. They differ on the capture: the view gives the pin
a setup time of 116.5 ps against the tile's clock pin, where flat
timing, from the capture register's clock path (176.8 ps below the pin,
derated early, through the clock gate ``g_gate[6]`` and the port
register buffer ``clkbuf_port_908``) less the data path inside the
tile and the register's setup (90.8 ps, derated late), gives 86.0 ps:
30.5 ps apart. The tile alone under the view's conditions (its
constraints without the port driver, 23 ps at the clock pin, its SPEF)
gives the same path 54.4 ps of data inside the tile and the capture
clock 178.3 ps below the pin with the derates, 51.8 and 187.7 ps
without them, which makes the view's 116.5 ps (187.7 - 51.8 - 19.3).
Flat timing takes 71.5 ps for the same data path, because the top's
repeater gives the pin 36.6 ps of slew, where the view's session gives
the data pins none, and derates the capture clock early and the data
late: 17 ps of the difference come from the data pins' slew and about
13 ps from the derates, which the views lack. Run ``flat-8`` missed the
same hop by 19.7 ps on the trial tile with a clock buffer every 20 um;
in release 1.0 the hop kept +6.1 ps flat, with more slack in the top's
own session.

5. Sign-off of the new levels
=============================

Sign-off run ``tile-full-8`` (``--record``) gave SIGNOFF PASS on
``tile-w5-r7`` with 26 checks passed, and ``top-full-10`` on
``top-route-14`` with 28 passed, the lock not compared in that checkout
(7 and 23 minutes); their figures are in ``runs/signoff.csv``: the
top's cell area rose from 1,084.7 to 1,180.1 um2 for the taps' delay
buffers, its power from 351.3 to 353.9 mW, its setup and hold slack
fell to +14.8 and +2.2 ps. Run ``targets-2``
read the Vt mix on the final databases: tile SLVT 7.6% and RVT 73.4%,
top 5.9% and 82.8%, top leakage 17.4 uW at TT; the whole block draws
887.3 uW at TT (16 x 54.4 + 17.4), against 844.5 uW in release 1.0.

6. Views with the data pins' slew and a setup allowance
=======================================================

The tile's views of ``tile-w5-r7`` were written again with the mean
slew that the top's drivers give the tiles' input pins (27.5, 18.7 and
14.3 ps at SS, TT and FF on ``top-route-14``; 28, 19 and 14 ps set), and
every setup repair of the top now holds the tile clock pins to 16 ps
more setup uncertainty than the clock's 25 ps (13 ps for the derates
inside the two tiles of a hop, 4 ps for the data pins' slew above the
mean). The view's setup time at tile 15's ``south_in_re[12]`` fell from
116.5 to 106.7 ps at SS, and its hold time from 180.4 to 170.6 ps. Run
``top-route-15`` built the top on those views from its floorplan
(10 threads), and run ``flat-10`` timed it:

=========================================  ==================  ==================
Figure                                     top-route-14        top-route-15
=========================================  ==================  ==================
top, setup at SS, TT (routed, views)       +14.8, +145.3 ps    +12.7, +138.4 ps
top, hold at FF (routed, views)            +2.2 ps             +5.5 ps
top, spread at SS, FF (routed, views)      12.4, 16.1 ps       11.6, 16.5 ps
top's leakage at TT, recovered             17.4 uW             17.2 uW
flat clock spread at SS                    27.5 ps             25.3 ps
flat clock spread at FF                    30.2 ps (FAIL)      28.5 ps
flat setup at SS, func (wrap hop)          -15.5 ps (FAIL)     -9.6 ps (FAIL)
flat hold at SS, FF                        +8.5, +2.0 ps       +8.7, +5.4 ps
misses, func SS, func FF, shift SS, FF     3, 1, 0, 1          3, 0, 0, 0
=========================================  ==================  ==================

The spread is met at SS and FF and hold at both, in both modes. The
wrap hop still misses setup by 9.6 ps at SS in the functional mode,
where the top's own session on the views gives +12.7 ps: the allowance
of 16 ps left the top's repair, which sizes only after routing, 3.3 ps
short of it, and flat timing reads the hop a further 6.3 ps worse than
the views with the allowance. The figures of this run were not recorded
in ``runs/signoff.csv``, and no sign-off run was made on it.

7. What remains
===============

* FF spread: met in ``flat-10`` with 1.5 ps to spare. The tile's port
  registers are balanced at SS alone and span 22.3 ps at FF, since the
  free registers' tree speeds up less from SS to FF than the clock
  gates' trees; a pass read at FF, or delay buffers whose SS to FF ratio
  matches the free tree's, would widen the margin.
* Wrap hop: 9.6 ps short at SS in flat timing. The column's repeaters
  on that hop need repair with the allowance before detailed routing,
  where the top may still buffer, or the allowance met at the tree
  stage with margin; the views' remaining 6 ps against flat timing on
  that path are not traced.
* Record the present levels in ``runs/signoff.csv`` (``top-route-15``
  is not recorded) before a clean run.
* A new clean ``make signoff`` and release runs once flat timing passes.
