==========================================
Fafnir-CPR carrier phase recovery
==========================================

1. Design
=========

Fafnir-CPR recovers the carrier phase of one polarization of a 72 GBd
DP-QPSK stream with the block-parallel Viterbi-Viterbi method. The DSP
holds two instances, one per polarization. Every cycle of the 1.125 GHz
core clock ``clk`` the block takes 64 symbols from the equalizer and
passes them to the FEC decoder derotated, decided and differentially
decoded. Lane 0 is the earliest symbol of a cycle and lane 63 the latest.

The symbols are processed in sixteen blocks of four lanes. Block k
holds lanes 4k to 4k+3 and is computed by tile k, one of sixteen
identical hardened tiles (``fafnir_tile``) stacked in one column under
the top strip. The top level (``fafnir_cpr``) joins the blocks into one
phase track, carries state from one cycle to the next, counts cycle
slips and holds the control port on the 200 MHz configuration clock
``cfg_clk``.

The main figures are listed in the table below.

=============================  ==========================================
Item                           Value
=============================  ==========================================
Throughput                     64 symbols per ``clk`` cycle
Core clock                     1.125 GHz (888 ps), SS 0.63 V 100 C
Configuration clock            200 MHz, asynchronous to ``clk``
Latency                        23 ``clk`` cycles on every lane
Input                          8-bit I and Q per symbol, ``eq_valid``
Output                         8-bit I and Q and 2 decision bits, ``fec_valid``
Fourth-power input width       ``FOURTH_POWER_BITS`` = 5 (5 to 7 allowed)
Memories                       none
=============================  ==========================================

The ports, registers and reset behavior are given in the interface
datasheet (Fafnir-CPR interface). This document gives the method, the
pipeline, the floorplan and the clocking.

2. Method
=========

The method below defines every output bit. The reference model
(``model/fafnir_model.py``) computes it directly, block after block, and
the RTL matches it bit for bit. Shifts written ``>>`` on signed values
are arithmetic and truncate toward minus infinity. Every narrowing that
is not stated otherwise truncates.

2.1 Symbols and cycles
----------------------

A cycle is a rising edge of ``clk`` at which the core logic is out of
reset. A valid cycle is one in which ``eq_valid`` is sampled high. The
symbols of all cycles form one stream in which lane l of cycle c has
the index 64c + l. The blocks of all valid cycles, taken in stream
order, form the phase track. Invalid cycles take no part in the track,
but their symbols count as zero in the window sums of their neighbors
(section 2.3).

Lane n carries I in bits [16n+7:16n] and Q in bits [16n+15:16n+8] of
``eq_data``, both 8-bit two's complement.

2.2 Fourth power
----------------

With B = ``FOURTH_POWER_BITS``, each symbol is first truncated to its
upper B bits.

.. code-block:: text

   i  = I >> (8 - B)                 B-bit signed
   q  = Q >> (8 - B)
   a  = i*i - q*q                    2B bits signed
   b  = 2*i*q                        2B+1 bits signed
   X4 = a*a - b*b                    term, real part
   Y4 = 2*a*b                        term, imaginary part

Because ``|i + jq|^4`` is at most 2^(4B-2), both parts of a term fit
exactly in TERM_BITS = 4B - 1 signed bits (19 bits for B = 5). A
symbol of an invalid cycle, or of an edge at which the core is in
reset, has the term (0, 0).

2.3 Window sum
--------------

The window of block k is its own four terms plus the last two terms of
the block before it and the first two of the block after it, in stream
order (stream indices 64c + 4k - 2 to 64c + 4k + 5). Block 0 therefore
uses lanes 62 and 63 of cycle c - 1, and block 15 uses lanes 0 and 1 of
cycle c + 1. An edge at which the core is in reset counts as an invalid
cycle here, so block 0 of the first cycle after a core reset takes
(0, 0) for lanes 62 and 63.

.. code-block:: text

   S = sum of the eight terms        (S_re, S_im), 4B + 2 bits signed each

Every term part lies between -2^(4B-2) and 2^(4B-2), so each part of S
fits 4B + 2 signed bits. Eight terms of the most negative real part give
S_re = -2^(4B+1), whose negation does not fit that width, so the
negated sum of section 2.4 is carried with 4B + 3 bits.

2.4 Arctangent
--------------

The angle is taken of the negated sum (X, Y) = (-S_re, -S_im), so that
a QPSK point on a diagonal with no phase error gives an angle near 0.
The angle is a 10-bit value A10 on a circle of 1,024 steps. It is
defined by the following algorithm, and only by it.

