==========================================
Tile placement and the tile_last strap
==========================================

1. Runs
=======

Three placements of the tile at width 5 decided how the ``tile_last``
strap is constrained. Each ran ``make tile-place`` and ``make tile-ci``
with 8 threads at SS, ideal clocks, 5% derates and 25 ps of setup
uncertainty.

2. Unconstrained strap
======================

In run ``tile-w5-p1`` the strap had no input delay, a one-cycle
``set_max_delay`` and no hold check, as a static input. The placed
timing was clean, but the floorplan check failed on ``check_setup``,
which is the check that CI holds the placed tile to.

.. code-block:: text

   check_setup findings               2              0                          MISS
   Warning: There is 1 input port missing set_input_delay.
     tile_last

This is also the first time that this check was seen to fail on a bad
input. A clocked input keeps its hold check at sign-off, so the strap
was given an input delay like the other column inputs and the
exception was removed.

3. Column budget
================

Run ``tile-w5-p2`` gave ``tile_last`` the column budget of 720 ps,
which leaves 143 ps inside the tile. The strap selects register B for
all 44 bits of the south terms, and its buffer tree did not fit.

.. code-block:: text

   Startpoint: tile_last (input port clocked by clk)
   Endpoint: south_b_re[14]_reg (rising edge-triggered flip-flop clocked by clk)
                                 -5.6   slack (VIOLATED)

The top ties the strap with a tie cell in the channel beside the pin,
so its arrival is nearly that of a neighbor input. Run ``tile-w5-p3``
gave it the neighbor budget of 200 ps.

4. Results
==========

The figures are given in the table below.

=========================  ==========  ==========  ==========
Figure                     tile-w5-p1  tile-w5-p2  tile-w5-p3
=========================  ==========  ==========  ==========
``tile_last`` budget       none        720 ps      200 ps
setup WNS                  0.0 ps      -5.6 ps     0.0 ps
setup TNS                  0.0 ps      -14.2 ps    0.0 ps
worst setup slack          +9.8 ps     -5.6 ps     +9.8 ps
worst hold (ideal clock)   -9.5 ps     -9.2 ps     -9.5 ps
floorplan check            1 miss      pass        pass
=========================  ==========  ==========  ==========
