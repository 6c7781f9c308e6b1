==========================================
Fafnir-CPR integration notes
==========================================

1. Block
========

Fafnir-CPR is the carrier phase recovery of one polarization, hardened
as one block (``fafnir_cpr``) on ASAP7. The DSP holds two instances.
Each cycle of the 1.125 GHz core clock the block takes 64 symbols from
the equalizer on its west edge and passes them, derotated and
differentially decoded, to the FEC decoder on its east edge, 23 cycles
later on every lane. The block contains sixteen copies of the hardened
tile ``fafnir_tile`` in one column under a top strip, which holds the
quadrant track, the cycle-slip counters and the register port. What is
seen at the ports is specified in the interface datasheet (Fafnir-CPR
interface).

The views described here are those of release 1.1: run ``clean-5``,
which built the top of run ``top-route-16`` with the tile of run
``tile-w5-r7`` from a clean checkout. Its sign-off runs ``top-full-12``
and ``tile-full-9`` and the release runs ``top-release-2`` and
``tile-release-2`` give SIGNOFF PASS for the block and the tile, and
flat timing of the block with sixteen copies of the tile meets setup
and hold at SS and FF in both modes (run ``flat-13``). Release 1.2 is
release 1.1 with ECO 1 in the tile, and section 10 gives what it
changes.

The outline and the layout are given in the table below, in block
coordinates with the origin at the south-west corner (run
``top-route-7``).

=============================  =======================================================
Item                           Value
=============================  =======================================================
Outline                        199.530 x 775.980 um (154,831 um2)
Core                           1.080 um inside the outline on every side
Tiles                          16, each 186.570 x 37.800 um, placed R0 at x = 6.480 um
Tile pitch and channel         47.520 um, 9.720 um
Tile 0 (north)                 y = 717.120 to 754.920 um
Tile 15 (south)                y = 4.320 to 42.120 um
Top strip                      19.980 um, at the north end of the core
Signal routing                 M2 to M7 (tiles M2 to M5), cell pins on M1
Power routing                  M1, M2, M5 to M9, with M8 and M9 over the whole block
Supply pins                    ``VDD`` and ``VSS`` on M9
Voltage domains                one
=============================  =======================================================

The block must be placed R0. Lane order from north to south on both
side edges and the control port on the north edge are requirements of
the DSP floorplan, and every other orientation breaks one of them. The
block uses every layer from M1 to M9 over its whole outline, so no chip
wire may cross it. The abstract blocks each layer that the block
occupies.

2. Ports
========

2.1 Placement
-------------

The block has 2,267 signal pins (1,075 inputs and 1,192 outputs) and
the two supply pins. The pin groups are listed in the table below. Sides,
layers, sizes and centres were read from the routed database of run
``top-route-7``, and the bits were counted per bus there. The floorplan
script places every pin level with the tile pin that it feeds or is fed
by, snapped to the track of its layer.

=======================  =====  =====  =====  ==============  ===========================
Group                    Bits   Side   Layer  Pin size um     Centres um
=======================  =====  =====  =====  ==============  ===========================
``eq_data[1023:0]``      1024   west   M4     0.300 x 0.024   y = 753.852 to 7.788
``eq_valid``             1      west   M4     0.300 x 0.024   y = 764.892
``fec_data[1151:0]``     1152   east   M4     0.300 x 0.024   y = 753.852 to 6.972
``fec_valid``            1      east   M4     0.300 x 0.024   y = 764.892
core reset and scan      14     north  M5     0.024 x 0.300   x = 89.532 to 95.772
``clk``                  1      north  M5     0.024 x 0.300   x = 99.756
control port             74     north  M5     0.024 x 0.300   x = 103.740 to 138.780
``VDD``                  .      .      M9     1.600 wide      18 straps (section 7)
``VSS``                  .      .      M9     1.600 wide      19 straps (section 7)
=======================  =====  =====  =====  ==============  ===========================

The side buses run in bit order from north to south. The 64 equalizer
bits of tile k stand 0.528 um apart from y = 753.852 - 47.520k um, and
the 72 FEC bits of tile k stand 0.480 um apart from the same y, so each
lane's pins face the tile that serves it. ``eq_valid`` and
``fec_valid`` stand beside the top strip, north of the buses.

