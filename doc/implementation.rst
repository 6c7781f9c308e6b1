==========================================
Fafnir-CPR implementation
==========================================

1. Tile
=======

The tile ``fafnir_tile`` is hardened once and placed sixteen times in
one column, every copy in orientation R0. It is synthesized flat, with
its registers renamed after the RTL registers, and mapped to the ASAP7
cells at the slow corner (SS, 0.63 V, 100 C). The flow runs one
script for each stage, and each stage reads the checkpoint of the
stage before it. The stages are listed in the table below, with their
run times on 8 threads in run ``tile-w5-p6``.

==================  ===================================================  ==========
Stage               Work                                                 Run time
==================  ===================================================  ==========
synthesis           Yosys, flat, all three flavours, no full adders      38 s
floorplan           scan swap, die from the cell area, taps, pins        9 s
power grid          M1 and M2 rails, M5 straps as supply pins            7 s
global placement    timing driven                                        70 s
placement           scan stitching, enable tree, repair, legalization    21 s
views               abstract LEF, Liberty at SS, TT and FF               17 s each
==================  ===================================================  ==========

A stage reruns only when the content of one of its inputs changes. The
make targets are ``tile-synth``, ``tile-floorplan``, ``tile-place``,
``tile-views`` and ``tile-ci``.

1.1 Synthesis results
---------------------

The first synthesis at full size, with ``FOURTH_POWER_BITS`` = 6,
gave 36,171 cells. Trial synthesis at widths 5 and 7 gave 29,400 and
52,350 cells, and width 5 was chosen as nearest to 27,000 cells a tile
(run record "Width trials of the fourth-power input"). The synthesis
at width 5, with the narrowed imaginary boundary ports and without FSM
extraction (run ``tile-w5-p6``), gave the figures in the table below.
Flops map to DFFHQN, which has a scan twin, and the clock gates are the
ICGx1 cells of the RTL wrapper. FSM extraction is off because it had
recoded an arctangent register without reset as a one-hot pair (run
record "Four-state simulation and FSM extraction").

=========  ======  =========  =======
Group      Cells   Area um2   Share
=========  ======  =========  =======
total      29077   3606.0     100.0%
flops      3025    882.1      10.4%
LVT        3613    949.8      12.4%
RVT        17783   1767.4     61.2%
SLVT       7681    888.8      26.4%
=========  ======  =========  =======

The carry chains use the Kogge-Stone map in place of the kit's full
and half adder cells, because the FAx1 and HAxp5 chains limit the clock
at this size. The flavour shares are those of the first closure and
change in the leakage recovery.

2. Tile floorplan
=================

2.1 Size
--------

The core is sized so that the cells after the scan swap, with the taps,
fill 58% of it at the start of placement. Each of the 3,025 flops grows
from 0.292 um2 to 0.365 um2 in the swap. The derivation for run
``tile-w5-p6`` is given in the table below.

=====================================  ==============
Quantity                               Value
=====================================  ==============
cell area after the scan swap          3826.5 um2
taps and end caps (744)                about 22 um2
core area at 58%                       about 6,635 um2
rows (even, 0.27 um)                   134
core height                            36.180 um
core width (whole sites of 0.054 um)   183.330 um
aspect                                 5.07
core margin on every side              0.540 um
die                                    184.410 x 37.260 um
=====================================  ==============

The taps stand 25 um apart in alternate rows, with a tap cell at each
row end. The utilization at placement, after repair, the scan enable
tree and the scan port buffers, is 57.9%.

The column of sixteen tiles with 8 um channels and a 20 um top strip
is about 745 um tall, against the 700 um of the plan. The wrap from tile 0
to tile 15 is about 700 um of column.

2.2 Placement order
-------------------

The pins alone keep the logic in data-flow order from west to east, so
no placement region is used. The mean x of the registers of each group
after placement at width 6 (run ``tile-w6-p1``, core 200.4 um wide) is
shown in the table below. It was not measured again at width 5.

=========================  ===========
Register group             Mean x um
=========================  ===========
fourth power               49.6
boundary registers         53 to 69
arctangent                 115.6
unwrap                     128.2
coefficients               167.0
derotators                 175.7
decoder                    197.5
output register            199.0
=========================  ===========

2.3 Power grid
--------------

The grid has M1 and M2 rails of 0.018 um on every row boundary, joined
to each other and to M5 straps. The straps are 0.12 um wide, in
VSS and VDD pairs 0.072 um apart, at a pitch of 2.7 um from an offset
of 1.35 um. The straps are the supply pins of the tile, and the top
drops M6 onto them. Nothing of the tile is above M5.

The tile's share of the static drop is 0.3% of 0.7 V, or 2.1 mV. The
first routed tile had pairs every 10.8 um and dropped 1.35% (run
``tile-w5-r2``): 3.5 mV beside a pair, in the M2 to M5 via stacks and
the rails next to them, and 9.4 mV between pairs and at the east edge,
8 um past the last pair. The via drop falls with the pitch and the rail
drop with its square, so pairs every 2.7 um give an estimate of 0.9 mV
and 0.4 mV, 0.18% in all. The pairs take about a fifth of the M5
tracks, where global routing used 2% of them.

3. Tile pins
============

North and south pins are on M5, 0.024 by 0.216 um, in slots every
fourth M5 track (0.192 um) that keep 0.12 um clear of the straps. West
and east pins are on M4, spread evenly over the core height. The plan
is given in the table below. Positions are shares of the core width,
west to east, and each group takes the free slots nearest its target.

