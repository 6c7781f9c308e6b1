==========================================
ECO 1
==========================================

1. Change and runs
==================

ECO 1 moves the slip threshold from 96 to 112 steps (Fafnir-CPR
carrier phase recovery, section 6). ``make eco1`` made it on the routed
tile of release 1.1 (run ``tile-w5-r7``), whose database stays as
released, in run ``tile-eco1-r1`` on 12 threads. The sign-off runs are
``tile-eco1-full-1`` (``fafnir_tile-eco1``, recorded) and
``top-eco1-full-1`` (``fafnir_cpr-eco1``, recorded), on the build of
this checkout. The testbench side is in the record "ECO 1 testbench on
the patched sources".

2. Patch
========

The patch step read the resynthesized netlist (28,413 cells, as the
release's synthesis script reports it) and changed the routed tile as
its log gives it below.

.. code-block:: text

   patch: cone of 52 cells behind 16 register outputs
   patch: 18 cells swept, 20 nets lose loads
   patch: 1313 fill cells taken out
   patch: 159 fill cells under new cells, 1154 put back
   patch: 75 nets to route

The cone is that of ``up_slip_reg``, whose inputs are the 16 phase
registers of the unwrap stage. The 52 new cells are RVT, one of them
mapped from the SLVT cell that synthesis chose, since no path needed
another flavour. The 18 swept gates are the old compare's, the rest of
the old cone still feeds the quadrant step. Legalization moved the new
cells by 5.7 um at most, and no start cell moved.

3. Routing
==========

The first route of the patched database, with an incremental global
route and detailed routing on the database itself, started the
router's first iteration on every net of the tile (4 min 28 s, 140
violations after it) and stopped in its third iteration on a pin
without an access point, on a net that the patch had not touched.

.. code-block:: text

   [ERROR DRT-1231] Pin g_delay\[14\].held\[3\]_reg/SI does not have access point

The router rips up every regular net that it reads, so the changed nets
are routed in a scratch session read from the patched DEF, in which
every other net is special with a copy of its wiring. Read from the
database instead of the DEF, the same session crashed while the router
wrote its pin access points (signal 11 in
``drt::io::Writer::updateDbAccessPoints``). Four further faults were
met on the way, each fixed in the step:

* A changed net that kept its old wires in the scratch session was
  left out by the global router, and 16 new pins stayed open, which
  the sign-off's LVS trace found (run ``tile-eco1-full-0a``, stopped
  after it; ``_01455_``: ``eco1_cell_33/A`` does not reach
  ``_34178_/A``). Changed nets are now routed whole.
* Held wiring over the new cells and over the old cells on changed
  nets left pins without access (a short of ``_12192_`` with
  ``eco1_net_25`` on M2, and end-of-line misses at
  ``u_unwrap.previous_phi[7]_reg``). Signal nets with M2 wiring within
  three tracks of such a cell are now routed again as well.
* Clock nets among those were rerouted in one trial, and the launch
  clock of the worst setup path moved by 1.5 ps, so clock nets keep
  their wires. So does every net on a path with less than 25 ps of
  setup or hold slack at SS in the release, after a trial in which the
  tile's worst hold at SS fell from +5.1 to +3.6 ps (an input path
  into ``u_unwrap.previous_phi[7]_reg``).
* The router does not hold its nets to the corner spacing and
  end-of-line rules against the special copies. Sign-off found 21
  misses in ``routing`` and 7 in ``drc`` on one such result (run
  ``tile-eco1-full-0``). After each copy, the router's own DRC check
  now runs on the whole tile, and every net in a miss with a routed
  net is routed again in a further round from the result of the round
  before. A trial that also routed every net within 0.5 um of a miss
  raised the misses from 27 to 29 and was dropped.

The rounds of run ``tile-eco1-r1`` are given in the table below.

=====  ===========  ===========  ==========
Round  Nets routed  Misses left  Scratch s
=====  ===========  ===========  ==========
1      291          27           294
2      37           14           159
3      22           8            65
4      12           5            53
5      9            3            39
6      6            4            37
7      7            6            34
8      10           2            37
9      4            0            31
=====  ===========  ===========  ==========

