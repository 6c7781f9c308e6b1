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

The figures of ``top-route-6`` are given in the table below (flow
checks; the sign-off figures are in the record of the sign-off run).

========================================  ==============================
Figure                                    top-route-6
========================================  ==============================
setup WNS at SS, placed                   -1.1 ps (TNS -2.6 ps)
hops at placement                         wrap +214.2, straddle +192.3,
                                          up +200.2, down +244.9 ps
setup and hold at SS, clock tree stage    +43.6 ps, +28.5 ps
hold at FF, clock tree stage              +6.6 ps
global route overflow                     0
setup at SS after global route repair     +30.8 ps
first detailed route                      2,267 violations to 0, 15 min
setup and hold at SS, first route         +55.2 ps, +5.4 ps
round at SS                               10 clock changes, 14 buffers
                                          on 10 slew nets, 1 resize
setup and hold at FF after it             +205.0 ps, 0.0 ps
round at FF                               8 hold buffers
========================================  ==============================