====================================================  ======  =========  ====================
Ports                                                 Edge    Target     Order
====================================================  ======  =========  ====================
``clk``                                               north   0.50       middle of the edge
``scan_in[j]``                                        north   (j+0.5)/4  one per chain slice
``valid_in``                                          north   0.03       .
``north_out_re/im``, ``north_in_re/im``               north   0.25       bit 0 west
``tile_last``                                         north   0.33       .
``rst_n``                                             north   0.47       .
``scan_en``                                           north   0.53       .
``north_in_phi``                                      north   0.62       bit 0 west
``up_delta``, ``up_slip``                             north   0.68       .
``down_quadrant``                                     north   0.80       .
``north_in_sign``                                     north   0.88       .
``sym_in``                                            west    .          bit 0 north
``sym_out``                                           east    .          bit 0 north
====================================================  ======  =========  ====================

Every south pin has exactly the x of the north pin that it faces, so
that the pins of adjacent tiles meet straight across the channel. The
pairs are listed in the table below.

===================  ===================
South pin            North partner
===================  ===================
``south_in_re[i]``   ``north_out_re[i]``
``south_in_im[i]``   ``north_out_im[i]``
``south_out_re[i]``  ``north_in_re[i]``
``south_out_im[i]``  ``north_in_im[i]``
``south_out_phi``    ``north_in_phi``
``south_out_sign``   ``north_in_sign``
``scan_out[j]``      ``scan_in[j]``
===================  ===================

4. Tile port budgets
====================

4.1 Budgets
-----------

Every tile port except ``tile_last`` is registered on both sides, and
every budget counts from the mean clock arrival at the tile registers.
The functional-mode budgets are given in the table below. The tile
keeps 888 - 25 - budget for its own part of each path.

==============================================================  ===  =========  =======  ========
Ports                                                           Dir  Max ps     Min ps   Tile ps
==============================================================  ===  =========  =======  ========
``sym_in``                                                      in   400        0        463
``sym_out``                                                     out  440        0        423
``north_in_re/im/phi/sign``                                     in   200        40       663
``tile_last``                                                   in   200        0        663
``south_in_re/im``, ``down_quadrant``, ``rst_n``                in   720        40       143
``north_out_re/im``, ``south_out_re/im/phi/sign``, ``up_*``     out  720        -40      143
``valid_in``                                                    in   600        0        263
``scan_en``                                                     in   400        0        463
``scan_in``                                                     in   450        0        413
``scan_out``                                                    out  450        0        413
==============================================================  ===  =========  =======  ========

A minimum of -40 ps on an output means that the tile holds the output
at least 40 ps past the mean clock arrival, and the inputs from a
neighbor tile, from the column and from the top's per-tile reset
register count on those 40 ps. Without them the hold window of a
column input closed: with a minimum of 0 ps, hold repair at FF put up
to six buffers on each column input, and the same inputs then missed
setup at SS by up to 50.9 ps after routing (run ``tile-w5-r3``, run
record "Tile routing, repair after routing and sign-off"). The outputs
held 72 ps or more past the mean clock at FF in that run, so the
guarantee costs the outputs nothing. The same held for ``rst_n``, whose
input took five hold buffers and missed setup by 43.9 ps after the
clock tree of run ``tile-w5-r4`` until it shared the window.

In the scan shift mode every port has 2,000 ps of a 10,000 ps period,
with the same minimum figures on the tile to tile ports.
``scan_en`` is held at 0 by case analysis in the functional mode and
left free in the shift mode, so its edges into the scan flops and the
clock gates are timed at the shift period. In both modes the port
drivers are BUFx4_ASAP7_75t_R and the loads 4 fF, as at the top.

4.2 Derivation
--------------

The equalizer data reaches the top port 355 ps after the clock. The
port buffer beside the tile (about 30 ps at SS) and the wire from the
buffer strip to the tile pin (about 15 ps) bring it to 400 ps at the
tile. On the east side, the 400 ps of the FEC decoder plus the port
buffer and wire give 440 ps.

The column ports leave most of the cycle to the column wire. The tile
keeps 143 ps, which covers the clock-to-output of SDFHx1 (77 ps at SS),
the inverter behind its QN and a port buffer, 133 ps at placement. The
wrap path from the boundary register of tile 0 to register B of tile 15
then has 888 - 25 - 2 x 143 = 577 ps for about 800 um of column. Tile
15 sends its terms, phase and signs up the same column, so all of
``south_out`` takes the column budget, and so does ``north_out``, which
starts the wrap in tile 0.

A neighbor input comes from a ``south_out`` of the tile above (143 ps
in that tile), across a channel of at most 10 um (under 5 ps), with up
to 30 ps of clock spread between the tiles, which gives 178 ps and a
budget of 200 ps. The hop then needs 143 + 5 + 30 + 663 = 841 ps of
the 863 ps available.

The scan chain joins split the cycle evenly. The two halves of 450 ps
cover 863 ps plus a channel and the clock spread between tiles.

``valid_in`` enables the stage 1 clock gate directly. The gate sits
ahead of its registers in the clock tree and its enable setup is about
90 ps at SS, so the tile keeps 263 ps there. The ``scan_en`` budget of
400 ps stands for the functional mode, where the port is constant, and
leaves 463 ps for its buffer tree (section 5.2). ``rst_n`` feeds a
single register near its pin and takes the column budget.

