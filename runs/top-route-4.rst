==========================================
Top routing on the signed-off tile
==========================================

1. Runs
=======

Three runs routed the top on the tile of run ``tile-w5-r4``, with
``make top-route`` or ``make top-final`` on 6 threads. Runs
``top-route-4`` and ``top-route-5`` held the placed tile's views
(``build/fafnir_tile/views/fafnir_tile.lef`` and its Liberty files,
named on the make command line) to try the new stages while the tile
was routed; run ``top-route-6`` holds the views of the routed tile. Each
changed the flow as follows:

* ``scan_en`` gets its port buffer by ``insert_buffer`` at placement,
  since ``buffer_ports`` skips an input under case analysis.
* In the functional mode ``scan_out`` is bounded by one core period
  with nothing outside, since the chip samples it only in the shift
  mode; the nominal 50 ps had left ``scan_out[3]``, at the far end of
  the column, 14.8 ps short at placement (``top-route-4``).
* Hold is repaired at SS too on global route parasitics, with
  ``scan_en`` freed of its case analysis, for the shift mode's hold
  into the SE pins (-55 ps at SS in run ``top-route-3``).
* After detailed routing, a round at SS balances the clock tree again
  on extracted parasitics and repairs slews and setup (by sizing), and
  a round at FF repairs hold. Each round routes the whole top again on
  its guides. These rounds have a content stamp of their own
  (``flow/top/route_eco.tcl``).

2. Trial runs on the placed tile's views
========================================

The clock tree stage of ``top-route-4`` stopped in its check session:

.. code-block:: text

   Error: cts.tcl, 368 tile g_tile\[0\].u_tile is not fed by an equalizer lane

Hold repair had put more buffers on the equalizer lane into tile 0 than
the four hops that ``column_tiles`` followed back to the port. It now
follows sixteen.

Detailed routing of ``top-route-4`` then stopped in pin access:

.. code-block:: text

   [ERROR DRT-0073] No access point for g_tile\[11\].u_tile/sym_out[0] (fafnir_tile).
   [ERROR DRT-0073] No access point for g_tile\[0\].u_tile/sym_out[0] (fafnir_tile).

The placed tile's abstract had obstructions from (0, -0.811) to
(188.324, 37.8) um, past the tile's 186.57 um width, because the view
session built a temporary clock tree whose buffers are not legalized
before it wrote the abstract. The abstract is now written before that
tree, and its obstructions match the outline.

Run ``top-route-5`` routed clean (+61.9 ps of setup at SS, +12.6 ps of
hold at SS after the first detailed route) and was stopped in its first
repair round, to route the top on the routed tile's views instead. Its
first routed clock spread 31.8 ps at SS (tile pins and top registers),
against 20.1 ps at the clock tree stage.

3. Clock balance after routing
==============================

In ``top-route-6`` the first detailed route spread the clock 35.5 ps at
SS. Most of it was one register of the strip tap, 22 ps before the rest
of its 601 registers, and a 29.4 ps spread of the tile pins:

.. code-block:: text

   group                                pins    min ps    max ps    spread
   tiles                                  16     322.6     352.0      29.4
   registers                             705     470.1     505.6      35.5
   clk_tap_strip                         601     470.7     501.7      30.9