The first round held 32,275 nets, routed the 75 changed nets and 216
nets over their cells, and kept 62 such nets for their slack. In all,
337 nets were routed, and sign-off counts 293 of them as rerouted
against the release.

4. Repair
=========

Routing the neighbours again took the tile's worst setup at SS from
+2.9 to +2.6 ps in the first full sign-off of the routed ECO tile (run
``tile-eco1-full-0b``, which passed every other check), on a path of
the arctangent that a new cell's pin had crowded and on the output
path of ``south_out_phi[3]``. The repair step moved one cell of each
path that fell below the release's worst (+2.947 ps) one flavour
faster, as its report gives it below.

.. code-block:: text

   target  2.95 ps at SS
   swaps   3
   swap    _36113_ INVx1_ASAP7_75t_R INVx1_ASAP7_75t_L 2.6
   swap    _30734_ INVx2_ASAP7_75t_L INVx2_ASAP7_75t_SL 2.7
   swap    _35629_ INVx2_ASAP7_75t_L INVx2_ASAP7_75t_SL 2.8
   worst   3.0 ps

5. Frozen figures and targets
=============================

The frozen and goals checks of run ``tile-eco1-full-1`` gave the lines
below. The bounds are derived in the implementation notes, section 14.2.

.. code-block:: text

   ports pass 0 changes        pins pass 0 changes        pin_order pass 0 changes
   outline pass 0 changes      clock_tree pass 0 changes  placement pass 0 changes
   listed pass 0 frozen.except names that match no change
   cells_added pass 52 (at most 52)
   cells_removed pass 18 (at most 33)
   cells_resized pass 0 (at most 0)
   cells_moved pass 0 (at most 0)
   nets_rerouted pass 293 (at most 1853)

6. Timing
=========

The slack into the changed register, read by ``scripts/eco_cone_timing.tcl``
on each release's tile netlist and SPEF with the tile's functional
constraints, is given in the table below.

===============  ==============  ============  ============
``up_slip_reg``  Corner          Release 1.1   ECO 1
===============  ==============  ============  ============
setup            SS              +249.9 ps     +204.6 ps
hold             SS              +115.2 ps     +178.2 ps
setup            FF              +560.3 ps     +543.8 ps
hold             FF              +48.7 ps      +79.7 ps
===============  ==============  ============  ============

The sign-off slack of the tile in both modes, release 1.1 (run
``tile-full-9``) against ECO 1 before the repair (run
``tile-eco1-full-0b``) and after it (run ``tile-eco1-full-1``), is
given in the table below.

========================  ====================  ====================  ====================
Figure, ps                Release 1.1           ECO 1, routed         ECO 1, repaired
========================  ====================  ====================  ====================
setup, func, SS TT FF     +2.9, +36.8, +53.7    +2.6, +36.9, +54.0    +3.0, +36.9, +54.0
hold, func, SS TT FF      +5.1, +7.6, +8.3      +5.1, +7.3, +8.1      +5.1, +7.3, +8.1
setup, shift, SS TT FF    +7,441, +7,601,       +7,442, +7,601,       +7,442, +7,601,
                          +7,689                +7,689                +7,689
hold, shift               as func               as func               as func
========================  ====================  ====================  ====================

Static IR drop (0.26%) and power at the workload (21.6 mW) are those of
release 1.1. The worst setup paths at SS are now the output of
``north_out_re[15]`` and a fourth-power path (+3.0 ps), where they were
the cosine to the derotators and ``south_out_phi[3]`` (+2.9 ps). Hold
lost 0.3 ps at TT and 0.2 ps at FF on paths that the ECO routed again.

7. Threshold flavours and leakage
=================================

``make level-targets`` on the final databases (run ``targets-eco1-2``)
gave the tile's figures below, at TT.

=================  ============  ============
Figure             Release 1.1   ECO 1
=================  ============  ============
cells              32,642        32,676
SLVT               7.6%          7.5%
LVT                19.1%         19.1%
RVT                73.4%         73.4%
leakage            54.371 uW     54.382 uW
=================  ============  ============