``tile_last`` is a strap that the top ties to 1 in tile 15 and to 0
elsewhere, with a tie cell in the channel beside the pin. It selects
register B for all 44 bits of the south terms. With the column budget
its buffer tree missed by 5.6 ps (run record "Tile placement and the
tile_last strap"), so it takes the neighbor budget of 200 ps, which a
tie cell next to the pin meets with a wide margin.

4.3 Exceptions
--------------

The tile constraints hold no timing exception. Case analysis sets
``scan_en`` to 0 in the functional mode.

5. Tile scan
============

5.1 Chains
----------

After synthesis every DFFHQN flop is replaced by the SDFH flop of the
same drive and flavour, with ``scan_en`` on SE. SDFH has only QN, so
every chain inverts at every flop. After global placement the flops are
split by x into four slices of equal count, and chain j takes slice j.
Inside a slice the chain runs in horizontal bands from the north edge to
the south edge, turning at the slice edges, with the band count chosen
so that the runs along a band are about as long as the steps between
bands. Each chain enters at ``scan_in[j]`` and its last flop drives
``scan_out[j]`` through a BUFx2 placed next to it, which replaces the
low tie of the RTL. The chains hold 756, 756, 756 and 757 flops (run ``tile-w5-p6``).

5.2 Scan enable tree
--------------------

The placer's repair would buffer ``scan_en`` as one chain of 128
buffers across the tile, which missed the functional budget by 576 ps.
The net is therefore left alone in global placement, and after
stitching it gets a tree by location: 78 BUFx4f leaves of about 40
enable pins in two rows of bins, 8 BUFx8 trunks over runs of leaves and
one BUFx12f root (run ``tile-w5-p6``). The tree is timed in the shift
mode, since ``scan_en`` is constant in the functional mode.

6. Tile results at placement
============================

Timing at placement is taken at SS with estimated parasitics, ideal
clocks, 5% derates early and late, 25 ps of setup uncertainty, the scan
flops and the clock gates. The results of run ``tile-w5-p6`` are given
in the table below.

===============================  ==============
Figure                           Value
===============================  ==============
setup WNS                        0.0 ps
setup TNS                        0.0 ps
worst setup slack                +10.3 ps
worst hold slack (ideal clock)   -7.7 ps
cells placed, taps aside         28,992
taps and end caps                744
utilization                      57.9%
===============================  ==============

The worst setup paths are the column outputs, from a boundary register
through its inverter and port buffer. Hold is repaired after the clock
tree is built.

The timing views for the top are written from the placed tile. A clock
tree is built in the view session only, because the model's arcs are
taken against the clock tree path, and the unbuffered gated clock nets
of the placed tile would give about 1.2 ns. The model's clock tree path
is then 160 to 225 ps at SS.

7. Tile checks in CI
====================

``tile-ci`` places the tile and holds it to the figures in the table
below, and fails on any miss, a missing file or report, a crash or a
time-out.

=====================================  ==========================================
Figure                                 Target
=====================================  ==========================================
SDC names (both modes)                 every name matches an object
``check_setup``                        no finding (functional mode)
core height                            an even number of rows
aspect                                 5.0 +/- 0.5
utilization                            58% +/- 4 points
placement                              ``check_placement`` clean
supply pins                            every one on a net of its kind
power grid                             ``check_power_grid`` clean on VDD and VSS
layers                                 no shape, pin or routing setting above M5
pin sides                              as in section 3
lane order                             ``sym_in`` and ``sym_out`` bit 0 north
``clk``                                within 1 um of the north middle
south pins                             at the x of their north partner
scan chains                            4, each from ``scan_in[j]`` to ``scan_out[j]``
chain lengths                          within one flop
flops                                  every flop a scan flop on a chain
=====================================  ==========================================

In the shift mode only the SDC names are checked. OpenSTA passes no
rising edge through an ICG cell whose SE is held at 1, so the registers
behind the clock gates are untimed in the flow's shift analysis. They
are timed at sign-off.

8. Top floorplan
================

The top floorplan is built from the tile's abstract. Every tile starts
on a row of the top, so the channel is the least whole number of rows
that reaches 8 um. The sizes of run ``top-p9`` are given in the table
below.

=====================================  ==============
Quantity                               Value
=====================================  ==============
tile                                   184.410 x 37.800 um
tile pitch (170 rows)                  45.900 um
channel                                8.100 um
top strip                              19.980 um
port buffer strip on each side         4.320 um
die                                    197.370 x 751.140 um
die area                               0.148 mm2
=====================================  ==============

Tile 0 is at the north, under the top strip, and tile 15 at the south.
All tiles are placed R0 in one column, centred in x. Each equalizer and
FEC pin is level with the tile pin that it feeds or is fed by, on M4,
so the lanes run north to south on both edges. The clock pin is at the
middle of the north edge, with the core reset and scan pins west of it
and the control port east of it.

9. Top placement
================

Every top port gets a BUFx2 buffer. The 2,178 buffers of the
equalizer and FEC lanes are fixed in the side strips, on the row of
their pins, through global placement. The received deltas and slip
flags, the carried quadrant and the quadrant registers are fixed in the
top strip under the ``up_delta`` pins in the same way, so the prefix
sum stays between them and the column wires fall on the up and down
hops. Each tie load gets a tie cell of its own. Repair runs with the
kit's slew limit of 320 ps set on the whole design, because the tile's
model gives its input pins none, and ``scan_en`` is freed of its case
analysis for the repair alone, because repair skips a constant net.
Signal wires are estimated with M6, on which the column buses run.

Before the repair, each of the 37 nets of the wrap hop, from tile 0's
``north_out`` pins to tile 15's ``south_in`` pins, gets a BUFx12f
repeater in the first channel south of tile 0 and in every second
channel after it, eight repeaters on about 715 um of M7, in line with
the sink pin (``flow/top/wrap_repeaters.tcl``). The repair had
buffered the hop only for its slack with ideal clocks and left spans of
195 and 232 um, which cost the hop its setup in flat timing; the tree
stage's setup repair keeps these buffers (run record "Wrap hop
repeaters").

The results of run ``top-p9`` at SS with ideal clocks are given in the
table below (run record "Top placement").

========================================  ==============
Figure                                    Value
========================================  ==============
setup WNS                                 -7.5 ps
setup TNS                                 -7.5 ps
wrap hop, tile 0 to tile 15               +237.8 ps
straddle, tile 15 to the top strip        +79.8 ps
column up, tiles to the top strip         +87.5 ps
column down, top strip to the tiles       +161.4 ps
cells beside the tiles, taps aside        7,627
slew violations                           6, at most 62 ps over
========================================  ==============

The one failing path is ``scan_out[2]`` in the functional mode, where
the port carries nothing. ``make top-check`` holds the placed top to
its floorplan: the column, R0 tiles, channels of at most 10 um, the top
strip, and the pin edges and lane order.

Run ``top-p9`` was placed with the tile of run ``tile-w5-p5``, which
was 0.54 um taller than that of run ``tile-w5-p6``. With 28,992 cells in
each tile of run ``tile-w5-p6`` and the 7,627 of run ``top-p9`` beside
them, the design holds about 471,500 cells as placed, taps aside. The
planned size is 487,515 cells as placed at a fourth-power width of 5
(Fafnir-CPR carrier phase recovery, section 4.1).


10. Level targets
=================

``make level-targets`` holds each level to the targets that the
sign-off command does not measure. It reads the level's database
(``TILE_TARGET_ODB`` and ``TOP_TARGET_ODB``, the placed databases unless
set) with the TT libraries and prints the figures below. It fails on a
missed target, a missing database, a cell without a threshold flavour
or a power report without a leakage figure. It was seen to fail with
the utilization target set to 40% and with a missing database.

Each level closes timing with LVT and SLVT used freely, and a leakage
recovery stage then swaps cells toward RVT on the routed database
(``flow/common/vt_recover.tcl``). It works at SS on the routed check's
parasitics in passes from high slack to low (200, 100, 60, 30, 15 and
8 ps through a cell's output). Each pass swaps SLVT and LVT cells of
the same footprint to RVT, times the design again, and steps back one
flavour at a time the cells of the pass on every path that falls under
the margin (3 ps in the tile, 10 ps at the top) or below its slack
before the pass, and on every net with a new slew or capacitance
violator. Registers, clock gates and every cell of a clock network
keep their flavour, so hold can only improve. Flavours share their
footprint, so the wires stay, and every corner is timed again on a new
extraction before fill and GDS.

The figures before and after the recovery are given in the table
below, from the recovery reports and the flow's check sessions of
runs ``tile-w5-r5`` and ``top-route-10``, which run ``clean-4`` rebuilt
byte for byte. Leakage is that of the standard cells at TT, from the cells' Liberty
figures, without the tiles at the top.

=======================  =================  =================  =================  =================  ==============
Figure                   Tile, routed       Tile, recovered    Top, routed        Top, recovered     Target
=======================  =================  =================  =================  =================  ==============
run                      ``tile-w5-r5``     ``tile-w5-r5``     ``top-route-10``   ``top-route-10``   .
cells                    32,726             32,726             8,432              8,432              .
SLVT share of cells      24.6%              6.6%               8.4%               4.2%               at most 25%
LVT share of cells       13.5%              19.5%              19.7%              12.2%              .
RVT share of cells       61.9%              73.9%              71.9%              83.5%              at least 30%
leakage at TT            102.2 uW           52.0 uW            16.8 uW            12.5 uW            recorded
setup at SS (flow)       +0.9 ps            +0.9 ps            +27.2 ps           +23.4 ps           met
hold at FF (flow)        +6.2 ps            +6.2 ps            .                  +7.1 ps            met
=======================  =================  =================  =================  =================  ==============

The tile keeps 2,153 SLVT cells: 632 in the clock tree, which the
recovery leaves alone, and mostly cells on the fourth power's and the
arctangent's worst paths, which have 3.0 ps to spare at SS. The top
keeps SLVT only in its clock tree. The whole block's standard-cell
leakage at TT is 844.5 uW (sixteen tiles and the top's own
cells), against 1,638 uW at the first closure (16 x 101.4 uW plus
15.8 uW in runs ``tile-w5-r4`` and ``top-route-7``).

11. Routed tile
===============

The tile's clock tree is built from the ``clk`` pin at the middle of
its north edge to the clock-path slew limit of 60 ps at SS, which the
constraints state. Routing adds up to 7 ps to the estimated clock
slews, so a clock buffer or gate whose loads exceed 52 ps on the
estimate takes the next larger size, and where the largest is not
enough, the loads at the far end of the net get a buffer of their own,
halfway along when they lie far from the driver. Hold is repaired at
FF alone. The tile routes on M2 to M5, with a hold round at FF, which
keeps 10 ps, and a setup round at SS on extracted parasitics after
detailed routing, then the leakage recovery, fill, GDS and the views
of each corner in a session of its own. Each round legalizes only its
new and resized cells, with the others locked, and then routes the
whole tile again on its guides, since a detailed route on the routed
database stopped on pins without an access point on nets that the
round had not touched.

The registers behind the tile's data ports meet the top's registers and
the other tiles' port registers, and flat timing reads the spread of
their clock over the whole column (section 12). Two steps of the tree
stage therefore balance them on the placement estimate at SS
(``flow/tile/port_clock.tcl``). The slew repair's split buffer, which
relieved an upper branch across the tile's west half and put a buffer
level ahead of six of the sixteen leaves, moves up to the input net of
that branch's driver, so that both stand at one depth, in the size that
brings its registers nearest the mean register arrival: its 72
registers went from 35.7 to 5.8 ps after that mean. Then the port
registers only take delay: those more than 8 ps before the latest, on
each clock net, get a buffer of their own on that net, sized to bring
their mean within 4 ps of the latest, and a second where one is not
enough, none of them past the latest; a buffer that brings its group no
nearer is taken out. Moving late groups up the tree instead loaded the
nets there and delayed every register below them, and was dropped. On
the tree of run ``tile-w5-r7`` the port registers came from 201.3 to
250.7 ps to 212.2 to 227.3 ps at the tree stage, with 25 buffers over
40 groups, and the view of its final layout gives their mean clock
arrival 180.6 to 199.7 ps below the clock pin at SS (170.5 to 221.5 ps
in ``tile-w5-r5``) and 114.4 to 136.7 ps at FF (108.1 to 152.5 ps).
The port registers now stand about 9 ps after the mean register arrival
at the tree stage. ``views_clock.tcl`` writes their mean beside each
corner's timing view (190.3, 147.5 and 125.3 ps at SS, TT and FF), and
the top balances its own registers to it.

The figures of the final tile are given in the table below (run record "Tile closure with views for flat timing");
``signoff run signoff/fafnir_tile.toml`` on its final database and GDS
gave the figures.

========================================  ==============================
Figure                                    tile-w5-r5
========================================  ==============================
setup at SS, TT and FF                    +0.9, +32.0, +47.5 ps
hold at SS, TT and FF, both modes         +13.5, +11.3, +6.2 ps
mean clock arrival at SS, TT and FF       200.6, 150.1, 123.8 ps
clock pin slew at TT (registers)          44.2 ps
clock slew at SS, every tree pin          55.7 ps (49.3 TT, 50.4 FF)
global route overflow                     0
router violations, DRC markers judged     0, 0
static IR drop                            0.26% (1.82 mV)
utilization, final                        62.2%
cells as placed, logic cells              32,726, 29,352
power at the workload                     21.5 mW
leakage at TT (power run)                 45.6 uW
========================================  ==============================

The table gives the tile of release 1.0. Release 1.1 holds the tile
of run ``tile-w5-r7``, given below. The present flow, with the
port register clock balance above, gave the tile of run ``tile-w5-r7``
(sign-off run ``tile-full-8``, SIGNOFF PASS): setup +2.9, +36.8 and
+53.7 ps at SS, TT and FF, hold +5.1, +7.6 and +8.3 ps, SLVT 7.6% and
RVT 73.4% of 32,642 cells, 54.4 uW at TT after the leakage recovery,
a cell area of 4,205.5 um2 and 21.6 mW at the workload.

Synthesis replaces the registers of bit 0 of the arctangent's angle in
stages 10 to 13 by their constant, since each stage adds or subtracts
two table angles and the parity of the sum does not depend on the
signs. They are listed as retimed in the sign-off configuration, and
what they feed rests on the comparison's random runs.

The padding of one site that each round asks for on its new and resized
cells is not applied to cells whose names hold brackets, because the
name lookup misses them (warning STA-0349 in the slow rounds); those
cells were legalized without it. The whole route that follows each
round made the padding unnecessary for pin access.

The timing views are written from the final database, one corner a
session, with the extracted SPEF read back after the constraints. The
extraction in memory never reaches the timer, and the views of run
``tile-w5-r4`` held no wire of the tile (clock tree path at FF 97 ps,
where flat timing reached the port registers 144 to 159 ps after the
pin). The clock pin takes the mean slew that the top's leaf buffers
give it (23, 19 and 17 ps at SS, TT and FF), since the views' setup,
hold and clock tree figures are scalars taken at that slew, and the
data pins the mean slew that the top's drivers give the tiles' inputs
(28, 19 and 14 ps), since with none the setup time of a column input
came out 17 ps larger than flat timing gives (run record "Port
register clock and the flat spread"). The views
hold no on-chip variation: ``write_timing_model`` gave the same
constraints with the 5% derates as without them. The top allows for
that in its hold repairs (section 12).

12. Routed top
==============

The top's clock tree is built by hand from the north pin: a trunk down
the column centre with a buffer in every channel to the root, half a
pitch west of the centre in the channel above tile 7, and below it a
binary tree whose every node stands in a channel one equal length of
wire from each of its two children. The nodes of the first level stand
in the channel between tiles 2j and 2j+2 and drive those two tiles'
leaves, one pitch away; those of the second level stand above tiles 3,
4, 11 and 12, two pitches from their children; those of the third above
tiles 7 and 8, four pitches from theirs; and the root drives those two,
one half a pitch east of the root and one a pitch below it. The hops of
two and four pitches have a repeater in every channel, so that every
net spans at most two pitches of wire: longer nets broke the 60 ps
limit at SS on their wire alone (103.1 ps at the group nets of run
``top-route-7``, 67.4 ps at the two-pitch trunk of run
``top-route-8``). Each leaf stands at its tile's clock pin. The earlier
tree paired neighboring tiles, which left one tile of each pair a pitch
more wire after its leaf and those eight tiles 10 ps later at SS on the
placement estimate, 17.7 ps in all once routed (run ``top-route-10``);
the tree of pairs two apart gave the tile pins within 2.6 ps on the
same estimate (run record "Port register clock and the flat spread").
Routing takes the half below the node above tile 7 a pitch more across
the column and the other half a pitch more along it, on other layers,
and the two halves came out 8 ps apart at SS, which the routed balance
takes out by sizing.

The top's own registers take their clock from taps on the output of
their tile's leaf, or of tile 0's leaf for the top strip, one tap for
the registers near the column centre and one each for those more than
50 um west or east of it, with delay buffers ahead of each tap that
bring its registers to the tile pins plus the mean clock arrival at the
tile's port registers below its pin, which the tile flow writes beside
its views, and the buffer next to the tap sized to the nearest arrival.
A register in the west side strip on a centre tap had come out 60 ps
after its tap's other registers. ``cfg_clk`` stays in the top strip.
The slews are repaired on an M4 wire estimate, since global routing
takes the clock nets down to M4 too, where routed slews of long nets
came out 1.6 times the estimate on M6, and the tree is balanced on the
M6 estimate. After detailed routing, on extracted parasitics at SS,
the two nodes below the root and each leaf take the size that narrows
the tile pins' spread, and each tap and its delay buffer the size that
brings its registers nearest the tile pins plus that insertion, before
the search for single moves. The tile pitch is 47.52 um (a channel of
9.72 um), so that every tile's side pins fall on the top's M4 tracks,
and the die is 199.530 x 775.980 um.

Hold is repaired at FF and, for the shift mode's ``scan_en``, at SS on
global route parasitics. After detailed routing three rounds run on
extracted parasitics: the clock balance and setup at SS, hold at FF
with 5 ps, and slews and setup at SS last, so that no later reroute
moves a repaired slew. Each round routes the whole top again on its
guides. The leakage recovery follows, then fill and the merged GDS.

The tiles' timing views carry no on-chip variation, so every hold
repair of the top (after the tree, at global route and after detailed
routing) holds the tile clock pins to 24 ps of hold uncertainty: the
clock's 8 ps, 12 ps for the derates that the views lack (the derated
tile needs 11.9 ps more hold at FF on its equalizer inputs than its
view gives) and 4 ps for hold read flat. The sign-off constraints keep
the clock's 8 ps, and flat timing, with the tiles' own cells derated,
checks the result: the allowance took flat hold at FF from -6.6 ps to
+5.3 ps (run record "Flat hold on the top's budget reference").

The port budgets count from the register nearest the mean clock
arrival over the top's own registers, as the top's sign-off takes it
with the tiles as macros. The constraints call ``budget_reference``,
which is the sign-off helper ``at_mean_arrival`` in every session but
flat timing, where ``scripts/flat_timing.tcl`` gives the register
nearest the mean over the top's registers of the flat netlist, since
the helper would count the tiles' registers there too (22.5 ps earlier
at SS and 12.7 ps at FF).
The figures of the final top are given in the table below (run records
"Top closure on the recovered tile" and "Flat hold on the top's budget
reference"), from its sign-off run ``top-full-9`` in run ``clean-4``
and, for spread and insertion, from the flow's check sessions.

========================================  ==============================
Figure                                    top-route-10
========================================  ==============================
setup at SS, TT and FF, routed            +23.4, +127.7, +185.8 ps
hold at SS, TT and FF, both modes         +28.5, +15.5, +7.0 ps
setup at SS, shift mode                   +366.4 ps
clock spread at SS and FF                 25.1 ps, 25.0 ps
insertion at the tile pins, SS            425.0 to 442.7 ps
mean clock arrival at SS and FF           638.3 ps, 423.7 ps
clock slew at SS, every tree pin          49.2 ps (42.2 TT, 39.5 FF)
global route overflow                     0
router violations                         0
static IR drop                            1.31% (VSS), 1.22% (VDD)
cells beside the tiles, taps and fill     8,432
SLVT, LVT and RVT shares                  4.2%, 12.2%, 83.5%
leakage at TT, tiles aside                12.5 uW
hold buffers (tree, global route, ECO)    364, 7, 142
========================================  ==============================

The table gives the top of release 1.0. Release 1.1 holds the top of
run ``top-route-16``, given below. The present flow, with the tree
of pairs two apart, the taps by side and the routed sizing, gave the
top of run ``top-route-14`` on the tile of ``tile-w5-r7`` (sign-off run
``top-full-10``, SIGNOFF PASS): setup +14.8 ps at SS, hold +2.2 ps at
FF, a spread over the tile pins with the tiles' port register insertion
and the top's registers of 12.4 ps at SS and 16.1 ps at FF, tile pins
371.7 to 379.6 ps at SS, 9,478 own cells with SLVT 5.9% and RVT 82.8%,
17.4 uW at TT, a cell area of 1,180.1 um2 and 353.9 mW. Flat timing of
that pair (run ``flat-9``) is given in the run record "Port register
clock and the flat spread": spread 27.5 ps at SS and 30.2 ps at FF, and
the wrap hop 15.5 ps short of setup at SS. With the tile's views written
at the data pins' slew (28, 19 and 14 ps at SS, TT and FF, the mean that
the top's drivers give the tiles' inputs) and the top's setup repairs
holding the tile clock pins to 16 ps of setup allowance for the derates
that the views lack, run ``top-route-15`` gave setup +12.7 ps at SS and
hold +5.5 ps at FF, and flat timing (run ``flat-10``) a spread of
25.3 ps at SS and 28.5 ps at FF, hold +5.4 ps at FF, and the wrap hop
9.6 ps short of setup at SS.
With the wrap hop's repeaters, run ``top-route-16`` on the same tile
(sign-off run ``top-full-11``, SIGNOFF PASS) gave setup +15.2 ps at SS
and hold +0.7 ps at FF, and flat timing (run ``flat-12``) meets setup
and hold at SS and FF in both modes: setup +2.3 ps at SS (the wrap hop
+62.7 ps), hold +0.2 ps at FF, and a spread of 25.3 ps at SS and
28.5 ps at FF (run record "Wrap hop repeaters").

13. Timing exceptions
=====================

Every timing exception of both levels and both modes is listed in the
table below, in the order of the constraint files. No multicycle path,
minimum delay, clock group or disabled arc is set at either level.

The endpoints were counted with OpenSTA on the final netlists of runs
``tile-w5-r4`` and ``top-route-7``, the top with the tile's timing
view. An exception covers the endpoints of the paths that its ``-from``
and ``-to`` select, each endpoint counted once (``find_timing_paths``
with one path to each endpoint). A hold false
path was counted in the same way on the hold side once it was unset. The
reset ports have no input delay and so no hold path, and their hold
false paths are counted with the path of the bound beside them. Case
analysis covers the endpoints that become timed when it is unset.

.. list-table::
   :header-rows: 1
   :widths: 14 36 22 28

   * - Level, mode
     - Exception
     - Endpoints
     - Reason
   * - tile, func
     - ``set_case_analysis 0 [get_ports scan_en]``
     - 3,048: SE of the 3,025 scan flops and of the 23 clock gates
     - ``scan_en`` is held low in functional operation. Its edges are
       timed in the shift mode.
   * - tile, shift
     - none
     - .
     - .
   * - top, func
     - ``set_case_analysis 0 [get_ports scan_en]``
     - 988: SE of the top's own scan flops
     - As in the tile.
   * - top, func
     - ``set_max_delay 444 -ignore_clock_latency -from [get_ports rst_n]``
     - 1: first stage of the core reset synchronizer
     - ``rst_n`` is asynchronous. Half a core period keeps the wire from
       the pin short.
   * - top, func
     - ``set_false_path -hold -from [get_ports rst_n]``
     - 1, as above
     - Hold has no meaning at an asynchronous pin.
   * - top, func
     - ``set_max_delay 2500 -ignore_clock_latency -from [get_ports cfg_rst_n]``
     - 1: first stage of the control reset synchronizer
     - ``cfg_rst_n`` is asynchronous. Half a control period, as for
       ``rst_n``.
   * - top, func
     - ``set_false_path -hold -from [get_ports cfg_rst_n]``
     - 1, as above
     - As for ``rst_n``.
   * - top, func
     - ``set_max_delay 888 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]``
     - 258: the acknowledge and core reset synchronizers and the 256
       snapshot register bits
     - The clocks are asynchronous. Every crossing is a synchronizer or
       a word that the synchronized handshake qualifies two cycles
       later, and one core period bounds the skew between its bits.
   * - top, func
     - ``set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]``
     - 258, as above
     - The capture edge is random.
   * - top, func
     - ``set_max_delay 888 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]``
     - 513: the request synchronizer, the 256 slip counter bits (clear
       command) and the 256 holding register bits (snapshot command)
     - As from ``clk`` to ``cfg_clk``.
   * - top, func
     - ``set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]``
     - 513, as above
     - The capture edge is random.
   * - top, shift
     - ``set_max_delay 444 -ignore_clock_latency -from [get_ports rst_n]``
     - 1, as in the functional mode
     - The functional bound, so that the layout meets both modes alike.
   * - top, shift
     - ``set_false_path -hold -from [get_ports rst_n]``
     - 1, as above
     - As in the functional mode.
   * - top, shift
     - ``set_max_delay 2500 -ignore_clock_latency -from [get_ports cfg_rst_n]``
     - 1, as in the functional mode
     - Bounded as in the functional mode.
   * - top, shift
     - ``set_false_path -hold -from [get_ports cfg_rst_n]``
     - 1, as above
     - As in the functional mode.
   * - top, shift
     - ``set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]``
     - 541: the 258 of the functional mode and SE of the 283 ``cfg_clk``
       scan flops
     - The clocks stay asynchronous and no chain crosses. ``scan_en``
       is timed on ``clk`` and reaches the ``cfg_clk`` flops, and it
       settles within one shift period.
   * - top, shift
     - ``set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]``
     - 541, as above
     - The capture edge is random.
   * - top, shift
     - ``set_max_delay 10000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]``
     - 513, as in the functional mode
     - As from ``clk`` to ``cfg_clk``.
   * - top, shift
     - ``set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]``
     - 513, as above
     - The capture edge is random.

