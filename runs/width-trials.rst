==========================================
Width trials of the fourth-power input
==========================================

1. Runs
=======

The tile was synthesized at full size with ``FOURTH_POWER_BITS`` at 5,
6 and 7, with the flow's synthesis script (``flow/tile/synth.tcl``) at
the slow corner and the functional clock of 888 ps. Width 6 is the
first synthesis of the complete RTL (run ``tile-w6-s1``). Widths 5 and 7
were built by ``make tile-width-5`` and ``make tile-width-7``, which
synthesize a copy of the package with the width changed and leave
``rtl/`` as it is. The results are given in the table below.

==========  =====  =======  ========  =====  =====  =====
Run         Width  Cells    Area um2  Flops  LVT    SLVT
==========  =====  =======  ========  =====  =====  =====
tile-w5-s1  5      29,400   3,627.9   3,047  3,685  7,418
tile-w6-s1  6      36,171   4,387.4   3,215  4,151  10,535
tile-w7-s1  7      52,350   6,075.4   3,383  7,903  22,724
==========  =====  =======  ========  =====  =====  =====

The top's own logic at the first synthesis (run ``top-s1``) has 4,963
cells and 991 flops, with the tiles as black boxes.

2. Decision
===========

The target is about 27,000 cells a tile and 440,000 cells as placed.
Width 5 comes nearest to both. Sixteen tiles of 29,400 cells and the
top's 4,963 give about 475,000 cells at synthesis, and width 6 would
give about 584,000. Width 7 doubles the window and arctangent adders
and is out of reach of the tile area.

The window sum keeps exactly the terms of the method at every width, so
the choice changes only the resolution of the fourth power. The
arctangent does not lose precision at width 5. Its sweep in the model
self-test gives a worst error of 1.243 steps of the 1,024 circle at
widths 5, 6 and 7 alike, and the CORDIC alone at most 1.358 steps over
all 12-bit inputs, because the normalization takes the upper 12 bits of
the larger sum part at every width. The effect of the coarser symbol
truncation on the phase noise of the estimate was not measured.

3. Follow-up
============

``FOURTH_POWER_BITS`` was set to 5 and the test cases were regenerated.
The bench passed all twelve runs at width 5. The tile was then placed
at width 5 (run ``tile-w5-p1``). The cell count of later runs differs
by a few hundred from the trial, because the imaginary boundary ports
were narrowed afterwards (record ``top-p1``).