Octant fold (M = 4B + 2, the magnitude width):

.. code-block:: text

   sx   = (X < 0)
   sy   = (Y < 0)
   ax   = |X|                        M bits unsigned
   ay   = |Y|
   swap = (ay > ax)
   u    = swap ? ay : ax
   v    = swap ? ax : ay             0 <= v <= u

Normalization to W = 12 bits:

.. code-block:: text

   if u == 0:  alpha = 0, and the CORDIC below is skipped
   s   = number of leading zeros of u in M bits
   u_n = (u << s) >> (M - W)         2^(W-1) <= u_n < 2^W
   v_n = (v << s) >> (M - W)         0 <= v_n <= u_n

CORDIC vectoring, K = 10 iterations (n = 0 to 9). None of x, y and z
leaves the 16-bit signed range:

.. code-block:: text

   x = u_n,  y = v_n,  z = 0
   for n in 0 .. 9:
       if y >= 0:  x, y, z = x + (y >> n), y - (x >> n), z + T[n]
       else:       x, y, z = x - (y >> n), y + (x >> n), z - T[n]
   alpha = z >> 4

Both updates of an iteration use the values from before it. T[n] is
atan(2^-n) in units of 1/16 of a step of the 1,024 circle, rounded to
the nearest integer:

.. code-block:: text

   n     0     1     2    3    4    5    6    7    8    9
   T[n]  2048  1209  639  324  163  81   41   20   10   5

Unfold:

.. code-block:: text

   a1  = swap ? 256 - alpha : alpha
   A   = a1          if not sx and not sy
         512 - a1    if     sx and not sy
         512 + a1    if     sx and     sy
         -a1         if not sx and     sy
   A10 = A mod 1024
   phi = A10 >> 2                    8 bits, 0 to 255

Note that alpha can leave the range 0 to 128 by one step, because the
iterations truncate. The mod 1024 keeps A10 on the circle in that case.

2.5 Unwrap
----------

phi estimates the phase within one quadrant (256 steps of the 1,024
circle are 90 degrees). The unwrapped phase of a block is

.. code-block:: text

   theta = phi + 256 * q             10 bits, mod 1024

where the quadrant q (0 to 3) is the one that puts theta nearest the
theta of the previous block of the track. Exactly one q gives

.. code-block:: text

   step = ((theta - theta_prev + 512) mod 1024) - 512,   -128 <= step <= 127

so a tie at 128 steps in either direction is resolved toward the
negative step. In the RTL this reduces to a quadrant increment per
block:

.. code-block:: text

   d     = phi - phi_prev            -255 to 255
   delta = -1 if d >= 128,  +1 if d < -128,  0 otherwise
   q     = (q_prev + delta) mod 4
   step  = d + 256 * delta

The first block of the track after a core reset has no previous block.
It takes q = 0 and step = 0, whatever the carried values hold.

2.6 Cycle slips
---------------

A block is a slip event when ``|step| >= 96`` (a phase move of at least
33.75 degrees between adjacent blocks). A phase wrap from 255 to 0 is
a step of one and is not an event. A true move of more than 128 steps is
tracked as a move the other way, which is the cycle slip itself, and it
appears as a step near plus or minus 128. The first block after a core
reset is never an event. Slip counter k counts the events of block k,
saturating at 65,535.

2.7 Coefficients and derotation
-------------------------------

The coefficients are the cosine and sine of theta, scaled by 256 and
rounded half away from zero:

.. code-block:: text

   C(theta) = round(256 * cos(2 pi theta / 1024))     -256 to 256
   S(theta) = round(256 * sin(2 pi theta / 1024))

Each symbol x = I + jQ of the block is derotated by theta:

.. code-block:: text

   P_re = I * C + Q * S
   P_im = Q * C - I * S
   I'   = sat(round(P_re / 256))
   Q'   = sat(round(P_im / 256))

where round is half away from zero (``sign(v) * floor((|v| + 128) / 256)``)
and sat clamps to -128 to 127. The RTL holds a table for phi only (0 to
255, 9-bit unsigned entries) and applies the quadrant to the full
products as a swap and negation. Because cos and sin of theta + 90
degrees are exact swaps and negations, and because rounding half away
from zero is symmetric, the result is the same.

2.8 Decisions and differential decoding
---------------------------------------

The decision of a derotated symbol is its quadrant index:

===========  ===========  =====
I' < 0       Q' < 0       index
===========  ===========  =====
no           no           0
yes          no           1
yes          yes          2
no           yes          3
===========  ===========  =====

The change c = (index - index_prev) mod 4 from the previous symbol of
the track is Gray decoded into two bits, b1 in bit 18n+17 and b0 in bit
18n+16 of ``fec_data``:

===  ==  ==
c    b1  b0
===  ==  ==
0    0   0
1    0   1
2    1   1
3    1   0
===  ==  ==

The previous symbol of lane 0 is lane 63 of the previous valid cycle.
For the first symbol after a core reset it is index 0.

2.9 Output
----------

Lane n of ``fec_data`` carries I' in bits [18n+7:18n], Q' in bits
[18n+15:18n+8] and b1 b0 in bits [18n+17:18n+16]. The output of a valid
cycle appears with ``fec_valid`` high exactly 23 cycles after its input
was sampled. ``fec_data`` changes only in cycles where ``fec_valid`` is
high, and holds its value otherwise. Its value before the first valid
output after power-up is unknown.

3. Pipeline
===========

Every lane passes the same registers, so the latency is 23 cycles on
all 64 lanes. Stage n holds the data of a cycle n edges after it was
sampled. Every value that crosses a tile edge is registered on both
sides, so a neighbor's value is received one stage after it was sent.

The stages are listed in the table below.

========  =====  ==============================================================
Stage     Level  Work
========  =====  ==============================================================
0         tile   input register at the west edge (top: ``eq_valid`` register)
1 to 3    tile   fourth power (truncation and squares, complex square, fourth power)
4         tile   own four-term sum, boundary sums ``north_out`` and ``south_out``
5         tile   neighbor terms received (register A)
6         tile   neighbor terms aligned (register B; the wrap enters here)
7         tile   window sum
8         tile   octant fold
9         tile   normalization
10 to 14  tile   CORDIC, two iterations a stage
15        tile   unfold, phi (also ``south_out_phi``)
16        tile   north phi received, own phi delayed, coefficient lookup
17        tile   delta and slip flag (``up_delta``, ``up_slip``), products begin
18        top    deltas and slip flags received
19        top    prefix sums, carried quadrant, slip counters (``down_quadrant``)
20        tile   quadrant received, products complete
21        tile   quadrant rotation, rounding, saturation (also ``south_out_sign``)
22        tile   north decision received
23        tile   differential decoding, output register at the east edge
========  =====  ==============================================================

Three paths wrap around the column. Block 15 needs block 0 of the next
cycle, which exists one cycle later than any other neighbor's data, so
tile 15 (strapped with ``tile_last`` = 1) takes its ``south_in`` terms
from tile 0's ``north_out`` straight into register B. Block 0 needs block
15 of the previous cycle, which exists one cycle early, so the top holds
tile 15's ``south_out`` terms for one cycle in the straddle registers
before tile 0 receives them. The straddle and boundary registers load
every cycle, with zero in an invalid cycle, and are never clock gated,
because a held value would stand in for the zero of an invalid cycle.
The carried phi (stage 16) and the last decision (stage 22) load only
in valid cycles, since the track passes over invalid cycles.

The boundary sums cross the tile edges as two-term sums of PAIR_BITS =
4B bits, the real part whole and the imaginary part without its three
low bits. Every imaginary term, 4iq(i^2 - q^2), is a multiple of 24, so
those bits are always zero and the receiver restores them as zeros. The
reference model's self-test checks this for every input at widths 5, 6
and 7.

The quadrant loop is the only recurrence. At stage 19 the top adds the
sixteen deltas of a cycle as a prefix sum onto the carried quadrant,
sends each tile its own quadrant, and updates the carried quadrant by
the sum of all sixteen, mod 4, in one cycle. In the first valid cycle
after a core reset, a flag that is cleared by the reset and set by that
cycle forces delta and the slip flag of block 0 to zero.

Control state (valids, the first-cycle flag, the carried quadrant, phi
and decision, the counters and the handshake) takes a synchronous reset
value of zero. Datapath registers take no reset. Every datapath value
that leaves a carried register is masked by a valid that is reset.

Each stage group of a tile, from stage 1 on, is clock gated by its own
valid through a gate with ``scan_en`` on its test enable. The boundary
and straddle registers are not gated.

4. Floorplan
============

The die is one column. From north to south it holds the top strip, tile
0, a channel, tile 1 and so on to tile 15. Port buffer strips run down
the west and east edges beside the tiles. The west strip holds the 1,025
equalizer input buffers and the east strip the 1,153 FEC output buffers,
each lane's buffers beside its tile. All tiles are placed R0, so lane
order and the facing north and south pins line up.