On the north edge every pin is 0.480 um from the next. West of ``clk``
the order from west to east is ``scan_out[5]``, ``scan_in[5]``,
``scan_out[4]`` and so on to ``scan_in[0]``, then ``scan_en`` and
``rst_n``. East of ``clk`` it is ``cfg_clk``, ``cfg_rst_n``,
``cfg_req``, ``cfg_we``, ``cfg_ack``, ``cfg_addr[0]`` to
``cfg_addr[4]``, and then ``cfg_wdata[i]`` and ``cfg_rdata[i]`` in turn
from i = 0 to 31.

Every input pin drives a single buffer, and every output pin is driven
by a BUFx2. ``cfg_wdata[31:2]`` are not connected, because no register
takes those bits.

2.2 Budgets
-----------

The budgets of every port are given in the table below, in ps, from the
functional and the scan shift constraints. An input budget is the
latest (max) and earliest (min) arrival of the data at the pin, and an
output budget is the time that the receiver needs beyond the pin (max)
and its hold requirement (min). All of them count from the mean clock
arrival at the block's registers, not from the clock pin (section 3).

=====================  =====  ===  =====  =====  =========  ========  ========  =========  =========  ============
Port                   Bits   Dir  Side   Layer  Clock      Func max  Func min  Shift max  Shift min  Driver, load
=====================  =====  ===  =====  =====  =========  ========  ========  =========  =========  ============
``clk``                1      in   north  M5     .          .         .         .          .          BUFx4, 4 fF
``cfg_clk``            1      in   north  M5     .          .         .         .          .          BUFx4, 4 fF
``rst_n``              1      in   north  M5     async      .         .         .          .          BUFx4, 4 fF
``cfg_rst_n``          1      in   north  M5     async      .         .         .          .          BUFx4, 4 fF
``eq_valid``           1      in   west   M4     clk        355       0         2000       0          BUFx4, 4 fF
``eq_data[1023:0]``    1024   in   west   M4     clk        355       0         2000       0          BUFx4, 4 fF
``fec_valid``          1      out  east   M4     clk        400       0         2000       0          4 fF
``fec_data[1151:0]``   1152   out  east   M4     clk        400       0         2000       0          4 fF
``cfg_req``            1      in   north  M5     cfg_clk    2500      0         2000       0          BUFx4, 4 fF
``cfg_we``             1      in   north  M5     cfg_clk    2500      0         2000       0          BUFx4, 4 fF
``cfg_addr[4:0]``      5      in   north  M5     cfg_clk    2500      0         2000       0          BUFx4, 4 fF
``cfg_wdata[31:0]``    32     in   north  M5     cfg_clk    2500      0         2000       0          BUFx4, 4 fF
``cfg_ack``            1      out  north  M5     cfg_clk    2500      0         2000       0          4 fF
``cfg_rdata[31:0]``    32     out  north  M5     cfg_clk    2500      0         2000       0          4 fF
``scan_en``            1      in   north  M5     clk        50        0         2000       0          BUFx4, 4 fF
``scan_in[4:0]``       5      in   north  M5     clk        50        0         2000       0          BUFx4, 4 fF
``scan_in[5]``         1      in   north  M5     cfg_clk    50        0         2000       0          BUFx4, 4 fF
``scan_out[4:0]``      5      out  north  M5     clk        20        0         2000       0          4 fF
``scan_out[5]``        1      out  north  M5     cfg_clk    20        0         2000       0          4 fF
=====================  =====  ===  =====  =====  =========  ========  ========  =========  =========  ============

Every budget assumes a BUFx4_ASAP7_75t_R driving each input, the clock
pins included, and a load of 4 fF on every port, inputs included. The
block keeps the rest of the cycle less 25 ps of setup uncertainty for
its own part: 508 ps from an equalizer pin to its register, 463 ps
from a register to an FEC pin, 2,475 ps on the control port and
7,975 ps in the shift mode.

