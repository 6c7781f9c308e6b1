==========================================
Wrap hop repeaters
==========================================

1. Cause
========

In flat timing of the tile of run ``tile-w5-r7`` and the top of run
``top-route-15`` (run ``flat-10``), the wrap hop from tile 0's
``north_out`` registers to tile 15's ``south_b`` registers missed setup
by 9.6 ps at SS in the functional mode. Its worst path, from
``north_out_im[16]``, is given in the table below: the top's part of it
is six buffers over about 715 um of column, from tile 0 at the north to
tile 15 at the south (delays from flat timing at SS).

==============  =========  =============  ============  ========
Cell            Type       Position, um   M7 before     Delay
==============  =========  =============  ============  ========
wire4683        BUFx16f    54.4, 614.5    140.0 um      105.2 ps
wire4682        BUFx16f    55.8, 382.1    232.1 um      184.4 ps
place4304       BUFx5      57.2, 187.1    194.8 um      146.4 ps
place4303       BUFx3      52.4, 91.8     93.7 um       78.3 ps
place4302       BUFx3      54.8, 44.3     47.4 um       55.1 ps
place4301       BUFx3      56.0, 1.9      41.7 um       40.5 ps
==============  =========  =============  ============  ========

The delay of each cell includes the wire before it, the M7 length
of which is read from the routed database; each net has under 10 um
on other layers. The chain was in
place after the top's placement: the placement repair buffered the hop
for its slack with ideal clocks, +151.8 ps then, and the later repairs
only sized it. The spans of 232 and 195 um behind BUFx16f drivers cost
the hop about 600 ps from pin to pin, where the cycle leaves it less
than 560 ps after the two tiles' own paths and the clock skew between
two tiles far apart in the tree. The placement estimate on M7 of the
same routed layout gives the hop's worst path +73.7 ps, and the routed
parasitics +12.7 ps: the estimate does not see the routed wire's extra
capacitance (46.8 fF on the 232 um span with its load, about
0.19 fF/um against the estimate's 0.147), so the repairs saw no need to buffer the hop anew.

2. Probe
========

A repeater can only stand in the channels between tiles, at the tile
pitch of 47.52 um. On the final database of ``top-route-15``, the
buffers of the 37 wrap nets (247 of them) were taken out, evenly spaced
repeaters put in the channels in line with each sink pin, and the hop
timed under the placement estimate on M7 at SS (run ``wrap-probe-1``,
probe scripts outside the repository; the procedure is
``flow/top/wrap_repeaters.tcl``). The results are given in the table
below, against +73.7 ps for the repair's buffers under the same
estimate.

=============  =================  ====================  ===========  ==========
Repeater       Channels           Repeaters, 37 nets    Worst slack  Mean slack
=============  =================  ====================  ===========  ==========
BUFx4f         every one          555                   +48.3 ps     +65.1 ps
BUFx6f         every one          555                   +125.8 ps    +138.3 ps
BUFx6f         every second       259                   +225.9 ps    +267.8 ps
BUFx8          every second       259                   +170.7 ps    +209.1 ps
BUFx12f (RVT)  every second       259                   +176.3 ps    +229.1 ps
BUFx12f        every second       259                   +263.1 ps    +300.2 ps
BUFx12f        first, then 2nd    296                   +267.7 ps    +282.9 ps
BUFx16f        every second       259                   +241.4 ps    +279.8 ps
BUFx12f        every third        185                   +281.8 ps    +318.9 ps
BUFx16f        every third        185                   +230.9 ps    +293.2 ps
BUFx16f        first, then 3rd    222                   +293.2 ps    +309.8 ps
=============  =================  ====================  ===========  ==========

Repeaters are LVT unless named. "First, then 2nd" puts one in the first
channel south of tile 0 and then one in every second channel, so that
tile 0's output drives one pitch of wire, not two. Every third channel
gave the most slack under the estimate, but the routed wire has more
capacitance than the estimate, which favors the shorter span; BUFx12f
in the first and every second channel was taken, with 194 ps more slack
than the repair's buffers under the same estimate.

3. Flow
=======

The top's placement puts the repeaters on the wrap hop after global
placement and before the placement repair (``wrap_repeaters
BUFx12f_ASAP7_75t_L 2 0`` in ``flow/top/place.tcl``): it takes out any
buffer on the 37 nets, which must each be one chain of buffers from
tile 0's ``north_out`` pin to tile 15's ``south_in`` pin (it stops
otherwise), and places eight repeaters on each. The tree stage's setup
repair no longer removes buffers (``-skip_buffer_removal``, as the
global route's repair already did), so the repeaters stay; repair may
still size them, and the leakage recovery may swap them to RVT.

4. Results
==========

Run ``top-route-16`` rebuilt the top from its placement on the tile of
run ``tile-w5-r7`` (10 threads). The placement took out 150 buffers on
the 37 wrap nets and placed 296 repeaters; the hop's placed slack with
ideal clocks went from +151.8 to +357.4 ps, and the other placed
figures are those of ``top-route-15``. The tree's figures are
those of ``top-route-15`` within 1.5 ps at every tap. Sign-off run
``top-full-11`` on it gave SIGNOFF PASS, 28 passed, and wrote its
figures to ``runs/signoff.csv`` (--record). Run ``flat-12`` timed it
flat with sixteen copies of the tile. The figures are given in the
table below.

=========================================  ==================  ==================
Figure                                     top-route-15        top-route-16
                                           (flat-10)           (flat-12)
=========================================  ==================  ==================
top, setup at SS, TT (routed, views)       +12.7, +138.4 ps    +15.2, +137.8 ps
top, hold at FF (routed, views)            +5.5 ps             +0.7 ps
top, spread at SS, FF (routed, views)      11.6, 16.5 ps       11.4, 16.4 ps
top, cell area                             not recorded        1,168.8 um2
top, wire length                           not recorded        167,703 um
top's leakage at TT, recovered             17.2 uW             17.2 uW
flat setup at SS, func                     -9.6 ps (FAIL)      +2.3 ps
flat wrap hop setup at SS                  -9.6 ps (FAIL)      +62.7 ps
flat hold at SS, FF                        +8.7, +5.4 ps       +8.7, +0.2 ps
flat clock spread at SS, FF                25.3, 28.5 ps       25.3, 28.5 ps
misses, func SS, func FF, shift SS, FF     3, 0, 0, 0          0, 0, 0, 0
=========================================  ==================  ==================

Flat timing passes in both modes at SS and FF. The worst setup path
at SS is now ``scan_out[2]`` in the functional mode (+2.3 ps), from
the last register of scan chain 2 in tile 15 to the port at the north
edge, which the mode budgets at a nominal 20 ps outside; next come the
tile's own paths from ``cosine`` to the derotators (+3.0 ps; +2.9 ps in
the tile's own sign-off). The worst hold at FF is +0.2 ps, from the
top's reset pipeline register beside tile 7 to the one beside tile 9
(+0.7 ps in the top's own session).

5. Flat timing reads its parasitics in full
===========================================

The first flat timing of ``top-route-16`` (run ``flat-11``) read the new netlist with the
parasitics of ``top-route-15``, since ``make top-final`` had not run the
route checks that write them; it gave a spread of 33.3 ps and a setup
miss of 36.4 ps, with no message. ``scripts/flat_timing.tcl`` now reads
the annotation report after the SPEF files and fails where a driver
with a load has no parasitics, or where any is annotated in part.
On that stale pair (func, SS) it failed: 648 drivers with a load
unannotated and 1,422 in part. On the matching pair it passed: 4,334
drivers unannotated, none with a load (the tiles' dummy clock loads
and the unused inputs ``cfg_wdata[31:2]``), none in part.

6. Tile clock arrival, flat against the views
=============================================

``make view-against-flat`` (``scripts/view_against_flat.tcl``, a report
with no limit) reads, in the flat design of ``flat-12``, the clock
arrival at each tile's port registers below the arrival at the top's
leaf that drives the tile's clock pin, and sets it beside the figures
that the tile's views were written with (run ``view-flat-1``). The
views were written at a clock pin slew of 23 ps at SS and 17 ps at FF;
flat timing gives the tiles 22.9 to 54.9 ps. The figures are given in
the table below (the views count 352 port registers, the flat report
the 316 at the ends of tile 0's pins).

=====================================  ====================  ====================
Figure                                 SS                    FF
=====================================  ====================  ====================
view, least to most                    180.6 to 199.7 ps     114.4 to 136.7 ps
view, mean                             190.3 ps              125.3 ps
flat, least over the tiles             182.9 to 186.2 ps     116.6 to 118.1 ps
flat, most over the tiles              202.0 to 205.2 ps     138.7 to 140.2 ps
flat, mean over the tiles              192.2 to 195.5 ps     127.6 to 129.1 ps
flat mean less the view's mean         +1.9 to +5.2 ps       +2.3 to +3.8 ps
=====================================  ====================  ====================

Flat timing and the views agree within 5 ps at FF and at SS but for
tile 0, whose port registers come 5.2 ps later than the view on the
mean (5.6 ps at the least, 5.5 ps at the most) behind a clock pin slew
of 54.9 ps: its leaf is a BUFx3 that drives two loads besides
tile 0's clock pin. Tiles 4 and 15, with the other two BUFx3 leaves,
follow at 4.4 and 3.5 ps. The top's tree counts the view's mean for
every tile; the spread over every port register and the top's
registers is met all the same (25.3 and 28.5 ps).

The report stopped with a failure when the tile's views report lacked
its port register line (run ``view-flat-1``, bad input).

7. What remains
===============

* The margins in flat timing are small: setup +2.3 ps at SS, hold
  +0.2 ps at FF, clock spread 1.5 ps under the limit at FF.
* The wrap repeaters are placed in line with each sink pin; the column
  nets up and down keep the repair's buffers.
* Tile 0's port registers read 5.2 ps later flat than its view at SS,
  over the 5 ps sought, from the slew at its clock pin.
