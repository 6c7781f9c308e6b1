==========================================
Four-state simulation and FSM extraction
==========================================

1. Failure
==========

The first four-state simulation of the synthesized netlists (run
``four-state-1``, ``make four-state`` on the top netlist of run
``top-s3`` and the tile netlist of run ``tile-w5-p5``) found unknown
control outputs after both resets had acted.

.. code-block:: text

   four_state: 412 unknown control outputs over 596 clk and 104 cfg_clk cycles

``fec_valid`` and ``cfg_ack`` were never unknown. ``fec_data`` stayed
unknown from the first output after power-up until the first output
after the core reset in mid-run, and ``cfg_rdata`` was unknown in 14
cycles.

2. Diagnosis
============

Yosys's FSM extraction had recoded the stage 10 arctangent register
``u_arctan.g_stage[10].z_held`` as a one-hot pair. The register takes
no reset and only two values, so the extraction found a state machine
in it. A flop that decodes the pair took the unknown power-up state at
the first valid cycle, so the first phi was unknown in every tile, and
the carried quadrant kept the unknown until a core reset. In silicon
the first phase after power-up would depend on the power-up state of
those two flops, which the RTL does not allow. The tile synthesis log
names this register as its only state machine, and the top has none.

3. Fix
======

Both synthesis scripts now run with ``-nofsm``. The RTL holds no state
machine that needs recoding. The tile was synthesized and placed again
(run ``tile-w5-p6``), and the four-state simulation of the new tile
netlist with the same top netlist (run ``four-state-2``) found none.

.. code-block:: text

   four_state: 0 unknown control outputs over 596 clk and 104 cfg_clk cycles

The tile figures are given in the table below.

===========================  ====================  ====================
Figure                       tile-w5-p5            tile-w5-p6
===========================  ====================  ====================
cells at synthesis           29,816                29,077
cells placed, taps aside     29,755                28,992
core height (rows)           136                   134
die                          184.410 x 37.800 um   184.410 x 37.260 um
setup WNS at SS, placed      0.0 ps                0.0 ps
worst setup slack            +9.1 ps               +10.3 ps
worst hold, ideal clock      -9.3 ps               -7.7 ps
SLVT share, placed           22.6%                 24.2%
RVT share, placed            63.0%                 61.2%
===========================  ====================  ====================

The four-state check was seen to fail on two bad inputs as well: a
missing netlist, and a top netlist in which ``cfg_ack_reg`` is fed from
its own output, which left ``cfg_ack`` unknown in 104 of 104 cycles.
