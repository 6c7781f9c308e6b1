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
DRC, LVS               0 judged markers, clean             0 judged markers, clean
die                    186.57 x 37.80 um (7,052 um2)       199.53 x 775.98 um (154,831 um2)
power at the workload  21.6 mW                             353.9 mW (tiles included)
=====================  ==================================  ==================================

The setup and hold figures are the worst of the functional mode
unless named; TNS is 0 at every corner and mode. The record check of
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