The scan ports carry nothing in the functional mode. Their budgets
there are nominal, ``scan_en`` is held at 0 by case analysis, and the
chip's test logic must sample ``scan_out`` only in the shift mode. The
resets have no budget at the chip side (section 5).

3. Budget reference
===================

The constraints count each port delay from the register of the port's
clock whose arrival is nearest the mean arrival of that clock over the
block's registers, at every corner. The mean is taken over the top's own
registers. The block's tree balances them against the tiles' registers
(section 4), so the mean stands for the arrival at every port register,
and the spread of the registers about it is absorbed inside the block.
Flat timing of the block with the tiles' netlists takes the same
reference, the register nearest the mean over the top's own registers;
the mean over every register of the block, the tiles' included, stands
6.4 ps earlier at SS and 1.5 ps earlier at FF (run ``flat-13``).
The means of run ``top-route-16`` are given in the table below, counted from
the clock pin.

===========================================  ======================  ======================
Figure                                       SS                      FF
===========================================  ======================  ======================
mean ``clk`` arrival at the registers        568.5 ps                374.3 ps
mean ``cfg_clk`` arrival at the registers    89.9 ps                 54.2 ps
===========================================  ======================  ======================

The chip's clock tree must therefore reach the equalizer's launching
registers and the FEC decoder's capturing registers at the time it
reaches the block's ``clk`` pin plus the mean ``clk`` arrival, at both
corners. The block's insertion changes between SS and FF, so the chip's
branches to the neighbors must follow it across corners, and matching at
SS alone is not enough. The register port host is matched to the mean
``cfg_clk`` arrival in the same way, where the 2.5 ns budgets leave a
wide margin.

A chip tree that reaches a neighbor's registers d ps away from the
reference moves that neighbor's part of the budget as given in the table
below. The figures count from the neighbor's own clock edge. For the
equalizer they are the latest and earliest arrival of its data at the
block's pin. For the FEC decoder they are the time it may take from the
pin to its register, setup included (max), and the least delay it must
have there beyond its hold time (min).

===================  =============================  =============================
Neighbor clock       Equalizer data, max and min    FEC data, max and min
===================  =============================  =============================
at the reference     355, 0                         400, 0
earlier by d         355 + d, d                     400 - d, -d
later by d           355 - d, -d                    400 + d, d
===================  =============================  =============================

A chip tree that is early at the equalizer therefore costs input hold
margin, and one that is early at the FEC decoder costs output setup
margin. Late neighbors cost the equalizer's setup and the FEC decoder's
hold in the same way. Chip timing with the block's Liberty models
checks these paths directly, because the models' arcs count from the
``clk`` pin and include the block's insertion.

4. Clocks
=========

``clk`` (888 ps) and ``cfg_clk`` (5 ns) are asynchronous to each other.
Both run at 10 ns in the shift mode. Either clock may be held low and
restarted, and its domain keeps its state meanwhile. A command stays
BUSY until ``clk`` runs.

``clk`` enters at the middle of the north edge. Its tree runs down the
centre of the column and pairs tiles two apart, so that every node
stands one equal length of wire from both of its children, with a leaf
at each tile's clock pin. The top's own registers are balanced, by taps
near the column centre and on each side, to the tile pins plus the mean
clock arrival at the tiles' port registers that the tile's views give.
``cfg_clk`` reaches only the top strip. The figures of run
``top-route-16`` at SS and FF on extracted parasitics are given in the
table below, and the spread measured flat, over every tile's port
registers and the top's registers, in the last row but one (run
``flat-13``).

=================================================  ============================  ============================  =========
Figure                                             SS                            FF                            Limit
=================================================  ============================  ============================  =========
``clk`` insertion to the tile clock pins           375.0 to 381.5 ps             253.0 to 259.1 ps             .
tile port registers' mean arrival, from its view   190.3 ps                      125.3 ps                      .
``clk`` insertion to the registers, least to most  564.7 to 576.1 ps             369.7 to 386.1 ps             .
``clk`` spread, tile and top registers             11.4 ps                       16.4 ps                       30 ps
``clk`` spread, flat, every port and top register  25.3 ps                       28.5 ps                       30 ps
``cfg_clk`` insertion, least to most               87.4 to 92.8 ps               52.4 to 56.8 ps               .
``cfg_clk`` spread                                 5.3 ps                        4.4 ps                        .
worst clock pin slew                               51.9 ps                       47.6 ps                       60 ps
=================================================  ============================  ============================  =========

