=============================================
Flat timing of the signed-off tile in the top
=============================================

1. Run
======

Run ``flat-2`` timed the routed top of run ``top-route-7`` with sixteen
copies of the signed-off tile of run ``tile-w5-r4`` as one design in sta
(``make flat-timing``): the top's final netlist and the SPEF of its
route check at each corner, and the tile's final netlist with its own
SPEF read for each copy. This is the first consistent set: the top was
built on the timing views of that same tile. It ran in both modes at SS
and FF, four sessions side by side.

A first try on run ``top-route-6`` (shift mode only, since the
functional sessions read the SDC while it was being rewritten and
stopped on a broken line) gave a hold miss of 28.0 ps at FF from each
per-tile reset register into the tile's ``rst_q_reg`` (run record "Top
routing on the signed-off tile"), and ``top-route-7`` puts four BUFx2
before each tile's ``rst_n``.

2. Results
==========

The worst slack of each group is given in the table below.

=================================  ==================  ==================  ============  ============
Group                              func SS             func FF             shift SS      shift FF
=================================  ==================  ==================  ============  ============
whole design, setup                -8.9 ps             +148.6 ps           +367.2 ps     +406.8 ps
whole design, hold                 +9.4 ps             -23.2 ps            +9.4 ps       -23.2 ps
across the tile boundary, setup    -8.9 ps             +148.6 ps           +6,457 ps     +6,966 ps
across the tile boundary, hold     +31.0 ps            -23.2 ps            +31.0 ps      -23.2 ps
column up, setup and hold          +166.4, +76.1 ps    +473.4, +34.4 ps    met           met
column down, setup and hold        +239.6, +78.9 ps    +475.6, +24.1 ps    met           met
wrap hop, setup and hold           +50.4, +422.1 ps    +272.5, +293.1 ps   met           met
straddle, setup and hold           +161.6, +283.1 ps   +434.3, +174.7 ps   met           met
=================================  ==================  ==================  ============  ============

The column and wrap hops meet setup and hold at both corners. The wrap
hop, 95.2 ps short in run ``flat-1``, has 50.4 ps to spare at SS.

3. Misses
=========

The setup miss at SS is the functional ``scan_out[1]`` path from the
last flop of chain 1 in tile 15 to the north edge, against its nominal
20 ps outside:

.. code-block:: text

   550.9 ^ g_tile[15].u_tile/south_b_im[11]_reg/CLK (SDFHx1_ASAP7_75t_L)
   724.8 v g_tile[15].u_tile/scan_out_buffer_1/Y (BUFx2_ASAP7_75t_R)
   -8.9   slack (VIOLATED)

The hold miss at FF is an equalizer input into the input registers of
tile 1, whose five hold buffers the tile's own repair put there against
its own mean clock arrival:

.. code-block:: text

   411.7 v g_tile[1].u_tile/g_power[1].u_power.sym_i[2]_reg/D (SDFHx1_ASAP7_75t_L)
   428.2 ^ g_tile[1].u_tile/g_power[1].u_power.sym_i[2]_reg/CLK (SDFHx1_ASAP7_75t_L)
   -23.2   slack (VIOLATED)

Both come from one cause. The tile's timing view gives its clock tree
path at FF as 97.1 ps from the clock pin (midway between its minimum
and maximum), and the top balances its own registers, and so the mean
arrival that the equalizer and FEC budgets count from, to the tile pins
plus that figure. Flat timing, with the top's leaf buffer and wire
driving the tile's clock pin, reaches the tile's port registers 144 to
159 ps after the pin at FF. The top on the views saw both paths met
(sign-off run ``top-full-4``). The views must give the tile's clock
arrival as the top drives it, or the top must budget the difference;
then the top is built again. Both misses stand in the pending list.

4. Not checked
==============

The flat sessions read one SPEF per level at each corner; the tile's
final SPEF is one extraction, since ASAP7 has one set of RC rules.
