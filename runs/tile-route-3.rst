==========================================
Tile routing on the present netlist
==========================================

1. Run
======

Run ``tile-w5-r4`` took the tile from synthesis to GDS and views with
``make tile-final tile-final-views`` on 8 threads, on the netlist that
is synthesized without FSM extraction. Against run ``tile-w5-r3`` it
changed three things, each from a failure of that run (run record "Tile
routing, repair after routing and sign-off"):

* The column, wrap and neighbor ports share the hold window. Each tile
  to tile output holds its data 40 ps past the mean clock (output
  ``-min -40``), and each tile to tile input and ``rst_n`` counts on
  it (input ``-min 40``), in both modes. With a minimum of 0 ps, hold
  repair at FF had put up to six buffers on each column input, which
  then missed setup at SS by up to 50.9 ps.
* The M5 strap pairs stand 2.7 um apart, not 10.8 um, for the tile's
  0.3% share of the static drop (1.35% in run ``tile-w5-r2``).
* The repair rounds after routing were moved to
  ``flow/tile/route_eco.tcl`` and ``flow/common/eco_route.tcl``, with
  their own content stamp, so that a change to them does not route the
  tile again from the start.

2. Clock tree
=============

The first clock tree of this run left ``rst_n`` with five hold buffers
from the FF repair and a setup miss at SS:

.. code-block:: text

   -43.9   slack (VIOLATED)   rst_n to rst_q_reg/D
   hold1670, hold1090, hold1671, hold_port_0904, hold1091 (BUFx2_ASAP7_75t_R)

``rst_n`` comes from the top's per-tile reset register on the same
tree, so it took the same 40 ps minimum as the other tile to tile
inputs, and the stages from synthesis ran again. After that the tree
stage read -0.3 ps of setup at SS (one column output) and +2.0 ps of
hold at FF. Hold at SS read -6.0 ps on a neighbor input whose register
sits 35 ps after the mean clock; the slow round after routing repairs
it.

3. Routing
==========

Global routing on M2 to M5 ended without overflow (M2 44.28%, M3
27.37%, M4 13.62%, M5 2.33%); the denser straps took 7% of the M5
capacity. Repair on its parasitics took setup at SS from -15.4 ps
(TNS -110.5 ps) to +6.3 ps. Detailed routing went from 4,679 violations
to 0 in 15 minutes.

The fast round buffered 58 input ports and inserted 171 hold buffers.
Its first detailed route stopped ten minutes in on a pin whose net the
round had not touched, and whose cell had no new neighbor:

.. code-block:: text

   [ERROR DRT-1231] Pin g_delay\[14\].held\[3\]_reg/SI does not have access point

A second detailed route in the same session, after the wires of that
cell's nets were destroyed, ran all 64 iterations at 197 violations.
Each round now destroys every signal wire and routes the whole tile
again on its guides, the new and changed nets taking theirs from an
incremental global route. Both rounds then routed clean: 4,720 and
4,719 violations in the first iteration, 0 at the end, in 13 and 14
minutes. After the fast round setup at SS read -8.5 ps (TNS -17.0 ps)
on two ``south_out_phi`` outputs; the slow round resized 7 cells
(3 up, 4 in flavour) and reached +4.3 ps.

4. Sign-off
===========

``signoff run signoff/fafnir_tile.toml`` on the final database and GDS
gave SIGNOFF FAIL, with failures only where the pending list still held
rows for items that had come to pass, and two open items:

.. code-block:: text

   FAIL  slack        30 of 32 items passed
         fail pending/setup/func/SS: nothing fails under the pending row ...: remove the row
   FAIL  ir           2 of 3 items passed
         fail pending/drop/*: nothing fails under the pending row ...: remove the row
   OPEN  rtl          4 of 5 items passed
         fail registers: 25 of 3082 registers' next states differ from the RTL: u_arctan.g_stage[11].z_held[1], ...
         note: 4 registers of the RTL have no partner: u_arctan.g_stage[10].z_held[0], ... [13].z_held[0]
   OPEN  record       0 of 1 items passed

Bit 0 of the arctangent's angle is a constant in every stage, since each
stage adds or subtracts two table angles and the parity of the sum does
not depend on the signs. Synthesis replaced those registers, which have
no reset, by the constant (``Setting constant 1-bit at position 0 on
$driver$u_arctan.g_stage[10].z_held``), and the comparison from matching
start states then let them start free. The four registers are listed
under ``[[retimed]]`` with that reason.

The figures of this run are given in the table below.

========================================  ==============================
Figure                                    tile-w5-r4
========================================  ==============================
cells at synthesis                        30,089 (3,710.0 um2)
die, core                                 186.570 x 37.800, 185.490 x 36.720 um
utilization at placement, final           58%, 61.1%
setup at SS, TT, FF (func)                +4.3, +38.7, +53.3 ps
hold at SS, TT, FF (func and shift)       +8.0, +6.7, +2.2 ps
setup at SS (shift)                       +7.50 ns
clock insertion at SS, TT, FF             199.7, 149.5, 123.3 ps
port register skew, clock skew            48.4 ps, 60.0 ps (within the clocks check)
clock pin slew                            56.4 ps
router violations, DRC markers judged     0, 0
static IR drop                            0.17% (1.20 mV)
power at the workload, leakage at TT      21.7 mW, 97.2 uW
placed cells, logic cells                 31,811, 29,352
========================================  ==============================

5. Not checked
==============

The retimed registers' fan-out rests on the check's random runs, not on
a proof. The tile's hold inside the top is read on its views, and the
flat timing of the routed top gives the figure across the boundary.
