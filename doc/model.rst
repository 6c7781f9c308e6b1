==========================================
Fafnir-CPR reference model
==========================================

1. Model
========

The reference model (``model/fafnir_model.py``) computes the method of
the specification (Fafnir-CPR carrier phase recovery, section 2)
directly, one block after another in stream order. It takes none of the
RTL's shortcuts. The quadrant of each block is the one whose step from
the previous block lies in -128 to 127, and every symbol is derotated
with the full 1,024-entry cosine and sine table, rounded half away from
zero. The arctangent follows its algorithm step by step, with the same
truncations.

A cycle-level layer applies the reset and latency rules of the
interface datasheet (Fafnir-CPR interface, sections 2 and 4.1) to a
stream of ``rst_n``, ``eq_valid`` and ``eq_data`` given once per
``clk`` cycle. It gives the expected ``fec_valid`` and ``fec_data``
after every edge and the slip counters after the pipeline has drained.
A cycle accepted at edge e has its slip events counted only if the core
is out of reset at every edge from e to e+19, because the counters sit
at stage 19. Its output appears after edge e+23 only if the core is out
of reset at every edge from e to e+23.

``FOURTH_POWER_BITS`` is read from the line
``localparam int FOURTH_POWER_BITS = N;`` of ``rtl/fafnir_pkg.sv``, and
is 6 when that file or line is missing. The model supports 5, 6 and 7.

2. Case files
=============

Each case is a set of three hex text files for ``$readmemh``, one line
per ``clk`` cycle and no comments. Edges are numbered from 0. The files
are listed in the table below.

=====================  ==========  ===============================================================
File                   Line width  Content of line c
=====================  ==========  ===============================================================
``NAME.stim.hex``      257 digits  bit 1025 ``rst_n``, bit 1024 ``eq_valid``, bits 1023:0
                                   ``eq_data``, driven before edge c and sampled at edge c
``NAME.expect.hex``    289 digits  bit 1154 check_valid, bit 1153 check_data, bit 1152
                                   ``fec_valid``, bits 1151:0 ``fec_data``, as they stand
                                   after edge c
``NAME.counts.hex``    4 digits    slip counter c (16 lines) after the whole case has run
                                   and drained, saturating at 0xFFFF
=====================  ==========  ===============================================================

``fec_valid`` is compared in every line with check_valid set. That bit
is clear only before the core reset has first acted, while the outputs
are still unknown after power-up. ``fec_data`` is compared in every line
with check_data set, which is every line with ``fec_valid`` expected
high and every later line. A core reset leaves ``fec_data`` holding the
last output. Where check_data is clear, the data field is zero.

Every case starts with ``rst_n`` low for 20 lines. Every case except
``saturate`` ends with at least 40 lines of ``eq_valid`` low and
``rst_n`` high, so the pipeline drains before the counters are read.

The ``saturate`` case is run differently. After its last stimulus line
the testbench repeats that line for a further 70,000 cycles. The last
expected line holds for all of those cycles, and the counts are those
after the repeats. The repeated cycle makes every block a slip event in
every cycle, and its steps add up to exactly one turn, so the quadrants
and the output repeat unchanged from cycle to cycle. The generator
checks this with the model over 300 repeats.

3. Running
==========

The commands below are run from the top of the checkout. None of them
needs more than the Python standard library, except the exhaustive
CORDIC check of the self-test, which uses numpy and is skipped without
it.

=============================================  ===================================================
Command                                        Action
=============================================  ===================================================
``python3 model/fafnir_model.py --self-test``  checks the model's tables, unwrap rule, term
                                               widths and arctangent (section 5)
``python3 model/gen_cases.py``                 writes every case and ``manifest.txt`` into
                                               ``tests/cases``, in about 10 s
``python3 model/gen_cases.py --check``         regenerates into a temporary folder and fails on
                                               the first file or line that differs from
                                               ``tests/cases``
``python3 model/gen_cases.py --bits 5``        writes cases for another fourth-power width, for
                                               trials (with ``--output DIR``)
=============================================  ===================================================

