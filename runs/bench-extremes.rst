==========================================
Bench run with the extremes case failing
==========================================

1. Failure
==========

The first bench run on the complete RTL at width 6 (run ``bench-1``,
``signoff run signoff/fafnir_cpr.toml --only lock,design,bench``)
passed 15 of its 16 items. The ``extremes`` run reported 12 errors,
the first of them shown below.

.. code-block:: text

   fail run/test=extremes: BENCH FAIL extremes: 12 errors, after:
   ERROR extremes line 145 lane 1: expected I' -128 Q' -128 b1b0 00,
         got I' 125 Q' -127 b1b0 01

2. Diagnosis
============

The reference model, run on the committed stimulus file, gave exactly
the RTL's values for that line. The committed expected file had been
computed from other symbols. The near-diagonal patterns of the case
generator moved one of I and Q of the value -128 one step further
down, to -132. The stimulus file wrote the low 8 bits (124), while the
model computed with -132, so the two files disagreed.

3. Fix
======

The model now rejects a symbol outside 8 bits, and was seen to fail on
the old generator with the message below. The generator steps the
negative diagonal toward zero.

.. code-block:: text

   ValueError: line 122 holds a symbol outside 8 bits: (-132, -128)

After the cases were regenerated (run ``bench-2``), all 16 items
passed, with the figures in the table below. No RTL was changed.

==========================  ========  ========
Figure                      bench-1   bench-2
==========================  ========  ========
bench items passed          15 of 16  16 of 16
errors in ``extremes``      12        0
bench_symbols_per_cycle     64        64
bench_latency_cycles        23        23
bench_lane_latency_spread   0         0
==========================  ========  ========
