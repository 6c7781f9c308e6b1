==========================================
Flat timing on the recovered levels
==========================================

1. Run
======

Run ``flat-3`` timed the routed and recovered top of run
``top-route-8`` with sixteen copies of the recovered tile of run
``tile-w5-r5`` as one design in sta, in the functional mode at SS and
FF (two sessions of ``scripts/flat_timing.tcl``). The top was built on
the tile's new timing views, which carry the tile's wires and the top's
clock pin slew (run record "Tile closure with views for flat timing").
The shift mode was not run on this pair. Run ``flat-4`` timed the top
of run ``top-route-9`` (a trunk buffer in every channel) with the same
tile in both modes at SS and FF, four sessions.

2. Views against flat timing
============================

The clock arrival below the inputs that each tile's ``clk`` port drives
is compared in the table below: in flat timing over the sixteen tiles,
and in the tile alone under the conditions of its timing view
(``flow/tile/views_clock.tcl``), at the port registers behind the data
pins.

=================================  =============  =============  =============  =============
Clock inputs to port registers     SS early       SS late        FF early       FF late
=================================  =============  =============  =============  =============
tile alone, view conditions        155.5 ps       234.3 ps       99.4 ps        159.5 ps
flat, sixteen tiles                155.4 ps       236.8 ps       99.2 ps        161.1 ps
difference                         -0.1 ps        +2.5 ps        -0.2 ps        +1.6 ps
=================================  =============  =============  =============  =============

The clock arrival of the views agrees with flat timing within 2.5 ps.
The views of run ``tile-w5-r4`` gave a clock tree path of 97.1 ps at
FF against 144 to 159 ps flat, because they held no wire of the tile.

3. Results
==========

The worst slack of each group is given in the table below.

=================================  ==================  ==================
Group                              func SS             func FF
=================================  ==================  ==================
whole design, setup and hold       -10.5, +15.3 ps     +196.1, -12.9 ps
across the tile boundary           -10.5, +24.1 ps     +196.1, -12.9 ps
column up, setup and hold          +142.9, +41.5 ps    +456.4, +12.1 ps
column down, setup and hold        +139.1, +145.2 ps   +458.2, +66.9 ps
wrap hop, setup and hold           -10.5, +520.2 ps    +296.7, +302.3 ps
straddle, setup and hold           +164.6, +86.7 ps    +482.7, +65.1 ps
clock spread, port and top regs    66.4 ps             59.2 ps
=================================  ==================  ==================

The worst slacks of run ``flat-4`` are given in the table below. The
setup miss of ``flat-3`` is gone: the top of ``top-route-9`` kept
22.4 ps of setup at SS, where that of ``top-route-8`` kept 18.8 ps.

=================================  ==============  ==============  ==============  ==============
Group                              func SS         func FF         shift SS        shift FF
=================================  ==============  ==============  ==============  ==============
whole design, setup                +3.0 ps         +192.9 ps       +365.4 ps       +406.4 ps
whole design, hold                 +15.2 ps        -19.6 ps        +15.2 ps        -19.6 ps
wrap hop, setup                    +6.1 ps         +308.1 ps       met             met
column up and down, hold           +41.3 ps        +11.9 ps        met             met
clock spread, port and top regs    73.8 ps         62.0 ps         73.8 ps         62.0 ps
=================================  ==============  ==============  ==============  ==============

Against the tile alone under the views' conditions, the clock arrival
below the tiles' clock inputs read 155.4 to 237.5 ps at SS and 99.2 to
161.3 ps at FF in ``flat-4``, within 3.2 ps of the views.

4. Misses
=========

Three misses remain in ``flat-3`` and two in ``flat-4``.

The hold miss at FF of ``flat-3`` is an equalizer input into tile 1,
through the seven hold buffers of the tile's own repair (in ``flat-4``
the same register of tile 3, by 19.6 ps):

.. code-block:: text

   flat:  371.4  clock network delay (input reference)
          469.5  g_tile[1].u_tile/g_power[3].u_power.i_top[0]_reg/D
          482.5  data required time                 -12.9 slack
   top:   387.0  clock network delay (input reference)
          391.6  g_tile[1].u_tile/clk + hold constraint  +13.8 slack

Two effects add up to the 26.7 ps between the two. The input budget
counts from the register nearest the mean clock arrival, and the flat
session takes that mean over every register, those inside the tiles
included, where the top's own session, as sign-off does, skips the
tiles: the reference stands 15.6 ps earlier flat. The timing view
holds no on-chip variation: ``write_timing_model`` gave the same hold
constraint (79.4 ps) with the 5% derates as without them, while the
tile alone, derated, needs 91.3 ps, so the view is 11.9 ps short.

The setup miss at SS is the wrap hop from tile 0's ``north_out`` to
tile 15's ``south_in``. Its two tile ends are timed on the views at
nominal delay, so the hop loses the 5% derates of both tiles' clock and
data paths in flat timing, about as much as the top held in hand.

The clock spread over every tile's port registers and the top's
registers is 59 to 66 ps against 30 ps. The top's own registers and
the tile clock pins are balanced within 20 ps, but the tile's own port
registers arrive over 79 ps at SS below its clock pin (155.5 to
234.3 ps), which the tile's sign-off allows (every port register
within 5% of the period of the mean). A spread of 30 ps needs a tile
tree that balances its port registers, which this run does not have.

5. Not checked
==============

The shift mode was not timed flat on this pair. The two sessions ran
beside other flows, with two threads each.
