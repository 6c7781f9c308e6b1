==========================================
Release 1.0 from a clean checkout
==========================================

1. Run
======

Run ``clean-4`` is ``make signoff THREADS=8 TOP_THREADS=8``, run once
as one command on a fresh clone of commit ``be0afb0`` with an empty
build folder. After it, ``signoff run --release`` ran on each level of
that build, with its own output folder: the tile's beside the top's
flow (run ``tile-release-1``), the top's beside the project's own
checks at the end of ``make signoff`` (run ``top-release-1``).

Commit ``be0afb0`` holds the flat hold fix of the run record "Flat hold
on the top's budget reference" and the top's figures of run
``top-record-1`` in ``runs/signoff.csv``.

2. Stages
=========

The run times of the stages, from the build's run time reports, are
given in the table below. The tile and the top shared the machine with
other runs for most of the time.

=====================================  ==========  ==========
Stage                                  Tile        Top
=====================================  ==========  ==========
synthesis to placement                 2.1 min     2.4 min
clock tree and hold repair             1.7 min     2.8 min
global and detailed routing            15.4 min    17.6 min
repair rounds after routing            34.9 min    34.2 min
leakage recovery and checks            3.7 min     0.9 min
fill, GDS, views                       2.1 min     0.7 min
total                                  59.8 min    58.6 min
=====================================  ==========  ==========

The final database of the tile equals that of run ``tile-w5-r5``, and
that of the top equals that of run ``top-route-10`` (6 threads), byte
for byte (SHA-256 of ``final.odb``; the top's ``final.v`` too). The GDS
files differ only in their time stamps.

3. Sign-off
===========

=====================  ==================================  ==================================
Run                    fafnir_tile                         fafnir_cpr
=====================  ==================================  ==================================
make signoff           SIGNOFF PASS, 28 passed             SIGNOFF PASS, 30 passed
                       (``tile-full-7``)                   (``top-full-9``)
release                SIGNOFF PASS (``tile-release-1``)   see section 5
setup at SS            +0.9 ps                             +23.4 ps
hold at FF             +6.2 ps                             +7.0 ps
static IR drop         0.26% (1.82 mV)                     1.31% VSS, 1.22% VDD
DRC, LVS               0 judged markers, clean             0 judged markers, clean
power at the workload  21.5 mW                             351.3 mW (tiles included)
=====================  ==================================  ==================================

The record check of both runs passed against ``runs/signoff.csv``:
the tile's figures are those of run ``tile-full-6`` on the same
database, the top's those of ``top-record-1`` on the same database
(power 351.27 against 351.12 mW recorded from ``top-route-9``).

4. Own checks
=============

The project's own checks that ``make signoff`` runs after the two
sign-off runs gave the results below.

=====================  ================================================================
Check                  Result in ``clean-4``
=====================  ================================================================
four-state             0 unknown control outputs over 596 clk and 104 cfg_clk cycles
flat timing            setup and hold met at SS and FF in both modes (hold +5.3 ps at
                       FF, setup +3.0 ps at SS); clock spread 71.0 ps at SS and
                       60.1 ps at FF against 30 ps: FAIL
clock slew             every tree pin under 60 ps: tile 55.7 ps SS, 49.3 TT, 50.4 FF;
                       top 49.2 ps SS, 42.2 TT, 39.5 FF, both modes
scan shift             tile 4 of 4 chains (756, 756, 756, 757), top 6 of 6 chains
                       (12,096 to 12,112, 705, 283), 12,624 cycles
level targets          placed tile utilization 57.9%; final tile SLVT 6.6%, RVT
                       73.9%; final top SLVT 4.2%, RVT 83.5%; all pass
hand-off views         22 views; the top's LEF and Liberty at SS, TT and FF hold
                       2,267 of 2,267 ports; 16 copies of the tile in the merged GDS
=====================  ================================================================

``make signoff`` therefore ended with an error, on the flat clock
spread alone, which stands in ``signoff/pending``. It took 3 hours
27 minutes, beside other runs.

5. Release and record
=====================

``signoff run --release`` gave SIGNOFF PASS on both levels of the
build: ``fafnir_tile`` with 28 checks passed (``tile-release-1``) and
``fafnir_cpr`` with 30 passed (``top-release-1``), each with its
record check passing against ``runs/signoff.csv``. The sign-off
command refuses ``--record`` together with ``--release``, so the
figures were then written from the same build by a run of their own
on each level (``--only placement,routing,timing,power --record``,
runs ``tile-record-1`` and ``top-record-2``). Only the top's power
changed in the file: 351.274 mW against 351.12 mW recorded from run
``top-route-9``.
