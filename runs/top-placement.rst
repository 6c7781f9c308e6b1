==========================================
Top placement
==========================================

1. Runs
=======

The top was placed nine times with ``make top-place``, each time from
the tile's abstract and timing views of the placed tile. Every run after
the first changed one or more causes that the run before had shown. The
figures are at SS with ideal clocks and estimated parasitics.

2. Unconstrained tile pins (top-p1)
===================================

The placement script stops on an endpoint that no path reaches. The
first run stopped on 66 of them, all bits 0 and 1 of the imaginary
boundary terms.

.. code-block:: text

   Error: place.tcl, 33 unconstrained endpoints: g_tile[0].u_tile/south_in_im[0],
   g_tile[0].u_tile/south_in_im[1], g_tile[10].u_tile/north_in_im[0], ...

Every imaginary term, 4iq(i^2 - q^2), is a multiple of 24, so the three
low bits of every imaginary boundary sum are zero. Synthesis had proved
two of them constant and removed the registers behind them, which left
tile input pins that drive nothing and tile outputs that are tied. The
imaginary boundary ports were narrowed by three bits in the RTL, and the
receiving tile appends three zeros. An assertion in the tile checks the
dropped bits in every valid cycle. It was seen to fail with the number
of dropped bits set to 4 in a copy of the RTL.

.. code-block:: text

   %Error: fafnir_tile.sv:142: Assertion failed in fafnir_cpr_tb.dut.g_tile[0].u_tile

The assertion was removed later. In the sign-off command's gate-level
runs, which start from random register states, it fired in the first
cycle, before the reset had acted. The reference model's self-test now
checks over every input at widths 5, 6 and 7 that the dropped bits are
zero, and it was seen to fail when asked for four zero bits.

3. Views of a tile without a tree (top-p2)
==========================================

The tile's Liberty model from the placed tile carried a clock tree path
of about 1.2 ns, the delay of its unbuffered gated clock nets, and its
output arcs were taken against it. At the top every tile output then
appeared 1,069 ps before its clock edge, and the hops showed slacks
above the cycle (1,037 ps on the wrap hop). The view script now builds a
clock tree in its own session, not saved, before it writes the model.
The model's clock tree path became 160 to 225 ps at SS.

4. Scan enable and repair (top-p3, top-p4)
==========================================

Run ``top-p3`` gave realistic hops, with the worst path on ``scan_en``
from its north pin to tile 15 (-413 ps). ``scan_en`` is constant in the
functional mode, so it is held at 0 there by case analysis and timed in
the shift mode, at both levels. The placement script had repaired only
design rules, so it now also runs ``repair_timing``. Run ``top-p4``
gave -68.2 ps, on the path from the received deltas through the prefix
sum to the quadrant registers. The placer had spread that logic down
the column, from y = 552 um to y = 276 um, because each register was
pulled toward its tile.

5. Registers in the top strip (top-p5, top-p6)
==============================================

The received deltas and slip flags, the carried quadrant and the
quadrant registers are now held in the top strip during global
placement, under the ``up_delta`` pins. The prefix sum stays between
them, and the column wires fall on the up and down hops, which have a
cycle each. Synthesis kept one tie cell of each kind, and the low tie
drove 28 port buffers along the north edge with a slew of 5.6 ns, so
each load now gets its own tie cell.

Run ``top-p5`` then showed the wrap hop at -141.5 ps. Its last buffer
drove about 650 um of column into tile 15 with no repeater, with a
slew of 1,959 ps at the tile pin. The tile's model gives its input pins
no slew limit, so repair did not see it. The kit's limit of 320 ps is
now set on the whole design, which gave run ``top-p6``.

6. Scan ports and the wire estimate (top-p7 to top-p9)
======================================================

Repair skips a constant net, so ``scan_en`` is freed of its case
analysis for the repair alone and its column net now has repeaters
(run ``top-p7``, with timing unchanged). The sign-off command's early
run then asked for a port budget on the scan ports in the functional
mode, which had none. They were given a nominal 50 ps (run
``top-p8``). With that, the worst path moved to ``eq_valid``, whose
register for each tile sits beside the tile, and the straddle hop fell
to -5.4 ps. Both are long column wires that the placement estimate took
at the platform's average wire, about the resistance of M3.

The column buses run on M6 and M7, so the top's signal wires are now
estimated with M6 (run ``top-p9``). M6 has about the average
capacitance per um and a third of its resistance, so short nets change
little and the long column nets get the delay of the layer that they
will use. Routing must then keep the column nets on M6 and M7, which is
a task of the routing stage.

7. Results
==========

The figures are given in the two tables below.

========================================  ==========  ==========  ==========  ==========
Figure                                    top-p2      top-p3      top-p4      top-p5
========================================  ==========  ==========  ==========  ==========
setup WNS                                 -355.3 ps   -413.0 ps   -68.2 ps    -141.5 ps
setup TNS                                 -37,867 ps  -44,321 ps  -1,101 ps   -341.1 ps
wrap hop, tile 0 to tile 15               +1,037 ps   +14.8 ps    +24.4 ps    -141.5 ps
straddle, tile 15 to the top              +1,100 ps   -14.4 ps    +14.9 ps    +2.4 ps
column up, tiles to the top               +1,407 ps   +327.9 ps   +362.8 ps   +50.7 ps
column down, top to the tiles             +440.5 ps   +346.8 ps   +203.0 ps   +116.9 ps
========================================  ==========  ==========  ==========  ==========

========================================  ==========  ==========  ==========  ==========
Figure                                    top-p6      top-p7      top-p8      top-p9
========================================  ==========  ==========  ==========  ==========
setup WNS                                 -3.5 ps     -3.5 ps     -21.8 ps    -7.5 ps
setup TNS                                 -3.5 ps     -3.5 ps     -67.2 ps    -7.5 ps
wrap hop, tile 0 to tile 15               +73.7 ps    +73.7 ps    +34.5 ps    +237.8 ps
straddle, tile 15 to the top              +2.4 ps     +2.4 ps     -5.4 ps     +79.8 ps
column up, tiles to the top               +50.7 ps    +50.7 ps    +46.7 ps    +87.5 ps
column down, top to the tiles             +116.9 ps   +116.9 ps   +97.2 ps    +161.4 ps
slew violations                           20          4           8           6
========================================  ==========  ==========  ==========  ==========

In run ``top-p9`` the one failing path is ``scan_out[2]`` in the
functional mode, from tile 15 back up the column to the north edge
(-7.5 ps against the nominal 50 ps budget). The six slew violations are
at most 62 ps over the limit of 320 ps. The run holds 7,627 cells
beside the tiles (taps aside), of which 2,178 are port buffers, and the
floorplan check passes. The hops have not been timed with a built clock
tree or routed parasitics, and hold was not judged.
