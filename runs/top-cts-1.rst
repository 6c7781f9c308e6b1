==========================================
Top clock tree on the placed tile's views
==========================================

1. Run
======

Run ``top-cts-1`` built the top's clock tree with ``flow/top/cts.tcl``
on run ``top-p10``, the first placement with the top's own flops
swapped to SDFH and stitched into chains 4 (705 ``clk`` flops) and 5
(283 ``cfg_clk`` flops). Both used the tile's views of the placed tile
(``fafnir_tile.lef``, ``fafnir_tile_SS.lib``, ``fafnir_tile_FF.lib``),
6 threads. The tree steps ran at SS and hold repair at FF, with
estimated parasitics. The run stopped in hold repair.

2. Timer crash on the constraints
=================================

The first sessions built the hand-placed column tree with odb, ran the
tree builder on the register taps and read the constraints again. The
timer crashed in every such session.

.. code-block:: text

   Signal 11 received
    2# sta::VertexInEdgeIterator::VertexInEdgeIterator(sta::Vertex*, sta::Graph const*)
    3# sta::Sta::delaysInvalidFromFanin(sta::Vertex*)
    4# sta::Sta::delaysInvalidFromFanin(sta::Port const*)

Reading the constraints one command at a time found the cause:
``set_load 4 [get_ports *]`` reaches the supply port ``VSS``, which
crashes the timer once parasitics are estimated. Every session now
reads the constraints before it estimates parasitics, and the tree is
built in four sessions (column tree, local trees, delay chains, setup
repair), so that no session reads them twice.

3. Tile clock pins
==================

The column tree gives every tile pin nine buffers and the same wire,
two tile pitches and half a channel from its group buffer. The leaves
nearer their group buffer stand sideways by half the difference. Equal
wire still left the pins 18.4 ps apart at SS, in the same pattern in
every group of four tiles.

.. code-block:: text

   g_tile[0].u_tile/clk                 358.3
   g_tile[1].u_tile/clk                 355.3
   g_tile[2].u_tile/clk                 340.9
   g_tile[3].u_tile/clk                 347.3

The two leaves above a group buffer share its upper wire and load it,
while the one in its own channel sees only a short branch. Moving the
early leaves further sideways was tried and did not converge, since
each move also loads the shared wire. Each early leaf now takes the
weakest size that brings its tile pin nearer the latest one (BUFx12f
down to BUFx8, for example), which left 7.0 ps.

4. Register taps
================

The top's registers hang on taps at leaf level, with delay buffers
until they arrive with the tile registers, that is the tile pin plus
the tile's own insertion from its view. With each tap aimed at its own
tile, the registers spread 30.3 ps. Aiming every tap at the mean over
the sixteen tiles gave 18.1 ps. The taps of the registers beside the
tiles first drove them directly, which gave clock pin slews up to
117 ps at SS (``g_tile[0].tile_valid_reg/CLK``). The tree builder now
builds a local tree on every tap, which gave 41 ps.

5. Hold at FF
=============

Hold repair at FF found 1,034 endpoints, almost all ``sym_in`` pins
of the tiles, and stopped after 3,931 buffers.

.. code-block:: text

   [INFO RSZ-0046] Found 1034 endpoints with hold violations.
       final |  0 |  3931 |  0 |  +0.3% | -19.849 | -475.401 | hold_count[206]_reg/SI
   [ERROR RSZ-0060] Max buffer count reached.

The view of the placed tile carries no hold buffers, and its hold arc
on ``sym_in`` is the tile's whole clock tree path (214.6 ps at SS).
The view of the routed tile gives 18.9 ps on the same pin. The top
was therefore taken on with the routed tile's views (record "Top clock
tree on the routed tile's views").

6. Results
==========

The figures at SS are given in the table below, for the first tree and
after the changes of sections 3 and 4. Setup repair and hold at FF
were run on the first tree only.

======================================  ==============  ==============
Figure                                  first tree      sections 3, 4
======================================  ==============  ==============
tile clock pin spread                   18.4 ps         7.0 ps
top register spread                     30.3 ps         18.1 ps
tile and top registers together         30.3 ps         18.1 ps
worst clock pin slew                    127.1 ps        41.1 ps
setup WNS after repair                  +10.1 ps        not run
worst hold at FF before repair          -55.9 ps        not run
======================================  ==============  ==============

The tree was not routed in this run, and the shift mode was not timed.
