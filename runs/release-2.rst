==========================================
Release 1.1 from a clean checkout
==========================================

1. Run
======

Run ``clean-5`` is ``make signoff THREADS=8 TOP_THREADS=8``, run once
as one command on a fresh clone of commit ``f1a7a5d`` with an empty
build folder. After it, ``signoff run --release`` ran on each level of
that build, with its own output folder: the tile's beside the top's
flow (run ``tile-release-2``), the top's beside the top's sign-off
run in ``make signoff`` (run ``top-release-2``).

Commit ``f1a7a5d`` holds the wrap hop's repeaters of the run record
"Wrap hop repeaters", the parasitics check of flat timing, and the
figures of runs ``tile-full-8`` and ``top-full-11`` in
``runs/signoff.csv``.

2. Stages
=========

The run times of the stages, from the build's run time reports, are
given in the table below. The tile's flow ran beside a continuous integration run and short
probes on other builds, and the top's sign-off ran beside its release
run.

=====================================  ==========  ==========
Stage                                  Tile        Top
=====================================  ==========  ==========
synthesis to placement                 3.6 min     4.1 min
clock tree and hold repair             19.7 min    11.3 min
global and detailed routing            21.3 min    18.3 min
repair rounds after routing            43.1 min    50.6 min
leakage recovery and checks            5.5 min     1.8 min
fill, GDS, views                       4.0 min     1.3 min
total                                  97.3 min    87.5 min
=====================================  ==========  ==========

The tile's clock tree stage holds the port register balance (18.6
minutes), and the top's the tree's balance (9.7 minutes). The tile's
release run (11.3 minutes) ran beside the top's placement and tree.

The final database of the tile equals that of run ``tile-w5-r7``, and
that of the top equals that of run ``top-route-16`` (10 threads), byte
for byte (SHA-256 of ``final.odb``; the tile's views and the top's
``final.v`` too).

3. Sign-off
===========

=====================  ==================================  ==================================
Run                    fafnir_tile                         fafnir_cpr
=====================  ==================================  ==================================
make signoff           SIGNOFF PASS, 28 passed             SIGNOFF PASS, 30 passed
                       (``tile-full-9``)                   (``top-full-12``)
release                SIGNOFF PASS, 28 passed             SIGNOFF PASS, 30 passed
                       (``tile-release-2``)                (``top-release-2``)
setup at SS, TT, FF    +2.9, +36.8, +53.7 ps               +13.2, +137.5, +202.1 ps
hold at SS, TT, FF     +5.1, +7.6, +8.3 ps                 +21.8, +10.8, +0.7 ps
shift mode, hold       +5.1 ps SS, +8.3 ps FF              +21.8 ps SS, +0.7 ps FF
static IR drop         0.26% VDD, 0.19% VSS                1.23% VDD, 1.32% VSS
DRC, judged markers    0 in 36 of 76 windows               0 in 312 of 1,560 windows
DRC, not judged        17,147 in 11 rules                  231,552 in 15 rules
LVS                    clean (metal traced to pins)        clean (metal traced to pins)
die                    186.57 x 37.80 um (7,052 um2)       199.53 x 775.98 um (154,831 um2)
power at the workload  21.6 mW                             353.9 mW (tiles included)
=====================  ==================================  ==================================

The setup and hold figures are the worst of the functional mode
unless named; TNS is 0 at every corner and mode. The DRC check runs
the kit's deck on a sample of 10 um windows and does not judge markers
in the rules that stock blocks also break. The DRC figures are those
of runs ``tile-full-8`` and ``top-full-11`` on the same layouts, since
those of ``clean-5`` were not kept. Ten further draws on the tile
(``--seed`` 1 to 10, runs ``drc-tile-1`` to ``drc-tile-10``) checked
every one of its 76 windows, 36 in each run, with no judged marker.
The top's remaining windows were not checked. The record check of
every run passed against ``runs/signoff.csv``, and the lock was
compared and passed.

4. Own checks
=============

The project's own checks that ``make signoff`` runs after the two
sign-off runs gave the results below.

=====================  ================================================================
Check                  Result in ``clean-5``
=====================  ================================================================
four-state             0 unknown control outputs over 596 clk and 104 cfg_clk cycles
flat timing            0 misses at SS and FF in both modes: setup +2.3 ps at SS
                       (``scan_out[2]``), wrap hop +62.7 ps, hold +0.2 ps at FF;
                       clock spread 25.3 ps at SS and 28.5 ps at FF; every loaded
                       driver annotated
clock slew             every tree pin under 60 ps: tile 58.6 ps SS, 52.7 TT, 53.2 FF;
                       top 51.9 ps SS, 48.0 TT, 47.6 FF, both modes
scan shift             tile 4 of 4 chains (756, 756, 756, 757), 1,269 cycles; top
                       6 of 6 chains (12,096 to 12,112, 705, 283), 12,624 cycles
level targets          placed tile utilization 57.9%; final tile SLVT 7.6%, RVT
                       73.4%, 54.4 uW; final top SLVT 6.2%, RVT 82.2%, 17.2 uW;
                       all pass
hand-off views         22 views; the top's LEF and Liberty at SS, TT and FF hold
                       2,267 of 2,267 ports; 16 copies of the tile in the merged GDS
=====================  ================================================================

``make signoff`` ended with exit status 0 after 5 hours 20 minutes;
the four-state simulation took 18 minutes, the tile's scan shift 5 and
the top's 51.

5. Record
=========