The generator prints the ``FOURTH_POWER_BITS`` value it used, and for
each case the counters and a count of the corner cases reached (rounding
ties, saturated outputs, zero windows, special steps and others).

4. Cases
========

The seeds are fixed, so every run gives the same files. The cases are
listed in the table below. Their lines add up to 7,117 without
``saturate`` and 7,197 with it (3.9 MB).

==================  =====  ==================================================================
Case                Lines  Content
==================  =====  ==================================================================
``workload``        3000   All-valid QPSK with additive noise, a phase random walk and a
                           frequency offset. Nine phase jumps of 43 to 46 degrees give
                           eight slip events, and one jump of 88 degrees is not seen.
                           This is the throughput and power run.
``gaps``            689    Single invalid cycles, an invalid first cycle after reset, runs
                           of two and three, alternating patterns and a 200-cycle gap. The
                           lanes next to the cycle boundary are larger and turned by 25
                           degrees, and invalid cycles carry random data, so a term that is
                           not zeroed changes block 0 or block 15.
``extremes``        207    Whole windows of (-128, -128) and (127, 127), mixed full-scale
                           patterns, zero windows, (-128, 0) cycles whose products fall
                           exactly on rounding ties, saturated outputs, phi at 0 and 255,
                           windows with ``|X| == |Y|``, X zero and Y zero, and random bytes.
``phase_ramp``      406    Phase ramps of one quadrant per 68, 132 and 324 symbols in both
                           directions, so the quadrant boundary is crossed at each block in
                           turn.
``decision_carry``  525    Random QPSK data with short gaps, so the differential decoding
                           across blocks and across cycles sees every quadrant change.
``reset_mid``       573    Minimum core resets in continuous traffic with outputs in flight,
                           a reset before any output of its segment, a 20-cycle reset in
                           alternating traffic and two resets two cycles apart. Each
                           segment starts with block 0 at phi 141 to 231. Only the last
                           segment is counted, with slips in blocks 5, 7 and 12.
``slips``           217    Steps of exactly 95, 96, 97, 127, -95, -96, -97, -127 and -128
                           and the wraps from 255 to 0 and back, each at all sixteen block
                           positions.
``random_traffic``  1500   Random valid patterns, random data in valid and invalid cycles,
                           phase jumps, and four core resets of 16 to 24 cycles.
``saturate``        80     One repeated cycle with a slip event in every block, driving all
                           counters to 0xFFFF (section 2).
==================  =====  ==================================================================

5. Self-test
============

The self-test checks facts that the RTL relies on, over the ranges given
in the table below. It exits with a non-zero status on any failure.

===================================  ============================================  ================
Check                                Range                                         Result
===================================  ============================================  ================
Full table against quarter table     all 1,024 theta, the quadrant applied as a    0 mismatches
                                     swap and negation
Nearest rounding tie                 all 2,048 coefficients                        0.0007 LSB away
Delta rule against nearest quadrant  all 65,536 phi pairs, 4 previous quadrants    0 mismatches
Term width                           every symbol, B = 5, 6, 7                     fits 4B - 1 bits
Window sum width                     eight extreme terms, B = 5, 6, 7              fits 4B + 2 bits
CORDIC registers                     every normalized (u, v) pair of the octant    largest 9,539
Arctangent error                     every normalized pair, and a sweep of (X, Y)  1.358 steps
                                     for B = 5, 6, 7
===================================  ============================================  ================

The worst arctangent error is 1.358 steps of the 1,024 circle, which
is 0.34 of a phi step. Most of it comes from the truncation of
``z >> 4``, which loses up to one step, and the rest from the residual
angle after ten iterations. The self-test allows 1.5 steps.

6. ECO 1
========

The model of release 1.2 is the release model with ``SLIP_THRESHOLD``
at 112, as ``eco/eco1/model.patch`` gives it. The same patch adds the
case ``slip_threshold`` to the generator and makes ``saturate`` a pair
of cycles. ``make eco1-cases`` writes the patched cases into
``eco/eco1/tests.patch``, and ``make eco1-check-cases`` regenerates
them in the patched copy and fails on the first line that differs.