A tile's registers are counted at its clock pin's arrival plus the
mean port register arrival of its timing view. The spread is taken over
those and the top's registers together. Flat timing reads each tile's
port registers 1.9 to 5.2 ps later than its view at SS (5.2 ps at tile
0, behind a 54.9 ps clock pin slew) and 2.3 to 3.8 ps later at FF (run
``view-flat-1``).

5. Resets
=========

Both resets are asynchronous and active low at their pins. Each passes a
two-stage synchronizer in its own clock domain and then acts
synchronously, so each needs its clock running to take effect. The
chip may assert and release either reset at any time. Inside the block
the wire from each pin to the first synchronizer stage is bounded
(444 ps for ``rst_n``, 2,500 ps for ``cfg_rst_n``), and hold is not
checked there. The resets are listed in the table below, from the
interface datasheet (Fafnir-CPR interface, section 4).

=============  ===========  =============================================  ==================  =========================
Reset          Clock        Path                                           Acts at             Minimum low time
=============  ===========  =============================================  ==================  =========================
``rst_n``      ``clk``      two stages, a register in the top, one in      4th edge after the  16 ``clk`` cycles
                            each tile                                      first low sample    (14.2 ns)
``cfg_rst_n``  ``cfg_clk``  two stages                                     2nd edge after the  4 ``cfg_clk`` cycles
                                                                           first low sample    (20 ns)
=============  ===========  =============================================  ==================  =========================

The minimum lengths hold with both clocks running. Release takes as many
edges as assertion. No port accepts a transfer while the logic behind it
is in reset. A core reset alone leaves the register port answering, and
a configuration reset alone leaves the data stream running. The first
transfer accepted after each reset is given in the interface datasheet.

6. Scan
=======

Full scan uses the kit's SDFH flops, each with ``scan_en`` on its SE
pin, and the tiles' clock gates take ``scan_en`` on their test
enable. The block has six chains, each from ``scan_in[j]`` to ``scan_out[j]`` on the
north edge, and no chain mixes clocks. In the shift mode ``scan_en`` is
high and both clocks run at 100 MHz. In operation ``scan_en`` must be
held low, and ``scan_in`` is ignored. The chains are listed in the table
below.

=====  ===========  ======  =================================================  ==========
Chain  Clock        Flops   Route                                              Output
=====  ===========  ======  =================================================  ==========
0      ``clk``      12,096  tiles 0 to 15, 756 flops in each, back north       true
1      ``clk``      12,096  tiles 0 to 15, 756 flops in each, back north       true
2      ``clk``      12,096  tiles 0 to 15, 756 flops in each, back north       true
3      ``clk``      12,112  tiles 0 to 15, 757 flops in each, back north       true
4      ``clk``      705     the top's core registers                           inverted
5      ``cfg_clk``  283     the top's configuration registers                  inverted
=====  ===========  ======  =================================================  ==========

The lengths were counted by tracing each chain from its ``scan_in`` pin
through the SI pin and QN output of every scan flop to its ``scan_out``
pin, through any buffers on the way, in the routed databases of runs
``tile-w5-r4`` (tile) and ``top-route-7`` (block). Each tile instance on
a block chain counts with its own chain's length. The totals agree with
the scan flops of the final netlists: 3,025 in the tile, of which four
chains hold 756, 756, 756 and 757, and 988 in the top, of which 705 are
on ``clk`` and 283 on ``cfg_clk``. The block holds 49,388 scan flops.
The count follows from the RTL and the stitch, which splits the tile's
flops into four slices of equal count, so it does not change with
placement.

SDFH has only an inverting output, and the chains hold no inverter
between flops. A bit therefore leaves a chain inverted when the chain
has an odd number of flops, which is the case for chains 4 and 5. The
longest chain takes 12,112 shift cycles, or 121.1 us at 100 MHz.

7. Power
========