The path exceptions of the top cover 3,658 endpoints, against 12,296
timed endpoints in the two modes (5,654 functional, 6,642 shift). Sign-off
run ``top-full-4`` records the same count for each of them, and counts 17
exceptions with the case analysis. Every exception covers only the
endpoints that its reason names.

14. ECO 1
=========

ECO 1 moves the slip threshold from 96 to 112 steps (specification,
section on ECO 1). It is made on the routed tile of release 1.1, whose
RTL, scripts and database stay as released, so that make still builds
release 1.1 byte for byte. The top's database is not rebuilt. Release
1.2 is release 1.1 with the ECO tile in all sixteen places.

14.1 Steps
----------

Each step is one script, run by ``make eco1`` (``flow/eco1.mk``) in
``build/fafnir_tile_eco1``.

=============  ============================  ==============================================
Step           Script                        Work
=============  ============================  ==============================================
sources        ``flow/eco1_src.mk``          copy of the RTL, testbench, model and cases
                                             with the patches of ``eco/eco1`` applied
synthesis      ``flow/tile/synth.tcl``       the release's synthesis script and settings
                                             on the patched RTL
patch          ``flow/eco1/patch.tcl``       fan-in cone of ``up_slip_reg`` copied from the
                                             resynthesized netlist, old gates swept, new
                                             cells placed with every start cell locked
