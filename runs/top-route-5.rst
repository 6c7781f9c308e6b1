==========================================
Top closure on the recovered tile
==========================================

1. Runs
=======

Two top runs were built on the recovered tile of run ``tile-w5-r5`` and
its new timing views, each from synthesis with ``make top-final
top-route``: ``top-route-8`` on 8 threads and ``top-route-9`` on 6.
Against run ``top-route-7`` they change the clock tree, the order of
the repair rounds and the end of the flow:

* The group buffers no longer drive four leaves and four register taps
  over four pitches of wire. A buffer in the channel between each pair
  of tiles drives its two leaves, and each register tap hangs on the
  output of its tile's leaf.
* The repair rounds after routing run the clock balance and setup at
  SS, hold at FF, and slews and setup at SS last. In ``top-route-7``
  the hold round came last and routed again two column repeater nets
  whose slews the round at SS had repaired (332.1 and 326.1 ps against
  320 ps).
* The four BUFx2 before each tile's ``rst_n`` are gone: the new views
  give the tile's hold need there, and the hold round meets it.
* A leakage recovery stage follows the rounds, keeping 10 ps of setup.

``top-route-9`` adds a trunk buffer in every channel and repairs the
tree's slews on an M4 wire estimate, from the clock slew check of
``top-route-8`` (section 2).

2. Clock slew
=============

The clock slew check on ``top-route-7`` read 103.1 ps at SS on the
input of ``clk_tap_strip``, and 28 pins over 60 ps, most of them on
the group nets, with two tile clock pins behind BUFx2 leaves and a
branch and a trunk input. On
``top-route-8`` it read two pins over at every corner:

.. code-block:: text

   FAIL  top func SS      worst   67.4 ps against 60.0 ps, 1692 pins read, 2 over, at clk_trunk_2/A
         67.36 ps  clk_trunk_2/A (BUFx12f_ASAP7_75t_SL)
         66.64 ps  clkbuf_0_clk_tap_11_net/A (BUFx12f_ASAP7_75t_SL)

Both are nets of about 95 um with one load: a trunk hop of two pitches
and the wire from tap 11 in its channel to the root of its registers'
tree. The tree stage had estimated them at 42.8 and 41.4 ps with M6
wire, and global routing took them partly onto M4 and M5. A BUFx24
driver brought them only to 63.9 and 62.8 ps in a trial session on the
routed database, so the wire had to be cut: ``top-route-9`` puts a
trunk buffer in every channel and repairs slews on an M4 estimate,
which splits the long tap nets (15 of them) before the tree is
balanced. On the M4 estimate the worst tree pin then read 43.9 ps.

3. Results
==========

The figures of the two runs are given in the table below, from the
flow's check sessions on the recovered database, and for
``top-route-9`` from its sign-off run ``top-full-8``. Run ``top-full-6``
on ``top-route-9`` failed only its record check, against the figures
recorded from ``top-route-7`` (setup 22.4 ps against 63.2 ps, after the
leakage recovery), and run ``top-full-7`` only its levels check, because
the tile's own sign-off run was emptied and started again beside it.

========================================  ====================  ====================
Figure                                    top-route-8           top-route-9
========================================  ====================  ====================
setup at SS, flow                         +18.8 ps              +22.5 ps
hold at FF, flow                          +5.6 ps               +6.0 ps
spread at SS, FF (pins, view, top regs)   .                     26.9 ps, 26.2 ps
worst clock slew at SS, every tree pin    67.4 ps (2 over)      49.2 ps
SLVT share before and after recovery      8.8%, 4.4%            8.9%, 4.5%
leakage at TT before and after            16.2, 12.0 uW         16.8, 12.5 uW
sign-off                                  stopped in drc        SIGNOFF PASS
========================================  ====================  ====================

The routed clock balance of ``top-route-9`` read 35.1 ps over the tile
pins with their views' insertion and the top's registers after the
first detailed route, and 20.3 ps after six moves of the balance round.
The hold round at FF inserted few buffers (7 endpoints in
``top-route-8``), because the new views give the tiles' hold need at
their pins, and the per-tile ``rst_n`` buffers of ``top-route-7`` were
not needed. The recovery swapped 1,005 cells of ``top-route-9`` and kept
every setup path at 10 ps or more. The SLVT cells left at the top are
its clock tree.

4. Not checked
==============

Sign-off run ``top-full-5`` on ``top-route-8`` was stopped in its
DRC, after every other check had passed but for the pending row of the
old slews, which no longer failed. Flat timing of ``top-route-9`` is in
the run record "Flat timing on the recovered levels" (run ``flat-4``).