7.1 Supply pins
---------------

The block has one supply, ``VDD``, and its ground, ``VSS``, with no
power switch. Their pins are the M9 straps, which run north to south
over the height of the block (y = 1.071 to 774.909 um). The straps are
listed in the table below (run ``top-route-7``).

=======  ======  =============  ==========  ==========================
Pin      Straps  Width um       Pitch um    Centres um
=======  ======  =============  ==========  ==========================
``VDD``  18      1.600          10.800      x = 6.28 + 10.8k
``VSS``  19      1.600          10.800      x = 3.08 + 10.8k
=======  ======  =============  ==========  ==========================

The grid under them holds the top's M8 pairs at the same pitch across
them, M7 pairs every 10.8 um, M6 pairs every 5.4 um over the whole die
that land on the tiles' M5 straps, and the top's own M5 straps and M1
and M2 rails.

7.2 Bump pattern
----------------

The static IR analysis of the block feeds each rail from an assumed bump
array on M9. The pattern is given in the table below. A bump feeds the
M9 straps of its own supply that lie under its pad, at four points along
each strap. A chip bump array that differs from it must be analysed
again, because the figures of section 7.3 hold only for this one.

=============================  =================================================
Item                           Value
=============================  =================================================
Pad                            16 um
Rows                           15, 50 um apart, centres at y = 25 to 725 um
Bumps in a row                 7, 25 um apart, centres at x = 23 + 25k um
Supplies                       alternating along a row, rows shifted by one bump
Bumps                          53 ``VDD``, 52 ``VSS``
Pitch of each supply           50 um along a row, 100 um along a column
Feed points on a strap         4, at y = centre - 6, - 2, + 2 and + 6 um
Feed points in all             304 on ``VDD``, 268 on ``VSS``
=============================  =================================================

Row 0, at the south, starts with ``VDD`` at the west end, and the next
row starts with ``VSS``. The bump centres along x follow from the strap
feed points of the analysis to within 1 um.

7.3 IR drop
-----------

The static drop limit of 2% per rail is divided between the levels,
since their drops add. The analysis is at TT (0.70 V) with the power of
the sustained workload. The tile is fed at its M5 strap pins, and the
top from the bump feed points, with each tile instance taking the power
of its own run. The shares and the results are given in the table below.

============================================  ======  =========  =================  =====================
Level                                         Share   Limit      Worst rail         Run
============================================  ======  =========  =================  =====================
tile, M5 pins to its cells                    0.3%    2.1 mV     0.26%              ``tile-full-9``
top, bump feed points to cells and tile pins  1.7%    11.9 mV    1.32%              ``top-full-12``
block, bump feed points to tile cells         2.0%    14.0 mV    1.58%              .
============================================  ======  =========  =================  =====================

The drop above the M9 straps, in the bumps, the package and the board,
is outside this budget. The block's power at the workload is
353.9 mW at TT (21.6 mW a tile), in run ``top-full-12``.

8. Threshold flavours and leakage
=================================

Each level is held to at most 25% SLVT and at least 30% RVT by cell
count. Leakage is that of the standard cells at TT, summed from the
cells' Liberty figures, with the tiles left out of the top's figure.
The figures of the first closure and of the leakage recovery are given
in the table below.

===============  ================  ====================  ================  ====================  ============
Figure           Tile, first       Tile, recovered       Top, first        Top, recovered        Limit
===============  ================  ====================  ================  ====================  ============
run              ``tile-w5-r4``    ``tile-w5-r7``        ``top-route-7``   ``top-route-16``      .
cells            31,811            32,642                8,032             8,878                 .
SLVT share       25.3%             7.6%                  8.3%              6.2%                  at most 25%
LVT share        13.9%             19.1%                 21.7%             11.5%                 .
RVT share        60.9%             73.4%                 70.1%             82.2%                 at least 30%
leakage at TT    101.4 uW          54.4 uW               15.8 uW           17.2 uW               recorded
===============  ================  ====================  ================  ====================  ============