route          ``flow/eco1/route.tcl``       the changed nets routed in a scratch session
                                             and copied into the patched database, in
                                             rounds until the DRC check finds no miss
check          ``flow/tile/route_eco.tcl``   extraction and timing at SS and FF
repair         ``flow/eco1/repair.tcl``      a faster flavour for one cell of each path
                                             that fell below release 1.1's worst setup
finish         ``flow/eco1/finish.tcl``      fill of the gaps, final database and netlist
GDS, views     ``flow/tile/stream.py``,      GDS, and LEF, netlist, Liberty and SPEF at SS,
               ``views_final.tcl``           TT and FF, one corner a session
top GDS        ``flow/top/stream.py``        the release top's DEF streamed with the ECO
                                             tile's GDS
=============  ============================  ==============================================

The cone ends at register outputs, whose names synthesis keeps, so its
inputs are found in the routed database by name. New cells take RVT.
A gate of the old cone is removed once none of its outputs has a load,
and the sweep stops at nets that still drive other logic. The new
cells start at the mean position of the cells they connect to and are
legalized with one free site on each side, after the fill within
3 um of them is taken out. Fill that no new cell covers is put back
under its old name.

The detailed router reroutes every regular net that it reads, fixed
wires included, so the changed nets are routed in a scratch session
from the patched DEF. Every other net is made special there, with a
copy of its shapes, and the router treats it as an obstacle. Signal
nets with M2 wiring over a cell that has a pin on a changed net, within
three M2 tracks, are routed again as well, because their wires had
left those pins without access. Clock nets, and nets on a path with
less than 25 ps of setup or hold slack at SS in release 1.1, keep their
wires. The routed nets' wiring is then copied from the scratch DEF into
the patched database, and every other wire stays as released.