The top's own cells are unchanged (8,878, SLVT 6.2%, RVT 82.2%,
17.163 uW), and the block's leakage is 887.1 uW in release 1.1 and
887.3 uW in release 1.2.

8. Top
======

The top of release 1.2 is release 1.1's database, timed on the ECO
tile's views, and its GDS is release 1.1's DEF streamed with the ECO
tile's GDS. The sign-off of ``fafnir_cpr-eco1`` (run
``top-eco1-full-1``) holds it frozen against release 1.1's DEF, which
the finish step wrote from the same database, because the sign-off
takes no start that is the final layout itself. Its frozen check passed
on all 20 items (netlist, placement, clock tree, pins, pin order,
outline, base layers and the wiring of M1 to M7 with its vias), and the
four frozen figures are 0.

The sign-off figures of the top, release 1.1 (run ``top-full-12``)
against release 1.2 (run ``top-eco1-full-1``), are given in the table
below.

========================  ======================  ======================
Figure, ps                Release 1.1             Release 1.2
========================  ======================  ======================
setup, func, SS TT FF     +13.2, +137.5, +202.1   +13.0, +137.3, +201.8
hold, func, SS TT FF      +21.8, +10.8, +0.7      +21.8, +10.7, +0.7
setup, shift, SS TT FF    +367.2, +393.3, +406.6  +367.2, +393.3, +406.6
static IR drop            1.32%                   1.32%
power at the workload     353.9 mW                354.2 mW
========================  ======================  ======================

The worst setup at SS is still the output path of ``scan_out[2]``
from tile 15 (+13.0 ps against +13.2 ps). The top's paths moved by up
to 0.3 ps, through the ECO tile's models.

9. Own checks
=============

The project's checks on release 1.2, with the ECO tile's netlist,
views and database and the release top, gave the results below.

=====================  ================================================================
Check                  Result
=====================  ================================================================
four-state             0 unknown control outputs over 596 clk and 104 cfg_clk cycles,
                       on the ECO's synthesized tile (``four-state-eco1-1``)
flat timing            0 misses at SS and FF in both modes: setup +2.1 ps at SS
                       (``scan_out[2]``), wrap hop +62.7 ps, hold +0.2 ps at FF;
                       clock spread 25.4 ps at SS and 28.2 ps at FF
                       (``flat-eco1-2``)
view against flat      tile port registers +2.0 to +5.4 ps at SS (tile 0) and +2.4 to
                       +4.0 ps at FF later than in the view (``view-flat-eco1-1``)
clock slew             every tree pin under 60 ps: tile 58.7 ps SS, top 53.2 ps SS at
                       tile 0's clock pin (``clock-slew-eco1-2``)
scan shift             tile 4 of 4 chains (756, 756, 756, 757), 1,269 cycles; top 6 of
                       6 chains (12,096 to 12,112, 705, 283), 12,624 cycles, with the
                       ECO tile (``scan-shift-eco1-2``)
level targets          tile SLVT 7.5%, RVT 73.4%, 54.382 uW at TT; top as released
                       (``targets-eco1-2``)
hand-off views         25 views; LEF of both levels equal to release 1.1's; the top's
                       Liberty in both modes at SS, TT and FF holds 2,267 of 2,267
                       ports; 16 copies of the ECO tile in the merged GDS
                       (``handoff-eco1-2``)
=====================  ================================================================

The four-state simulation reads the synthesized netlists, which the
repair does not touch. The flat timing, clock slew and view reports
before the repair (``flat-eco1-1``, ``clock-slew-eco1-1``) gave the same
figures to 0.1 ps, and the top's scan shift passed on the ECO tile
before the repair as well (``scan-shift-eco1-1``).

10. DRC windows
===============

The sign-off's DRC check runs the kit's deck on a sample of 36 of the
tile's 76 windows of about 10 um, and does not judge markers in the 11
rules that stock blocks also break. The default draw of run
``tile-eco1-full-1`` and seven more (``--only drc --seed`` 1 to 7, runs
``drc-tile-eco1-1`` to ``drc-tile-eco1-7``) checked every window of the
ECO tile, as ``scripts/drc_coverage.py`` read them from the runs' window
cuts, and none found a judged marker. The figures are given in the table
below.