The round at SS now moves the earliest effective arrival (a tile pin
plus the tile's insertion from its view, or a top register) until no
move narrows the spread: a lone early register gets a delay buffer of
its own, a register tap one after it, and a tile leaf the size that
lifts its pin with the narrowest spread. Leaf sizes do not order by
delay here (BUFx6f was 6 ps faster than BUFx8 on leaf 14), so each
size is tried. A first version that tried only the next weaker size
stopped after one change. The round made ten changes:

.. code-block:: text

   clock: 10 changes to the routed tree, spread 23.5 ps

Its delay buffers, placed with a free site on each side as the tile's
rounds do, failed the placement check in the channels (DPL-0011), so
the top's rounds place new cells without padding.

4. Sign-off and flat timing of top-route-6
==========================================

``signoff run signoff/fafnir_cpr.toml`` on ``top-route-6`` (run
``top-full-2``) passed every check but ``sdc``, where the functional
``scan_out`` budget of 0 ps is refused, and failed elsewhere only on
pending rows of items that now pass (slews, the ``scan_en`` port
buffer, setup at SS, setup and hold in the shift mode, the tile's
level). Its figures: setup +33.8 ps at SS, hold +2.3 ps at FF, static
drop 1.32%, DRC 0, LVS clean.

.. code-block:: text

   FAIL  sdc  20 of 21 items passed
         fail output_delay/func: scan_out[0], scan_out[1], scan_out[2] and 3 more: [0, 0] ns against the mean clock arrival at SS (max above 0)

The functional ``scan_out`` budget is now 20 ps, which reran the top
from synthesis (``top-route-7``).

Flat timing of ``top-route-6`` with the tile's final netlist and
parasitics in every copy read hold at FF 28.0 ps short in the shift mode
(the functional sessions failed on reading the SDC while it was being
rewritten). The path runs from the per-tile reset register of the top
into the tile's ``rst_q_reg``:

.. code-block:: text

   321.4 ^ g_tile[1].tile_reset_n_reg/CLK (SDFHx1_ASAP7_75t_L)
   374.7 v g_tile[1].u_tile/rst_q_reg/D (SDFHx1_ASAP7_75t_L)
   412.9 ^ g_tile[1].u_tile/rst_q_reg/CLK (SDFHx1_ASAP7_75t_L)
   -28.0   slack (VIOLATED)

The tile's timing view gives its clock tree path at FF as 97.1 ps,
while flat timing, with the top's leaf driving the tile's clock pin,
reaches ``rst_q_reg`` 144 ps after the pin; the top, on the views, read
this hold as met. The round at FF now puts four BUFx2 before each
tile's ``rst_n`` (about 45 ps at FF).

5. Results
==========

The flow's figures of ``top-route-6`` and ``top-route-7`` are given in
the table below; ``top-route-7`` differs by the 20 ps functional
``scan_out`` budget, which reran it from synthesis, and the reset hold
buffers of its round at FF.

========================================  ======================  ======================
Figure                                    top-route-6             top-route-7
========================================  ======================  ======================
setup WNS at SS, placed                   -1.1 ps                 +2.8 ps
wrap, straddle hops at placement          +214.2, +192.3 ps       +213.2, +196.6 ps
up, down hops at placement                +200.2, +244.9 ps       +201.0, +249.6 ps
setup, hold at SS, clock tree stage       +43.6, +28.5 ps         +46.8, +29.8 ps
hold at FF, clock tree stage              +6.6 ps                 +6.1 ps
global route overflow                     0                       0
setup at SS after global route repair     +30.8 ps                +15.2 ps
first detailed route                      2,267 to 0, 15 min      2,242 to 0, 15 min
setup, hold at SS, first route            +55.2, +5.4 ps          +47.8, +27.4 ps
clock spread at SS, first route           35.5 ps                 35.0 ps
round at SS                               10 clock changes        8 clock changes,
                                          (first version: 1),     8 buffers on 5 slew
                                          14 buffers on 10 slew   nets
                                          nets
round at FF                               8 hold buffers          7 hold buffers, 64
                                                                  reset hold buffers
setup at SS, FF, routed                   +33.8, +205.4 ps        +61.7, +160.5 ps
hold at SS, FF, routed                    +28.7, +2.8 ps          +29.4, +3.0 ps
clock spread at SS, FF, routed            22.7, 28.3 ps           25.3, 26.7 ps
slews over 320 ps at SS                   0                       2 (332.1, 326.1 ps)
========================================  ======================  ======================

In ``top-route-7`` the round at FF routed two column repeater nets
again after the round at SS had repaired their slews. Swapping their
drivers (BUFx16f) to SLVT in a trial session brought one to 317.1 ps
and left the other at 322.9 ps, so the fix needs new wire: the rounds
are to run hold at FF first and the slew repair last.

A first run of the round at SS on ``top-route-7`` stopped with
``Ambiguous command name "un"`` at line 186 of
``flow/top/route_eco.tcl``, because the script was edited, to add the
reset hold buffers, while that session was reading it. The round was
run again from the first route.

6. Sign-off of top-route-7
==========================

The first whole run on ``top-route-7`` (``top-full-3``) was ended by
the kernel for memory after 223 s, while the four flat timing sessions
ran alongside it (``Out of memory: Killed process 30771 (python3)``),
and gave no verdict. Run alone with ``--record`` (``top-full-4``) it
gave:

.. code-block:: text

   OPEN  electrical   9 of 13 items passed, 137 s
         fail slew/func/SS: 2 pins over; worst wire4366/A 0.3321 ns (at most 0.32), wire4357/A 0.3261 ns (at most 0.32) [open: ...]
         fail slew/func/TT: 1 pins over; worst wire4366/A 0.3228 ns (at most 0.32) [open: ...]
   PASS  drc          3 of 3 items passed, 1023 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN fafnir_cpr (not signed off): 28 passed; open: electrical

Its figures: setup +63.2 ps at SS, +125.2 ps at TT, +161.9 ps at FF;
hold +29.4 ps at SS and +1.8 ps at FF in both modes; shift setup
+367.2 ps at SS; static drop 1.32% (VSS, 9.24 mV) and 1.23% (VDD);
DRC 0 judged markers; LVS clean (traced); mean clock arrival at the
port registers 494.7 ps at SS and 347.0 ps at FF; port register skew
20.3 ps; die 199.530 x 775.980 um (154,831 um2).
