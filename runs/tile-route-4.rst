==========================================
Tile closure with views for flat timing
==========================================

1. Run
======

Run ``tile-w5-r5`` took the tile from synthesis to GDS and views with
``make tile-final tile-final-views`` on 8 threads. The netlist is that
of run ``tile-w5-r4`` (30,089 cells at synthesis, 29,997 placed). Four
changes came from the flat timing of run ``flat-2`` and from the new
clock slew check:

* Each SDC states the clock-path transition limit of 60 ps and the
  data limit of 320 ps, which had lived only in the tree scripts.
* The clock tree stage upsizes every clock driver whose loads exceed
  52 ps at SS on the placement estimate, and splits a net whose largest
  driver still does not meet it, with a buffer halfway to its far
  loads.
* The hold round after routing keeps 10 ps at FF, not 3 ps, because
  hold inside a tile reads a few picoseconds worse in flat timing than
  alone.
* A leakage recovery stage (``flow/tile/recover.tcl``) follows the
  repair rounds, and the final database is built from its result.

The timing views are also written differently (section 4).

2. Clock slew
=============

The clock slew check (``make clock-slew``) on the tile of
``tile-w5-r4`` read 66.5 ps at SS on 11 pins, all inputs of BUFx12f
buffers on the gated branch of ``g_gate[12]`` and on the free register
tree, whose nets run most of the tile's width. Nine drivers took the
next larger size, and three nets were split. The first split placed
its buffer beside the far loads and ran in a loop over pins of one
net, which chained five buffers in front of ``south_out_im[8]_reg``
and gave -60.0 ps of setup at SS at the tree stage. Each net is now
split once per round, halfway along when its far loads lie more than
40 um from the driver. The worst clock pin slew at the tree stage fell
from 68.7 ps to 40.9 ps.

The check on the final layout is given in the table below.

=======  =========================  =========================
Corner   ``tile-w5-r4``             ``tile-w5-r5``
=======  =========================  =========================
SS       66.5 ps, 11 pins over      55.7 ps
TT       58.7 ps                    49.3 ps
FF       59.7 ps                    50.4 ps
=======  =========================  =========================

3. Routing and recovery
=======================

Global routing ended without overflow, and detailed routing with 0
violations after each round. The routed check read +0.9 ps of setup
at SS (the ``up_slip`` output against its budget) and +6.2 ps of hold
at FF. The recovery swapped 3,043 cells from SLVT to RVT, 2,855 from
SLVT to LVT and 893 from LVT to RVT, in 82 s, keeping every endpoint
at 3 ps or at its slack before. The cells left on SLVT are mostly in
the fourth power (879) and the arctangent (589), whose worst paths
have 3.0 ps to spare, and 632 clock tree cells, which the recovery
leaves alone.

The figures before and after the recovery are given in the table
below (``make level-targets`` on the routed and final databases).

==============================  ===================  ===================
Figure                          Routed               Recovered
==============================  ===================  ===================
SLVT, LVT, RVT                  24.6%, 13.5%, 61.9%  6.6%, 19.5%, 73.9%
Leakage at TT                   102.2 uW             52.0 uW
Setup at SS, TT, FF             +0.9, .,  +47.5 ps   +0.9, +32.0, +47.5 ps
Hold at SS, FF                  +13.7, +6.2 ps       +13.5, +6.2 ps
==============================  ===================  ===================

4. Timing views
===============

The views of run ``tile-w5-r4`` were written after an extraction in
memory, which the timer never reads, so they held no wire of the tile.
Their clock tree path at FF read 78.7 to 115.4 ps, where the tile
timed with its SPEF reads 96.4 to 167.3 ps. The views are now written
with the SPEF read back after the constraints, and the clock pin takes
the mean slew of the top's leaf buffers (23, 19 and 17 ps at SS, TT
and FF). The clock tree path reads 163.1 to 242.1 ps at SS and 103.8
to 168.2 ps at FF. ``flow/tile/views_clock.tcl`` reads, under the
views' conditions, the clock arrival at the 352 port registers below
the inputs that the clk port drives: 155.5 to 234.3 ps at SS and
99.4 to 159.5 ps at FF. Flat timing compares its own figures with
these (run record "Flat timing on the recovered levels").

5. Sign-off
===========

Sign-off run ``tile-full-5`` gave SIGNOFF PASS with 28 checks passed,
and run ``tile-full-6`` the same figures, recorded in
``runs/signoff.csv``.
Setup at SS is +0.9 ps (func), hold at FF +6.2 ps, static IR drop
0.26% (1.82 mV) against 0.3%, DRC 0 and LVS clean. Leakage in its
power run is 45.6 uW at TT.

6. Not checked
==============

The 10 ps hold margin at FF was set in the round after routing; the
slow round that follows took it to 6.2 ps, and no round restores it.
