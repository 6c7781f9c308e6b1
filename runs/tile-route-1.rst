==========================================
Tile clock tree and hold repair
==========================================

1. Runs
=======

Seven clock tree runs on the placed tile at width 5 decided how the tree
is built and where hold is repaired. Each ran ``make tile-cts`` (or the
same script from a copy of the placed database) on 6 threads. Timing is
with propagated clocks on estimated parasitics, 5% derates early and
late and the port budgets of the functional constraints, re-read once
the tree was built. The FF figures come from a session with only the
FF Liberty loaded. Runs ``tile-w5-c1`` to ``tile-w5-c6`` were not
routed.

2. First tree
=============

Run ``tile-w5-c1`` built the tree from LVT buffers (BUFx4, BUFx8 and
BUFx12f), clustered 20 sinks within 30 um, and repaired hold at SS with
a 5 ps margin while setup violations were allowed. The 23 clock gates
sit near the north edge, so every gated branch starts there and the
tree builder balances the gates against the free registers with delay
buffers. The register arrivals spread from 208.5 to 289.1 ps and one
leaf net reached 65.8 ps of slew. Hold repair then put two buffers on
each column input and broke setup there.

.. code-block:: text

   Startpoint: south_in_re[17] (input port clocked by clk)
   Endpoint: south_b_re[17]_reg (rising edge-triggered flip-flop clocked by clk)
        1    1.3   15.6   28.2 1013.5 ^ hold1201/Y (BUFx2_ASAP7_75t_R)
        2    1.8   19.2   31.2 1044.7 ^ hold1036/Y (BUFx2_ASAP7_75t_R)
                                -42.8   slack (VIOLATED)

The column inputs have 720 ps of 888 outside the tile and a minimum
delay of 0. Both count from the mean register arrival, and the 5%
derates act on the whole latency of the reference register and of the
capturing one, which costs about a tenth of the latency on each side of
the window. The tree was therefore rebuilt from SLVT buffers (BUFx8,
BUFx12f), which took the mean arrival from 242.8 to 213.0 ps.

3. Slew on one branch
=====================

The tree builder hangs some free registers (clock gate enables and
valids) straight on an upper branch that runs from x = 91 to 175 um.
The far sinks of that net are given a BUFx8 of their own after the
tree is built. A general ``repair_clock_nets -max_wire_length 30`` was
tried instead and gave 32 ps of slew, but the register arrivals then
spread from 228 to 318 ps, so it was not kept.

4. Where hold is repaired
=========================

Run ``tile-w5-c3`` repaired hold in a session with both corners loaded.
It inserted 16 buffers and stopped at -31.4 ps, because a net that an
input port drives alone is not buffered. Every input load that misses
hold now gets a BUFx2 of its own first, since one buffer shared by the
direct register and the register behind the ``tile_last`` selection
delays both by what the direct path needs.

A BUFx2 is about 2.5 times slower at SS than at FF, and the fast corner
needs more hold delay on the column inputs than the slow one. Repair at
SS before FF (``tile-w5-c4``) added buffers that FF did not need. Hold
is therefore repaired at FF alone (``tile-w5-c5``), and setup at SS is
repaired again after global routing.

5. Input registers up the tree
==============================

Even then, the input registers of the column (``south_a``, ``south_b``)
were clocked 5 to 13 ps after the mean. Input registers more than 3 ps
late are moved onto the input net of their leaf buffer. Run
``tile-w5-c6`` moved 141 registers without a limit, and some landed on
long branches.

.. code-block:: text

   SLEW 281.788055 g_power[0].u_power.q_top[3]_reg/CLK

A move is now made only when the branch's driver lies within 15 um, with
at most 4 extra registers on a branch, and a move that breaks the 60 ps
slew limit is undone. Run ``tile-w5-c7`` moved 25 registers.

6. Results
==========

The figures after each run are given in the table below, at the end of
the clock tree stage on estimated parasitics.

======================  ==========  ==========  ==========  ==========  ==========  ==========  ==========
Figure                  c1          c2          c3          c4          c5          c6          c7
======================  ==========  ==========  ==========  ==========  ==========  ==========  ==========
clock buffers           LVT         SLVT        SLVT        SLVT        SLVT        SLVT        SLVT
hold repaired at        SS          SS          SS + FF     SS, FF      FF          FF          FF
mean arrival (SS)       242.8 ps    213.0 ps    213.0 ps    214.1 ps    214.1 ps    215.1 ps    214.1 ps
worst clock pin slew    65.8 ps     51.3 ps     51.3 ps     39.4 ps     39.4 ps     281.8 ps    43.7 ps
setup WNS (SS)          -42.8 ps    -43.8 ps    +0.5 ps     -62.0 ps    -67.8 ps    -66.2 ps    -57.4 ps
setup TNS (SS)          -995.0 ps   -1015 ps    0.0 ps      -2683 ps    -3077 ps    -2558 ps    -2339 ps
worst hold (SS)         +5.1 ps     +5.0 ps     -53.1 ps    +4.4 ps     -6.1 ps     -5.2 ps     -6.0 ps
worst hold (FF alone)   +4.9 ps     +5.0 ps     -37.4 ps    +1.9 ps     +1.9 ps     +1.8 ps     +1.8 ps
======================  ==========  ==========  ==========  ==========  ==========  ==========  ==========

The setup misses of c4 to c7 are on the column inputs only (74 of 77
endpoints in c5). Repair on global route parasitics, which may resize
but not remove the hold buffers, brought c7 to -3.9 ps of WNS and
-5.4 ps of TNS, with +0.7 ps of hold at SS. In c1 and c2 the slow
figures were taken before a second session repaired hold at FF with 780
and 841 more buffers. The placed database was rebuilt from new RTL and
constraints between c3 and c4, which moved the slew figure.

7. Not checked
==============

The skew figures above are from estimated parasitics only. The clock
nets are estimated on M5, and the routed tree came out about 50 ps
faster at SS (``tile-route-2``), so the hold repair of this stage is
redone after routing.