The sizes are derived in the implementation datasheet (Fafnir-CPR
implementation) from the first synthesis. The tile is about five times
as wide as it is tall and is placed at 58% utilization. Channels are at
most 10 um high. They hold the top's repeaters, column registers, hold
buffers and clock branches.

Tiles route on M1 to M5. The top routes signals up to M7 and carries
power on M8 and M9, with M6 and M7 straps over the whole die. The 2%
static drop per rail is shared as 0.3% in the tile and 1.7% at the top.

4.1 Size
--------

The design is planned at 487,515 cells as placed, taps and fill aside:
sixteen tiles of 29,997 cells (run ``tile-w5-r4``) and 7,563 cells of
the top's own (run ``top-route-7``). The fourth-power input width sets
the size of the tile more than any other choice, and the design uses
the smallest accepted width, ``FOURTH_POWER_BITS`` = 5. Trial synthesis
gave 29,400 cells a tile at width 5 and 36,171 at width 6, which would
bring the design to about 584,000 cells at synthesis (run record "Width
trials of the fourth-power input"). The first estimate of about 440,000
cells as placed came before those trials.

5. Clocking and test
====================

``clk`` and ``cfg_clk`` are asynchronous. The ``clk`` pin is at the
middle of the north edge. Its tree is balanced, with equal buffer depth
and wire to the clock pin of every tile (at the middle of the tile's
north edge), and the top's own register groups balanced against the
tiles' insertion delay. ``cfg_clk`` reaches only the top strip.

Both resets are asynchronous at their pins. Each passes a two-stage
synchronizer in its own clock domain and then acts synchronously. The
core reset reaches each tile through one register in the top and one in
the tile, and the top's own core logic through two registers, so every
core register sees it at the same edge.

Full scan uses the kit's SDFH flops, swapped in after synthesis and
stitched by location after placement. Each tile has four chains from
its north edge to its south edge, and the top joins chain j of tile k to
chain j of tile k+1. The top's core registers and its configuration
registers form chains 4 and 5, so no chain mixes clocks. In the scan
shift mode (``scan_en`` high) both clocks run at 100 MHz.

Clock gates, synchronizers and reset synchronizers sit behind the
wrapper modules ``fafnir_clock_gate``, ``fafnir_sync`` and
``fafnir_reset_sync``.

6. ECO 1
========

Release 1.2 is release 1.1 with ECO 1, which raises the slip threshold.
The change is made on the signed-off databases of release 1.1. The RTL,
reference model, test cases and testbench of release 1.1 stay as they
are, and ECO 1 applies its changes to a copy of them
(``make eco1-src``).

6.1 Change
----------

In release 1.2 the first sentence of section 2.6 reads as follows, and
the rest of section 2.6 stands.

   A block is a slip event when ``|step| >= 112`` (a phase move of at
   least 39.375 degrees between adjacent blocks).

The threshold of each release is given in the table below. A step of
exactly 112 or -112 is an event in release 1.2, and a step of 111 or
-111 is not.

=======  =====================  ==============  ========================
Release  Event                  Phase move      Steps that are events
=======  =====================  ==============  ========================
1.1      ``|step| >= 96``       33.75 degrees   -128 to -96, 96 to 127
1.2      ``|step| >= 112``      39.375 degrees  -128 to -112, 112 to 127
=======  =====================  ==============  ========================

The compare is made in the unwrap stage of each tile
(``fafnir_unwrap``), where the slip flag is registered at stage 17. No
register, stage or port is added or removed.

6.2 Frozen items
----------------

Everything that the slip threshold does not decide is the same in
release 1.2 as in release 1.1. The frozen items are listed in the table
below with the section that defines them.

===========================================  ======================================
Item                                         Defined in
===========================================  ======================================
Ports and their timing                       Fafnir-CPR interface, sections 1 and 2
Latency of 23 cycles on every lane           section 3
Derotated outputs                            section 2.7
Decisions and differential decoding          section 2.8
Quadrant track                               sections 2.5 and 3
First block after a core reset not an event  section 2.6
Counter saturation at 65,535                 section 2.6
Commands and registers                       Fafnir-CPR interface, section 3
Resets                                       Fafnir-CPR interface, section 4
Layout of the top                            section 4
===========================================  ======================================

The slip counters of a stream can differ between the releases only
where a step lies between 96 and 111 in either direction.
