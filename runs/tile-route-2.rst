===============================================
Tile routing, repair after routing and sign-off
===============================================

1. Runs
=======

Two routed tiles were signed off. Both start from the clock tree of run
``tile-w5-c7`` (``tile-route-1``) and ran ``make tile-route`` and the
finish stage on 6 threads. Run ``tile-w5-r1`` was routed once and
finished. Run ``tile-w5-r2`` added two repair rounds on extracted
parasitics, each followed by an incremental detailed route. Each was
judged with ``signoff run signoff/fafnir_tile.toml`` on its
``final.odb`` and ``final.gds``.

2. Routing
==========

Global routing on M2 to M5 with a 0.25 adjustment ended without
overflow, so detailed routing went ahead.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              173044         78470           45.35%             0 /  0 /  0
   M3              243073         63201           26.00%             0 /  0 /  0
   M4              187234         24403           13.03%             0 /  0 /  0
   M5              180895          3420            1.89%             0 /  0 /  0
   Total           784246        169494           21.61%             0 /  0 /  0

Setup repair on global route parasitics, which may resize but not
remove the hold buffers of the clock tree stage, took the slow corner
from -60.5 to -3.9 ps. Detailed routing went from 4,523 violations in
its first iteration to 0 in its fifth, in about 18 minutes.

3. The routed clock tree
========================

The clock tree stage estimates the clock nets on M5. Routed, the tree
came out faster, and the register that sets each port budget changed,
so hold moved by up to 30 ps. Sign-off of ``tile-w5-r1`` gave:

.. code-block:: text

   fail setup/func/SS: -0.000583 ns (at least 0), south_in_re[5] to south_b_re[5]_reg/D; 1 of 6079 endpoints miss
   fail hold/func/FF: -0.004614 ns (at least 0), south_in_re[7] to south_a_re[7]_reg/D; 64 of 6079 endpoints miss, by 0.104 ns in all
   fail hold/shift/FF: -0.004614 ns (at least 0), south_in_re[7] to south_a_re[7]_reg/D; 64 of 9131 endpoints miss, by 0.104 ns in all
   fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[3], valid_in

The route stage now writes the SPEF of each corner in a session of its
own and repairs on it in a second one, because a database written after
an extraction loses the router's patches. The fast round buffers every
input port that still meets logic (``scan_in[3]``, ``valid_in``, with a
BUFx4f) and repairs hold at FF with a 3 ps margin (190 buffers). The
slow round repairs setup at SS by sizing and flavour only, because
buffering fails there on nets that have no global route tree:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'hold1298/Y' and net 'net1298' at grid (45885, 1425): found route to 1 pins, expected 2

Each round reroutes the nets of every new or moved cell and then runs
detailed routing again, which ended with 0 violations both times.

4. Timing in the flow against sign-off
======================================

Slack read on the extraction held in memory differed from sign-off by
up to 16 ps, while a session that read the written SPEF back gave
sign-off's figures to the picosecond (-16.8 ps and -139.0 ps of TNS in
``tile-w5-r2``). The route stage's checks now read the SPEF back.

5. Results
==========

The sign-off figures of both runs are given in the table below.

=======================  ==============  ==============
Figure                   tile-w5-r1      tile-w5-r2
=======================  ==============  ==============
global route overflow    0               0
router violations        0               0
setup WNS (func, SS)     -0.6 ps         -16.8 ps
setup TNS (func, SS)     -0.6 ps         -139.0 ps
output setup (func, SS)  met             -5.0 ps
hold (func, SS)          +6.0 ps         met
hold (func, FF)          -4.6 ps         met
hold (shift, FF)         -4.6 ps         met
port buffers             2 missing       met
clock pin slew (TT)      37.7 ps         .
port register skew (SS)  20.4 ps         .
static drop VDD          1.34%           .
DRC markers judged       0               .
verdict                  FAIL            .
=======================  ==============  ==============

Every setup miss of ``tile-w5-r2`` is a column input (``south_in_re``
and ``south_in_im`` into the ``south_a`` and ``south_b`` registers) or a
column output. The registers that the clock tree stage moved up the
tree sit about 21 ps before the register that sets the budget once
routed, which the estimate did not show, and the fast hold repair put up
to four buffers on each column input.

.. code-block:: text

                      217.7  217.7   clock network delay (propagated)
                      720.0  937.7 v input external delay
     1    3.3   10.8   19.9  964.3 v hold2141/Y (BUFx6f_ASAP7_75t_SL)
     1    1.3    7.6   16.4  980.6 v hold1692/Y (BUFx12f_ASAP7_75t_SL)
     2    4.1   11.1   17.2  997.8 v hold1278/Y (BUFx6f_ASAP7_75t_SL)
     1    0.6    7.1   15.7 1013.5 v hold_port_01034/Y (BUFx6f_ASAP7_75t_SL)
     1    1.6   18.3   23.2 1036.7 v _32367_/Y (AO21x1_ASAP7_75t_SL)
                      176.4 1064.4   clock network delay (propagated)
                             -16.8   slack (VIOLATED)

6. Rerun on the new netlist
===========================

The tile was synthesized and placed again while ``tile-w5-r2`` was being
signed off, and the content stamps reran every stage from the clock tree
on (``tile-w5-r3``). Its clock tree moved 8 input registers and inserted
913 hold buffers at FF. Global routing again ended without overflow
(M2 at 44.52%), repair on its parasitics reached -7.2 ps of WNS and
-21.6 ps of TNS, and the first detailed route went from 3,994 violations
to 0. The fast round buffered the same two ports and inserted 180 hold
buffers, after which the slow corner read -50.9 ps of WNS and
-1,717.9 ps of TNS. The slow round sized 397 cells (-20.7 ps on its own
estimate), but its detailed route stopped in the first iteration:

.. code-block:: text

   [ERROR DRT-1231] Pin g_delay\[10\].held\[58\]_reg/SE does not have access point
   Error: route.tcl, 157 DRT-1231

The round destroys the wires of new and moved cells only, and the net
on such a pin must lose its wires too before the route is run again.
The ``routed`` and ``final`` files under the build folder are therefore
still those of ``tile-w5-r2``, which no longer match the synthesized
netlist.

7. Not checked
==============

Hold at the fast corner is met only after the slow round, which sizes
the hold buffers up, and no round follows it. The final views were
written from ``tile-w5-r2`` but not read by the top. ``tile-w5-r3``
was not signed off.