The router does not hold its nets to the corner spacing and end-of-line
rules against the special copies. After each copy the router's own DRC
check runs on the whole tile, and every net in a miss with a routed net
is routed again in a further round, which starts from the result of the
round before. The rounds stop when one ends without a miss, and the
step fails after ten.

Routing the neighbours again moves some paths by a few tenths of a
picosecond. A path whose setup slack at SS falls below the worst of
release 1.1 (+2.947 ps in its sign-off) is repaired by moving the cell
with the longest delay on it one flavour faster (RVT to LVT, LVT to
SLVT), which keeps the cell's footprint and every wire.

14.2 Bounds of the frozen figures
---------------------------------

The bounds in the configuration ``fafnir_tile-eco1`` follow from the
two synthesized netlists, before any layout work. The cone of
``up_slip_reg`` holds 52 cells in the resynthesized netlist and 33 in
the release's, and reads the outputs of the 16 phase registers.

==================  ======  =====================================================
Figure              Bound   Derivation
==================  ======  =====================================================
``cells_added``     52      the new cone, copied whole, with no repair cell
``cells_removed``   33      only gates of the old cone can lose all their loads
``cells_resized``   10      the repair swaps the flavour of one cell on each
                            path that fell below release 1.1's worst setup at
                            SS, and stops with an error beyond 10 swaps
``cells_moved``     0       every start cell is locked during legalization
``nets_rerouted``   1,853   117 changed nets (52 new cone nets, 16 register
                            outputs and at most the 49 nets of the old cone),
                            and up to 14 further nets for each of the 124 cells
                            with a pin on them (52 new cells, 55 cells on the
                            old cone's nets in the release netlist and 17 scan
                            neighbours of the 17 registers), since a cell widened
                            by three tracks spans 14 M2 tracks
==================  ======  =====================================================

Fill is not compared by the frozen check. The fill taken out under the
new cells and the fill that the finish step adds are listed in the
patch report and in run record "ECO 1".
