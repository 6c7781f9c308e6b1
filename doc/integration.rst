==========================================
Fafnir-CPR integration notes
==========================================

1. Block
========

Fafnir-CPR is hardened as one block, ``fafnir_cpr``, which contains
sixteen copies of the hardened tile ``fafnir_tile`` in one column. The
DSP holds two instances, one for each polarization. The block is
199.530 x 775.980 um in run ``top-route-7``. It is placed with the equalizer at
its west edge and the FEC decoder at its east edge, and the control
port, clocks, resets and scan pins on its north edge.

The ports and registers are specified in the interface datasheet
(Fafnir-CPR interface). The block is not signed off yet, and the README
gives the status of every target.

2. Clocks
=========

``clk`` (888 ps) and ``cfg_clk`` (5 ns) are asynchronous to each other.
Both enter at the north edge. The block's own tree balances every tile
clock pin and the top's register groups to one insertion delay.

The port budgets (input 355 ps on the equalizer lanes, output 400 ps on
the FEC lanes, 2.5 ns on the control port) count from the mean clock
arrival at the block's port registers, not from the ``clk`` pin. The
chip's clock tree must therefore reach the equalizer's launching
registers and the FEC decoder's capturing registers at that same mean
arrival. The block's insertion delay from its ``clk`` pin to that
arrival is given by the final timing views at SS and FF. In run
``top-route-7`` the mean arrival at the port registers is 494.7 ps at SS
and 347.0 ps at FF (sign-off run ``top-full-4``). A chip tree
that reaches the neighbors earlier than the block's registers takes the
difference out of the FEC output budget, and one that reaches them later
takes it out of the equalizer input budget and adds it to the hold
margin of the inputs.

The inputs have a minimum arrival of 0 ps after that mean arrival, and
the chip must not deliver them earlier. The block's sign-off on its
tile views meets hold on every input against that figure, but flat
timing of the block with the tiles' netlists (run ``flat-2``) misses it
by 23.2 ps at FF on equalizer inputs into tile 1, and a functional
``scan_out`` path misses setup by 8.9 ps at SS, because the tile views
give an earlier clock arrival at the tiles' port registers than the
block's tree delivers. This is open.

3. Resets
=========

``rst_n`` and ``cfg_rst_n`` are asynchronous and active low. Each is
synchronized inside the block, and each needs its clock running to take
effect. The minimum lengths are 16 ``clk`` cycles for ``rst_n`` and 4
``cfg_clk`` cycles for ``cfg_rst_n``. No port accepts a transfer while
the logic behind it is in reset. The first accepted transfer after each
reset is given in the interface datasheet.

4. Test
=======

The block has six scan chains, from ``scan_in[j]`` to ``scan_out[j]``
on its north edge. Chains 0 to 3 run through the sixteen tiles from
north to south and return to the north edge, chain 4 holds the top's
core registers and chain 5 its configuration registers, so no chain
mixes clocks. Shift runs at 100 MHz on both clocks with ``scan_en``
high. ``scan_en`` must be low in functional operation, where the block
times it as a constant. In that mode the block leaves ``scan_out`` a
nominal 20 ps outside, so the chip's test logic must sample
``scan_out`` only in the shift mode.

5. Physical views
=================

The block routes signals on M2 to M7 and carries power on M8 and M9.
The tiles use M1 to M5 only. The hand-off views (GDS, LEF, Liberty at
SS, TT and FF, netlist, SPEF and the SDC of each mode) are built by the
Makefile. The tile's routed views are those of its signed-off run
(``tile-w5-r4``); the block's are from run ``top-route-7``, which is not
signed off (README, section 1).

The static IR drop limit of 2% per rail is shared as 0.3% in the tile
and 1.7% at the top. The chip's bump array feeds the block on M9.