The leakage of the whole block is that of sixteen tiles and the top's
own cells. It was 1,638.2 uW at the first closure (16 x 101.4 uW plus
15.8 uW) and is 887.1 uW in release 1.1 (16 x 54.371 uW plus
17.163 uW; 844.5 uW in release 1.0). The recovery stage of the release
took the tile from 24.6% SLVT and 102.0 uW to 7.6% and 54.4 uW, and the
top's own cells from 10.1% SLVT and 23.7 uW to 6.2% and 17.2 uW. The
tile's port register balance and the top's register taps added clock
delay buffers, which stay on SLVT with the rest of the trees.

9. Hand-off views
=================

``make handoff`` writes the views of both levels under
``build/handoff``, from the routed databases of runs ``tile-w5-r7`` and
``top-route-16`` (run ``handoff-3`` in ``clean-5``). It reads the top's Liberty and abstract back and holds
their pins to the ports of the top netlist, and it hands off the merged
GDS only if that holds the tile's own layout. A manifest gives the size
and SHA-256 sum of every view. The views are listed in the table below.

========  ==================================  ==================================  ==============
View      Top                                 Tile                                Corners, modes
========  ==================================  ==================================  ==============
GDS       ``gds/fafnir_cpr.gds``              ``gds/fafnir_tile.gds``             .
LEF       ``lef/fafnir_cpr.lef``              ``lef/fafnir_tile.lef``             .
netlist   ``verilog/fafnir_cpr.v``            ``verilog/fafnir_tile.v``           .
Liberty   ``lib/fafnir_cpr_CORNER.lib``       ``lib/fafnir_tile_CORNER.lib``      SS, TT, FF
SPEF      ``spef/fafnir_cpr_CORNER.spef``     ``spef/fafnir_tile_CORNER.spef``    SS, TT, FF
SDC       ``sdc/fafnir_cpr.MODE.sdc``         ``sdc/fafnir_tile.MODE.sdc``        func, shift
========  ==================================  ==================================  ==============

The corners are those of the kit's libraries: SS at 0.63 V and 100 C,
TT at 0.70 V and 25 C, FF at 0.77 V and 0 C. The top's GDS holds the
tile's layout, and its netlist instantiates ``fafnir_tile``, whose
netlist, Liberty and SPEF are the tile's own views.

The top's Liberty models are timing models of the routed block, on the
tile models of the same corner. They carry no port driver, so the chip's
own driving cells apply. Release 1.1's views hold the functional mode
only, and its shift mode is given by its SDC and the netlist. Release
1.2 adds a model of the shift mode at each corner,
``lib/fafnir_cpr_shift_CORNER.lib``, written from the shift SDC in a
session of its own, in which ``scan_en`` has setup and hold arcs to
both clocks. The shift models carry no clock period, which comes from
the SDC (10 ns for both clocks). The top's SPEF is extracted from
the final database at each corner. The kit has one set of extraction
rules, so the three SPEF files of a level carry the same parasitics.

10. Release 1.2
===============

ECO 1 raises the slip threshold from 96 to 112 steps (Fafnir-CPR
specification, section 6). Ports, latency, outputs, decisions, the
quadrant track, the counters' saturation and the commands are as in
release 1.1. The slip counters of a stream differ between the releases
only where a step between adjacent blocks lies from 96 to 111 in either
direction. The ECO changes the tile's layout in place and leaves the
top's database as released, so the block's outline, pins, floorplan,
power grid and clock tree are those of release 1.1.

``make handoff`` writes the views of release 1.2 under
``build/handoff/release-1.2`` and ``make handoff-1.1`` those of release
1.1 under ``build/handoff/release-1.1``. The views of release 1.2 against
those of release 1.1 are given in the table below, with the run that
each figure of this section comes from.