The figures of ``runs/signoff.csv`` were written from runs
``tile-full-8`` and ``top-full-11`` on databases that ``clean-5``
rebuilt byte for byte, and every record check of ``clean-5`` and of the
release runs passed against them, so the file stands as written.

6. Sums
=======

The SHA-256 sums of the final databases, GDS files and hand-off views
of release 1.1 are given in the table below, as
``scripts/release_sums.sh 1.1`` printed them on the build of
``f1a7a5d``'s databases (the final databases equal those of
``clean-5``) and its hand-off views (``make handoff-1.1``, run
``handoff-4``). The GDS files carry the time of their writing in
their headers, and the top's SPEF files the date, so their sums differ
from run to run; a rebuild is compared on the databases, netlists and
models.

===================================================  ============  ================================================================
File                                                        Bytes  SHA-256
===================================================  ============  ================================================================
build/fafnir_tile/final.odb                              64765606  93e1985bb485d1407d50c4f08c0c49745b25236f6b9d1ee550954ab017bb1015
build/fafnir_cpr/final.odb                              221276259  30af087760bc180ed7db347f05cf414eb9e1791917045e6d99f1f8d76badbb8d
build/fafnir_tile/final.gds                              40507676  6deb990ddbe16e2030f0f74664c57ef1b869518381a947a8524fb2a71d6a6c5f
build/fafnir_cpr/final.gds                              112279802  9e71b3ccc01bd5404dd07a17371afc801cd32f974d4b375f444355ab8067caf9
build/handoff/release-1.1/gds/fafnir_cpr.gds            112279802  9e71b3ccc01bd5404dd07a17371afc801cd32f974d4b375f444355ab8067caf9
build/handoff/release-1.1/gds/fafnir_tile.gds            40507676  6deb990ddbe16e2030f0f74664c57ef1b869518381a947a8524fb2a71d6a6c5f
build/handoff/release-1.1/lef/fafnir_cpr.lef               351191  8e96b8d57b5377f4afa233049172c528cc2818b7c8a1a995fc0b80eef6ecdead
build/handoff/release-1.1/lef/fafnir_tile.lef               56117  c8fb3d3289844769d32bfb811ec9fbc70a6e22cc41a13ee9e08183fc2f46ee60
build/handoff/release-1.1/verilog/fafnir_cpr.v           33204564  ee6e4d2051890327c77ddcdadab8839983cd822aa7d726513c0964f46f91431d
build/handoff/release-1.1/verilog/fafnir_tile.v           7308956  04bd52fe38dea22f6ad7f48282d1823fbbfc06f66450ae7ba116f5de7e70e562
build/handoff/release-1.1/lib/fafnir_cpr_SS.lib           1883193  2ccfcff1969facde233bea4614c90effbf4c3f40b974fd407b01c03bf7ea1974
build/handoff/release-1.1/lib/fafnir_cpr_TT.lib           1880795  c14fe163bf7cb4c9db91c831f9e86b4d2de2add08f75c3196b7862f4c6905388
build/handoff/release-1.1/lib/fafnir_cpr_FF.lib           1878379  1cd83bb70ec085a0bec4cf07aa5d59a68097de437fe1c4b251ff91e5e49bd8dd
build/handoff/release-1.1/lib/fafnir_tile_SS.lib           272585  337751fe16c82637180562b0091833188e940591b7ec122dda795afd416ff3f1
build/handoff/release-1.1/lib/fafnir_tile_TT.lib           272194  9360738804f54fd9de62e9c2df2e3b4fac3bf2c9c3539733c6cf6750ff4fa282
build/handoff/release-1.1/lib/fafnir_tile_FF.lib           271626  d620c1948db46058065cf5734db8d143eda7466a22023e4332f8a98b440e701c
build/handoff/release-1.1/spef/fafnir_cpr_SS.spef        31332640  a79e34a72a8761046ad343082ed1e35369d315cca52c5ecca9f1d13e95c369e9
build/handoff/release-1.1/spef/fafnir_cpr_TT.spef        31332640  4e68671b0e6684feace0f6b0daaee6949d6365ca0a47a7fd8a214bada41c8a1b
build/handoff/release-1.1/spef/fafnir_cpr_FF.spef        31332640  7a4162110a17f7464fe9bd4eca512f5594930cb1f8982f729deff13d87e8e289
build/handoff/release-1.1/spef/fafnir_tile_SS.spef       37814444  76c4e656a8cbfdae2f35286dc4f0619bdeaa963dd772285e7d05c6746744c57b
build/handoff/release-1.1/spef/fafnir_tile_TT.spef       37814444  a4f069e9283d3f395ffe46e07a0ad9fc32954887fc1e55d35d40bfb6095375ad
build/handoff/release-1.1/spef/fafnir_tile_FF.spef       37814444  3f19d1488295fa1665a45c9ef5751c087e5469e97f29a31158bc2dba7e9be25e
build/handoff/release-1.1/sdc/fafnir_cpr.func.sdc            6016  720bd149583ccfb5a56303d1b50305b9f374748ed69c6e614e18903f6db31025
build/handoff/release-1.1/sdc/fafnir_cpr.shift.sdc           4924  36104caa80d846b53daeccca926ae48c9b5b0fa4f73972ccf9c16501809b1d30
build/handoff/release-1.1/sdc/fafnir_tile.func.sdc           4388  2adce0cb86e0dbc2ddd71d38d4ed471c2590c143a9e2ff3883fcf9f144d5eabc
build/handoff/release-1.1/sdc/fafnir_tile.shift.sdc          2711  9316883f8426a161a2755dca4825ae7a0d1d9697a4452fd1eeb1733a757d89ef
===================================================  ============  ================================================================