=======================  =======  ===========  ======  ==========  ======
Run                      Windows  New windows  Judged  Not judged  Time s
=======================  =======  ===========  ======  ==========  ======
``tile-eco1-full-1``     36       36           0       17,152      332
``drc-tile-eco1-1``      36       22           0       17,239      259
``drc-tile-eco1-2``      36       5            0       17,109      281
``drc-tile-eco1-3``      36       6            0       17,068      305
``drc-tile-eco1-4``      36       5            0       17,381      305
``drc-tile-eco1-5``      36       0            0       17,448      323
``drc-tile-eco1-6``      36       1            0       16,706      354
``drc-tile-eco1-7``      36       1            0       17,355      328
union                    76       .            0       36,008      .
=======================  =======  ===========  ======  ==========  ======

Most markers that are not judged lie in V4.M5.AUX.2 (18,906 distinct)
and V2.M3.AUX.2 (9,453), as in release 1.1. The top's sign-off run
checked 312 of the top's 1,560 windows, with no judged marker and 231,568 markers in the 15 rules that stock blocks also break, and no further draw was run on the top.

11. Sums
========

The SHA-256 sums of the final databases, GDS files and hand-off views
of release 1.2 on the build of this checkout are given in the table
below, as ``scripts/release_sums.sh 1.2`` printed them. The top's
database, its netlist and every LEF and SDC equal release 1.1's. The
GDS files carry the time of their writing in their headers, and the
top's SPEF files the date, so their sums differ from run to run; a
rebuild is compared on the databases, netlists and models.