==================================  ============================  ========================================
View                                Release 1.2                   Figure, run
==================================  ============================  ========================================
LEF, top and tile                   equal, checked byte for byte  ``handoff-eco1-2``
SDC, both levels and modes          equal                         .
top netlist                         equal                         .
top SPEF                            extracted again, same wires   ``handoff-eco1-2``
tile GDS, netlist, Liberty, SPEF    new (ECO tile)                ``tile-eco1-r1``
top GDS                             new (ECO tile streamed in)    ``tile-eco1-r1``
top Liberty, functional mode        new (ECO tile's models)       ``handoff-eco1-2``
top Liberty, shift mode             new                           ``handoff-eco1-2``
==================================  ============================  ========================================

The figures of release 1.2 are given in the table below against release
1.1. They come from the build of this checkout, not yet from one
``make signoff`` from a clean checkout.

=========================================  ======================  ======================  ======================
Figure                                     Release 1.1             Release 1.2             Run (1.2)
=========================================  ======================  ======================  ======================
tile setup at SS, TT, FF                   +2.9, +36.8, +53.7 ps   +3.0, +36.9, +54.0 ps   ``tile-eco1-full-1``
tile hold at SS, TT, FF                    +5.1, +7.6, +8.3 ps     +5.1, +7.3, +8.1 ps     ``tile-eco1-full-1``
top setup at SS, TT, FF                    +13.2, +137.5, +202.1   +13.0, +137.3, +201.8             ``top-eco1-full-1``
top hold at SS, TT, FF                     +21.8, +10.8, +0.7      +21.8, +10.7, +0.7              ``top-eco1-full-1``
flat setup at SS, hold at FF               +2.3 ps, +0.2 ps        +2.1 ps, +0.2 ps        ``flat-eco1-2``
flat clock spread at SS, FF                25.3 ps, 28.5 ps        25.4 ps, 28.2 ps        ``flat-eco1-2``
port registers flat against view, SS       +1.9 to +5.2 ps         +2.0 to +5.4 ps         ``view-flat-eco1-1``
port registers flat against view, FF       +2.3 to +3.8 ps         +2.4 to +4.0 ps         ``view-flat-eco1-1``
tile clock pin capacitance at SS           9.11 fF                 9.49 fF                 ``tile-eco1-r1``
worst clock slew, tile and top at SS       58.6 ps, 51.9 ps        58.7 ps, 53.2 ps        ``clock-slew-eco1-2``
tile leakage at TT, SLVT and RVT shares    54.371 uW, 7.6%, 73.4%  54.382 uW, 7.5%, 73.4%  ``targets-eco1-2``
block leakage at TT                        887.1 uW                887.3 uW                ``targets-eco1-2``
=========================================  ======================  ======================  ======================

The top's clock slew is worst at tile 0's clock pin, whose load in the
ECO tile's model is 0.38 fF higher. The tile's clock nets kept their
wires, and the cause of the rise was not traced.

11. Open items
==============

``signoff/pending`` holds one row of the project's own,
``eco1-margins``, and no sign-off item. The weaknesses below are known.

* Release 1.2 has not yet been built by one ``make signoff`` from a
  clean checkout, so it is not signed off, although all four
  configurations pass on the build of this checkout.
* Some margins are smaller in release 1.2 than in release 1.1: flat
  setup at SS on ``scan_out[2]`` (+2.1 ps against +2.3 ps), the tile's
  worst clock slew (58.7 ps against 58.6 ps) and the top's (53.2 ps
  against 51.9 ps), and tile 0's port register arrival flat against
  its view at SS (+5.4 ps against +5.2 ps), because nets beside the
  ECO's cells were routed again (run record "ECO 1"). The tile's setup at SS, which fell to
  +2.6 ps, was repaired to +3.0 ps by three flavour swaps.
* Flat timing keeps small margins: hold +0.2 ps at FF on the top's core
  reset pipeline from beside tile 7 to beside tile 9, and the clock
  spread 1.8 ps under its limit at FF in release 1.2, where the tile's
  port registers are balanced at SS alone (runs ``flat-13`` and
  ``flat-eco1-2``).
* Tile 0's port registers read 5.2 ps (release 1.1) and 5.4 ps
  (release 1.2) later in flat timing than in its view at SS, over the
  5 ps sought (section 4).
* Release 1.1's top Liberty models carry the functional mode only
  (section 9).
* The sign-off's DRC runs the deck on a sample of 10 um windows. Every
  window of the tile of both releases was checked over several seeds,
  but only 312 of the top's 1,560 windows, in one run (run records
  "Release 1.1 from a clean checkout" and "ECO 1").
