==========================================
First flat timing across the hierarchy
==========================================

1. Run
======

Run ``flat-1`` timed the routed top of run ``top-route-3`` with sixteen
copies of the routed tile of run ``tile-w5-r2`` as one design in sta
(``make flat-timing``): the top's final netlist and its extracted
parasitics, and the tile's final netlist with its own parasitics read
for each copy. It ran in both modes at SS and FF, four sessions side by
side, about 6 minutes each.

The set is not consistent. The top was balanced and repaired against
the timing model of an earlier routed tile, and the tile netlist timed
here is that of run ``tile-w5-r2``. The figures show what the check
sees, and are not the design's final timing.

2. Results
==========

The worst slack of each group is given in the table below. The line
"whole design" was taken from the first path group only, which the
script has since corrected, so it is left out.

====================================  ============  ============  ============  ============
Group                                 func SS       func FF       shift SS      shift FF
====================================  ============  ============  ============  ============
across the tile boundary, setup       -95.2 ps      +178.6 ps     +6,445 ps     +7,004 ps
across the tile boundary, hold        +28.6 ps      -17.3 ps      +28.6 ps      -17.3 ps
column up, setup                      +36.7 ps      +423.0 ps     +9,149 ps     +9,535 ps
column down, setup                    +251.0 ps     +496.9 ps     +9,363 ps     +9,609 ps
wrap hop, tile 0 to tile 15, setup    -95.2 ps      +178.6 ps     +9,017 ps     +9,291 ps
straddle, tile 15 to the top, setup   +88.7 ps      +357.2 ps     +9,201 ps     +9,469 ps
====================================  ============  ============  ============  ============

3. Findings
===========

The wrap hop misses setup at SS by 95.2 ps flat, against 13.1 ps with
the tile's timing model in run ``top-route-3``. The tile's real
insertion and the model of the earlier tile differ, and the top's tree
was balanced to the model. A hold path across the tile boundary misses
by 17.3 ps at FF in both modes. Both must be judged again once the top
is rebuilt on the views of a tile routed from the present netlist.