=====================================================  ============  ================================================================
File                                                          Bytes  SHA-256
=====================================================  ============  ================================================================
build/fafnir_tile_eco1/final.odb                           64839379  cbaa9903acc2551f39d9305655ab9e39c6c9602dbb4d4bb66c28c10cae96bfa5
build/fafnir_cpr/final.odb                                221276259  30af087760bc180ed7db347f05cf414eb9e1791917045e6d99f1f8d76badbb8d
build/fafnir_tile_eco1/final.gds                           40588174  4750f1751fd3791685620c5cb605e0798c20ceaff633a762cea3f41104bc4630
build/fafnir_cpr_eco1/final.gds                           112360386  1435bb859aa65c9e3ac6295aa85a3d67bb12b605630308c858d582f678f319f3
build/handoff/release-1.2/gds/fafnir_cpr.gds              112360386  1435bb859aa65c9e3ac6295aa85a3d67bb12b605630308c858d582f678f319f3
build/handoff/release-1.2/gds/fafnir_tile.gds              40588174  4750f1751fd3791685620c5cb605e0798c20ceaff633a762cea3f41104bc4630
build/handoff/release-1.2/lef/fafnir_cpr.lef                 351191  8e96b8d57b5377f4afa233049172c528cc2818b7c8a1a995fc0b80eef6ecdead
build/handoff/release-1.2/lef/fafnir_tile.lef                 56117  c8fb3d3289844769d32bfb811ec9fbc70a6e22cc41a13ee9e08183fc2f46ee60
build/handoff/release-1.2/verilog/fafnir_cpr.v             33204564  ee6e4d2051890327c77ddcdadab8839983cd822aa7d726513c0964f46f91431d
build/handoff/release-1.2/verilog/fafnir_tile.v             7311488  fcb7ec21d33ac23f2a4bf6b8c5fd13fa50c7faa5fcac2a6e86c9009e8ca03c47
build/handoff/release-1.2/lib/fafnir_cpr_SS.lib             1883193  5f8fbf9f7f6897869c4e28abe97aa22c8e5b220ed762977c7ca666beff122283
build/handoff/release-1.2/lib/fafnir_cpr_TT.lib             1880796  d8ec2512283bc4b2978746b1c35190790d82926bc40af1ba91be9478bb51684a
build/handoff/release-1.2/lib/fafnir_cpr_FF.lib             1878379  da763e876a3582d56a8bf0b3f3eac2cc7facf65931f66c99a1a79a8ce7c24a1b
build/handoff/release-1.2/lib/fafnir_cpr_shift_SS.lib       1884165  1ff07058e711ea33ac95a7f5ac7ed309a0d1a4b8ec00f508892dbe118951d75e
build/handoff/release-1.2/lib/fafnir_cpr_shift_TT.lib       1881765  bca31dd045e81eb8b5053d21b64ff885157e667dca2eeb1bc35215549e7b3768
build/handoff/release-1.2/lib/fafnir_cpr_shift_FF.lib       1879348  19110e39f9acdec67cd63e9e7b21c832013c5a20aef1d62d23cd35c2bc645eaf
build/handoff/release-1.2/lib/fafnir_tile_SS.lib             272585  87de3a3334f7f81e6f4f0dd691d113959a873685ea507a1e98ede3bd0c877a4a
build/handoff/release-1.2/lib/fafnir_tile_TT.lib             272194  2ac238f2392f34c3e1a5964de9298e3262d5684c78988411d3e6396da682abf3
build/handoff/release-1.2/lib/fafnir_tile_FF.lib             271625  f9c079b5e2f2d541916a1f95ded8375e24204050d00e2f435cc9e74526834af8
build/handoff/release-1.2/spef/fafnir_cpr_SS.spef          31332640  39a20496ec02892ab0c6ba4e843c567e32eb17643fa447cf6bc82555912ca470
build/handoff/release-1.2/spef/fafnir_cpr_TT.spef          31332640  d9e8b74477e329960be71d14cdb7c98584085a6e11b18de30953ef1e11c6cb33
build/handoff/release-1.2/spef/fafnir_cpr_FF.spef          31332640  1ec8a0ae5fd5c1d42125708196bd0bb1f9389f6cf9abc7db265efd8e692ce087
build/handoff/release-1.2/spef/fafnir_tile_SS.spef         37965563  69e499d8d147364147029fab2e206c8bbc6667d89c1cc63c0849a3c6bab5b618
build/handoff/release-1.2/spef/fafnir_tile_TT.spef         37965563  6629483b7a11012b0aa6f8190f1b0974ed48d625c72bd4745832907b2b774b53
build/handoff/release-1.2/spef/fafnir_tile_FF.spef         37965563  a028c96ac1c3b19c53d554266c78136f2c56b104c755d839ce964d7211a3c271
build/handoff/release-1.2/sdc/fafnir_cpr.func.sdc              6016  720bd149583ccfb5a56303d1b50305b9f374748ed69c6e614e18903f6db31025
build/handoff/release-1.2/sdc/fafnir_cpr.shift.sdc             4924  36104caa80d846b53daeccca926ae48c9b5b0fa4f73972ccf9c16501809b1d30
build/handoff/release-1.2/sdc/fafnir_tile.func.sdc             4388  2adce0cb86e0dbc2ddd71d38d4ed471c2590c143a9e2ff3883fcf9f144d5eabc
build/handoff/release-1.2/sdc/fafnir_tile.shift.sdc            2711  9316883f8426a161a2755dca4825ae7a0d1d9697a4452fd1eeb1733a757d89ef
=====================================================  ============  ================================================================

12. Rebuild
===========

``make eco1`` was run a second time, in a fresh clone of commit
``91d6085`` on 4 threads, from the same release 1.1 tile (run
``tile-eco1-r2``). Its routing took the same nine rounds with the same
misses (27, 14, 8, 5, 3, 4, 6, 2, 0), and its routed, repaired and
final databases, its netlist, its LEF and its Liberty at SS and FF
equal those of ``tile-eco1-r1`` (12 threads) byte for byte. Its GDS
differs in the 1,014 bytes of its header times alone.

13. Not run
===========

``make signoff`` from a clean checkout has not been run for release
1.2, so these figures come from the build of this checkout, whose
release 1.1 databases equal those of ``clean-5``. The ECO's routing
ended clean only in its ninth round, since the scratch router does not
see every rule against the held wiring. The top's DRC windows beyond
one sample were not checked.
