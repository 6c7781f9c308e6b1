==========================================
ECO 1 testbench on the patched sources
==========================================

1. Cases
========

ECO 1 moves the slip threshold from 96 to 112 (Fafnir-CPR carrier phase
recovery, section 6). Its RTL, model, case and testbench changes are
the patches in ``eco/eco1``, applied by ``make eco1-src`` to a copy of
the release 1.1 sources in ``build/eco1/src``. The model patch sets the
threshold to 112, adds the case ``slip_threshold`` to the generator and
changes ``saturate``. The cases that it gives are kept in ``tests.patch`` and are written by ``make eco1-cases``.
``make eco1-check-cases`` regenerates them in the copy and fails on the
first line that differs.

The new case ``slip_threshold`` (326 lines) holds steps of exactly 95,
96, 111, 112, 127, -96, -111, -112 and -128, each at all sixteen block
positions, so block 0 meets each of them against block 15 of the cycle
before. Ahead of those steps, a segment at phi 0 is followed by a
minimum core reset, and the first block after it is at phi 112. That
block would be a step of 112 from the carried phi and from the cleared
one, and must not count. The ``slips`` run of the testbench plays
``slips`` and then ``slip_threshold``, and reads the counters through
SNAPSHOT after each, so the number of runs stays at twelve.

A single repeated cycle can no longer saturate every counter. At a
threshold of 112, an event step turns the next window, taken with
alternating sign, by at most 16 of the 256 phi steps of a turn. The
sixteen windows of a cycle whose steps close to whole turns then lie
within half a circle, so their alternating sum can't be zero, as the
lanes of a repeated cycle require. The ``saturate`` case therefore
repeats a pair of cycles, whose 32 steps (114 to 122 and three of -122
to -125) turn the windows once, and
the testbench repeats its last two lines 70,000 times in turn. All
sixteen counters still reach 0xFFFF.

The counts of the other cases follow from the model. The stimulus and
expected outputs of every case except ``saturate`` are unchanged. The
sums of the sixteen counts of each case are given in the table below.

==================  ===========  ===========
Case                Release 1.1  ECO 1
==================  ===========  ===========
``workload``        8            5
``extremes``        47           27
``reset_mid``       2            0
``slips``           132          58
``slip_threshold``  .            74
``random_traffic``  24           11
``saturate``        16 x 65,535  16 x 65,535
==================  ===========  ===========

2. Release 1.1 RTL
==================

The patched testbench and cases were run on the release 1.1 RTL (run
``eco1-bench-r11``, the top's design description with the files of
``rtl/``, ``--only design,bench``). Eight of its twelve runs failed on
the counters, as they must. The tool's lines for the ``slips`` run and
the run's own lines for the new case are shown below.

.. code-block:: text

   FAIL  bench        8 of 16 items passed, 48 s
   fail run/test=slips: BENCH FAIL slips: 2 errors, after: ERROR 494.613 ns: slips counters:
        SNAPSHOT registers read 8 8 10 9 10 7 8 8 9 8 7 8 8 9 8 7, expected 3 3 4 3 5 3 4 3 5 4 3 3 4 4 4 3
   ERROR 1019.613 ns: slip_threshold counters: SNAPSHOT registers read
        11 8 9 9 9 9 9 10 10 9 9 10 8 10 10 9, expected 7 4 5 5 4 5 4 5 5 4 4 5 4 5 4 4

Every block of ``slip_threshold`` counts four more on release 1.1, one
for each of 96, 111, -96 and -111. The runs ``workload``, ``extremes``,
``reset_mid``, ``random_traffic``, ``control``, ``control_traffic`` and
``resets`` failed on their counters as well. ``saturate`` passed,
since every step of its pair is an event at both thresholds.

The cases were also run on four copies of the ECO 1 RTL with a
threshold one step off, and on one without the mask of the first block
after a core reset, with the ``slips`` run alone (runs ``eco1-probe-1``
to ``eco1-probe-5``). Every probe failed, with the counters that differ
given in the table below. The missing mask was caught by
``slip_threshold`` alone, because no first block of ``reset_mid`` is an
event at 112.

=====================================  ==============================================
Slip compare of the probe              Counters that differ from the model
=====================================  ==============================================
``step >= 113 || step <= -112``        ``slip_threshold`` all 16, one fewer each;
                                       ``slips`` block 8
``step >= 112 || step <= -111``        ``slip_threshold`` all 16, one more each;
                                       ``slips`` block 2
``step >= 112 || step <= -113``        ``slip_threshold`` all 16, one or two fewer
``step >= 111 || step <= -112``        ``slip_threshold`` all 16, one or two more
first block after a reset not masked   ``slip_threshold`` block 0, 8 for 7
=====================================  ==============================================

3. ECO 1 RTL
============

The first runs used copies of ``signoff/fafnir_tile.toml`` and
``signoff/fafnir_cpr.toml`` whose design entries name
``eco/eco1/fafnir_tile.json`` and ``eco/eco1/design.json``, with
``-j 4``, before the ECO 1 configurations existed. The results are
given in the table below, from runs ``eco1-bench-tile-1`` and
``eco1-bench-top-1`` (``--only lock,design,bench``),
``eco1-coverage-tile-1`` and ``eco1-coverage-top-1`` (``--only
coverage``), and ``eco1-mutants-tile-1`` and ``eco1-mutants-top-1``
(``--only mutants``). The whole sign-off runs of the configurations
``fafnir_tile-eco1`` and ``fafnir_cpr-eco1`` (``tile-eco1-full-1`` and
``top-eco1-full-1``) then passed bench, coverage, mutants and the
gate-level runs on the ECO's synthesized and final netlists as well.

======================  ==========================  ==========================
Check                   Tile                        Top
======================  ==========================  ==========================
lock, design, bench     PASS, 15 of 15 items        PASS, 16 of 16 items
rtl_simulation_s        6.9 s                       6.7 s
bench_latency_cycles    23, spread 0                23, spread 0
symbols per cycle       64                          64
coverage, lines         153 of 153                  269 of 269
coverage, branches      51 of 51                    98 of 98
mutants, all            30 of 30 (2 equivalent)     30 of 30
mutants, control        20 of 20                    20 of 20
======================  ==========================  ==========================

The release bench on the release sources still passes (runs
``r11-bench-tile-1``, 15 of 15 items, and ``r11-bench-top-1``, 16 of
16, with ``make check-cases``). Its runs took 6.9 s (tile) and 5.5 s
(top) of simulation. The times vary by a second or so with the load of
the machine, and both levels stay far inside the 40 s of all runs
together. No mutant survived, so no case was added for
one. The draw took seven mutants of the slip compare at the tile, all
caught by ``extremes``.

4. Not checked
==============

Mutants were drawn with the default seed only. The continuous
integration script, with its four ECO 1 steps, was run whole on a clean
clone of the commit that holds this record.
