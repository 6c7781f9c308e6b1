==========================================
Fafnir-CPR runs
==========================================

1. Flow runs
============

Every run below was made from the repository with the make targets of
its level, on 8 threads for the tile and 6 for the top. Timing is at
SS (0.63 V, 100 C) with 5% derates early and late and 25 ps of setup
uncertainty: with ideal clocks and estimated parasitics at placement,
and with the built tree and extracted parasitics once routed. At
placement hold is with ideal clocks, and it is repaired only after the
clock tree is built. Overflow is that of global routing, DRC the
router's violations at the end. Area is the standard-cell area at
synthesis, the design area at placement, or the cell area that
sign-off reads from a routed tile.

The runs are listed in the table below. A record gives the cause and
fix for each run that decided something.

============  ===========  ==========  ==========  =========  ========  ===  ============  ==============================
Run           Stage        WNS ps      TNS ps      Hold ps    Overflow  DRC  Area um2      Record
============  ===========  ==========  ==========  =========  ========  ===  ============  ==============================
tile-w6-s1    synthesis    .           .           .          .         .    4,387.4       Width trials
tile-w5-s1    synthesis    .           .           .          .         .    3,627.9       Width trials
tile-w7-s1    synthesis    .           .           .          .         .    6,075.4       Width trials
tile-w6-p1    placement    0.0         0.0         -8.9       .         .    4,666         Width trials
tile-w5-p1    placement    0.0         0.0         -9.5       .         .    3,870         Tile placement and the strap
tile-w5-p2    placement    -5.6        -14.2       -9.2       .         .    3,870         Tile placement and the strap
tile-w5-p3    placement    0.0         0.0         -9.5       .         .    3,870         Tile placement and the strap
tile-w5-p4    placement    0.0         0.0         -9.3       .         .    3,909         Top placement
tile-w5-p5    placement    0.0         0.0         -9.3       .         .    3,907         Top placement
tile-w5-p6    placement    0.0         0.0         -7.7       .         .    3,842         Four-state and FSM extraction
top-s1        synthesis    .           .           .          .         .    633.9         Width trials
top-s2        synthesis    .           .           .          .         .    629.2         Top placement
top-s3        synthesis    .           .           .          .         .    629.2         Top placement
top-p1        placement    failed      .           .          .         .    .             Top placement
top-p2        placement    -355.3      -37,867.1   .          .         .    .             Top placement
top-p3        placement    -413.0      -44,321.2   .          .         .    .             Top placement
top-p4        placement    -68.2       -1,101.4    .          .         .    .             Top placement
top-p5        placement    -141.5      -341.1      .          .         .    .             Top placement
top-p6        placement    -3.5        -3.5        .          .         .    .             Top placement
top-p7        placement    -3.5        -3.5        .          .         .    .             Top placement
top-p8        placement    -21.8       -67.2       .          .         .    .             Top placement
top-p9        placement    -7.5        -7.5        .          .         .    .             Top placement
tile-w5-r2    routed       -16.8       -139.0      +2.4 FF    0         0    .             Tile routing
tile-w5-r3    routed       -50.9       -1,717.9    .          0         0    .             Tile routing
tile-w5-r4    routed       +4.3        0.0         +2.2 FF    0         0    4,142.4       Tile routing, present netlist
top-route-3   routed       -13.1       -13.1       +3.0 FF    0         0    .             Top routing
top-route-4   placement    -14.8       -14.8       .          .         .    .             Top routing, signed-off tile
top-route-5   routed       +61.9       0.0         +12.6 SS   0         0    .             Top routing, signed-off tile
top-route-6   routed       +33.8       0.0         +2.8 FF    0         0    .             Top routing, signed-off tile
top-route-7   routed       +61.7       0.0         +3.0 FF    0         0    .             Top routing, signed-off tile
tile-w5-r5    routed       +0.9        0.0         +6.2 FF    0         0    4,211.4       Tile closure, views
top-route-8   routed       +18.8       0.0         +5.6 FF    0         0    .             Top closure, recovered tile
top-route-9   routed       +22.5       0.0         +6.0 FF    0         0    .             Top closure, recovered tile
top-route-10  routed       +23.4       0.0         +7.1 FF    0         0    .             Flat hold, budget reference
tile-w5-r6    routed       +2.2        0.0         +6.0 FF    0         0    4,224         Tile clock tree, flat spread
top-route-11  routed       +14.4       0.0         +2.0 FF    0         0    .             Tile clock tree, flat spread
tile-w5-r7    routed       +2.9        0.0         +5.1 SS    0         0    4,205.5       Port register clock
top-route-12  stopped      .           .           .          0         .    .             Port register clock
top-route-13  stopped      .           .           .          .         .    .             Port register clock
top-route-14  routed       +14.8       0.0         +2.2 FF    0         0    .             Port register clock
top-route-15  routed       +12.7       0.0         +5.5 FF    0         0    .             Port register clock
top-route-16  routed       +15.2       0.0         +0.7 FF    0         0    1,168.8       Wrap hop repeaters
tile-eco1-r1  ECO, routed  +2.6        0.0         +5.1 SS    0         0    4,208.2       ECO 1
============  ===========  ==========  ==========  =========  ========  ===  ============  ==============================

The tile's worst setup slack at placement is +9.8 ps in runs
``tile-w5-p1`` and ``tile-w5-p3``, +9.5 ps in ``tile-w5-p4`` and
+9.1 ps in ``tile-w5-p5`` and +10.3 ps in ``tile-w5-p6``. Run
``tile-w5-p4`` has the narrowed imaginary ports, ``tile-w5-p5`` holds
``scan_en`` at 0 in the functional mode, and ``tile-w5-p6`` is
synthesized without FSM extraction. The routed runs are given in the
records "Tile clock tree and hold repair", "Tile routing, repair after
routing and sign-off", "Top clock tree on the placed tile's views",
"Top clock tree on the routed tile's views" and "Top routing on the
wider tile pitch", "Tile routing on the present netlist" and "Top
routing on the signed-off tile". Run ``tile-w5-r2`` was routed from the
netlist of run ``tile-w5-p5``, and run ``top-route-3`` holds an earlier
routed tile. Run ``tile-w5-r3`` stopped in its slow repair round, and
its figures are those after the fast round. Runs ``top-route-4`` and
``top-route-5`` held the placed views of the tile of ``tile-w5-r4``,
and ``top-route-5`` was stopped after its first detailed route, whose
figures are given. Runs ``tile-w5-r5``, ``top-route-8`` and
``top-route-9``, ``top-route-10``, ``tile-w5-r6`` and ``top-route-11`` end with the leakage recovery, and their figures are
those of the recovered databases (records "Tile closure with views for
flat timing", "Top closure on the recovered tile" and "Flat hold on the
top's budget reference"). Run ``top-route-10`` holds the tile hold
allowance in its hold repairs, on 6 threads. Run ``tile-w5-r6`` adds a
clock buffer every 20 um to the tile's tree, outside the committed flow,
and ``top-route-11`` holds that tile (record "Tile clock tree and the
flat spread"); the area of a routed tile is the design area there. Routed hold is
the worst of SS and FF. Hold is not given for the top, whose clock is ideal
across the whole column at placement. The top's column hops are given
in the record "Top placement". The top's area at placement is not
given, because its core is mostly the tiles and channels.

Run ``tile-w5-r7`` rebuilt the tile from its tree stage with the port
register clock balance, on 6 threads; its area is the cell area of its
sign-off run. Run ``top-route-12`` built the top's new tree on the
placed top and tile views of release 1.0, on 6 threads, and was stopped
in its repair rounds after detailed routing; run ``top-route-13`` held
the tile of ``tile-w5-r7`` and was stopped at global route for the taps
by side; run ``top-route-14`` holds that tile and every change, on 8
threads, and was resumed from its routed balance round after the
legalization fix (record "Port register clock and the flat spread").
Run ``top-route-15`` holds the views of ``tile-w5-r7`` written again
with the data pins' slew, and the setup allowance at the tile clock
pins in its setup repairs, on 10 threads. Run ``top-route-16`` rebuilt
that top from its placement with the wrap hop's repeaters, on 10
threads; its area is the cell area of its sign-off run (record "Wrap
hop repeaters"). Run ``tile-eco1-r1`` is ECO 1 on the tile of
``tile-w5-r7`` (``make eco1``, 12 threads), with the sign-off figures
of ``tile-eco1-full-1``; overflow is that of its scratch global routes,
and DRC the misses left by its last round (record "ECO 1").

2. Bench and sign-off runs
==========================

These runs use ``signoff run`` on the RTL with ``--only`` and are
listed in the table below.

===================  ==========================  ===========================================
Run                  Checks                      Result
===================  ==========================  ===========================================
bench-1              lock, design, bench         15 of 16, ``extremes`` failed (width 6)
bench-2              lock, design, bench         16 of 16 (width 6)
bench-3              lock, design, bench         16 of 16 (width 5, final cases)
mutants-1            mutants, top                bars met, 2 survivors (width 6)
mutants-2            mutants, top and tile       30 of 30 and 20 of 20 at both levels
coverage-1           coverage, top and tile      100% of lines and branches at both levels
early-1              early, tile                 PARTIAL, every judged item passed (``tile-w5-p5``)
early-2              early, top                  sdc failed, no TT view of the tile (``top-s2``)
early-3              early, top                  sdc failed, scan ports without a functional budget
early-4              early, top                  PARTIAL, every judged item passed (``top-s3``)
four-state-1         four-state simulation       412 unknown control outputs (``tile-w5-p5``)
four-state-2         four-state simulation       0 unknown control outputs (``tile-w5-p6``)
scan-shift-1         scan shift simulation       every chain of the tile and top shifts its length
tile-full-2          whole, tile                 FAIL: slack, ir, rtl, gatesim, record (``tile-w5-r2``)
top-full-1           whole, top                  FAIL: gatesim, structure, crossings, slack, electrical, levels, record
flat-1               flat timing, both levels    wrap hop -95.2 ps at SS, boundary hold -17.3 ps at FF
top-struct-1         structure, crossings, top   both pass on the final netlist of ``top-route-3``
gatesim-2            gatesim, top and tile       24 of 24 runs pass at each level, tile from ``tile-w5-p6`` synthesis
tile-full-3          whole, tile                 FAIL: pending rows of passed items (slack, ir), rtl open (``tile-w5-r4``)
tile-rtl-1           rtl, tile                   passes with the constant angle bits listed as retimed
tile-full-4          whole, tile, recorded       SIGNOFF PASS (``tile-w5-r4``), figures in ``runs/signoff.csv``
scan-shift-2         scan shift simulation       tile final netlist: 4 of 4 chains (756, 756, 756, 757)
four-state-3         four-state simulation       0 unknown control outputs over 596 clk and 104 cfg_clk cycles
top-full-2           whole, top                  FAIL: sdc (scan_out budget of 0 ps), pending rows of passed items
flat-2               flat timing, both levels    setup -8.9 ps SS, hold -23.2 ps FF; hops met (``top-route-7``)
top-full-3           whole, top                  no verdict: ended by the kernel for memory after 223 s, with flat timing alongside
top-full-4           whole, top, recorded        SIGNOFF OPEN: 28 passed, electrical open (2 slews at SS) (``top-route-7``)
scan-shift-3         scan shift simulation       top and tile final netlists: 6 of 6 chains, 12,624 cycles
clock-slew-1         clock slew, own script      FAIL: tile 66.5 ps SS (11 pins), top 103.1 ps SS (28 pins) (``tile-w5-r4``, ``top-route-7``)
tile-full-5          whole, tile                 SIGNOFF PASS, 28 passed (``tile-w5-r5``)
clock-slew-2         clock slew, own script      tile 55.7 ps SS; top 67.4 ps SS on ``top-route-8`` (FAIL), 49.2 ps on ``top-route-9``
flat-3               flat timing, func           setup -10.5 ps SS (wrap), hold -12.9 ps FF, spread 66.4 ps (``top-route-8``)
top-full-5           whole, top                  stopped in drc: only the stale pending slew row failed (``top-route-8``)
top-full-6           whole, top                  FAIL: record only, setup 22.4 ps against 63.2 ps recorded and wire +2.4%; 29 passed (``top-route-9``)
flat-4               flat timing, both modes     setup +3.0 ps SS, hold -19.6 ps FF, spread 73.8 ps (``top-route-9``)
scan-shift-4         scan shift simulation       final netlists: tile 4 of 4, top 6 of 6 chains, 12,624 cycles (``tile-w5-r5``, ``top-route-9``)
four-state-4         four-state simulation       0 unknown control outputs over 596 clk and 104 cfg_clk cycles (synthesis netlists)
handoff-1            hand-off views              22 views, LEF and Liberty pins 2,267 of 2,267 ports (``top-route-8``)
clean-1              make signoff, clean clone   stopped at the top's recovery: the top had been built on the placed tile's views (commit ``ea41649``)
tile-full-6          whole, tile, recorded       SIGNOFF PASS, 27 passed, figures written to ``runs/signoff.csv`` (``tile-w5-r5``)
top-full-7           whole, top, recorded        FAIL: levels, the tile's own run was emptied and running beside it; its IR and power lack the tiles (``top-route-9``)
top-full-8           whole, top, recorded        SIGNOFF PASS, 29 passed, figures written to ``runs/signoff.csv`` (``top-route-9``)
clean-2              make signoff, clean clone   stopped during the tile's routing, to free the machine for the recorded sign-off runs (commit ``b273cb7``)
clean-3              make signoff, clean clone   stopped in the top's repair rounds for ``clean-4``; its tile was ``tile-w5-r5`` byte for byte (commit ``5e6e3d9``)
flat-5               flat timing, func           reference over the top's registers: hold -6.6 ps FF, setup +3.0 ps SS (``top-route-9``)
top-timing-1         timing, top                 8 of 8 passed: setup +23.4 ps, hold +7.0 ps (``top-route-10``)
flat-6               flat timing, both modes     setup +3.0 ps SS, hold +5.3 ps FF, spread 71.0 ps SS (``top-route-10``)
clock-slew-3         clock slew, own script      tile 55.7 ps SS, top 49.2 ps SS, every corner and mode passes (``tile-w5-r5``, ``top-route-10``)
top-record-1         partial, top, recorded      placement, routing and timing figures renewed in ``runs/signoff.csv`` (--record): cell area 1,048.5 to 1,084.7 um2, setup +23.4 ps, hold +7.0 ps (``top-route-10``)
flat-7               flat timing, both modes     in ``clean-4``: setup +3.0 ps SS, hold +5.3 ps FF, spread 71.0 ps SS, 60.1 ps FF (FAIL)
flat-8               flat timing, both modes     wrap hop setup -19.7 ps SS, hold +1.4 ps FF, spread 52.4 ps SS (``top-route-11``)
clean-4              make signoff, clean clone   tile and top byte for byte as ``tile-w5-r5`` and ``top-route-10``; both levels SIGNOFF PASS; ends on the flat spread (commit ``be0afb0``)
tile-full-7          whole, tile                 SIGNOFF PASS, 28 passed, in ``clean-4``
top-full-9           whole, top                  SIGNOFF PASS, 30 passed, in ``clean-4``
four-state-5         four-state simulation       0 unknown control outputs over 596 clk and 104 cfg_clk cycles, in ``clean-4``
clock-slew-4         clock slew, own script      tile 55.7 ps SS, top 49.2 ps SS, every corner and mode passes, in ``clean-4``
scan-shift-5         scan shift simulation       tile 4 of 4, top 6 of 6 chains, 12,624 cycles, in ``clean-4``
targets-1            level targets               placed tile 57.9%; Vt mix met at both levels on the final databases, in ``clean-4``
handoff-2            hand-off views              22 views, LEF and Liberty pins 2,267 of 2,267 ports, in ``clean-4``
tile-release-1       release, tile               SIGNOFF PASS, 28 passed, ``--release`` on the build of ``clean-4``
top-release-1        release, top                SIGNOFF PASS, 30 passed, ``--release`` on the build of ``clean-4``
tile-record-1        partial, tile, recorded     figures written from the build of ``clean-4``, unchanged
top-record-2         partial, top, recorded      figures written from the build of ``clean-4``: power 351.12 to 351.27 mW
tile-full-8          whole, tile, recorded       SIGNOFF PASS, 26 passed, lock not compared, figures written (``tile-w5-r7``)
flat-9               flat timing, both modes     spread 27.5 ps SS, 30.2 ps FF (FAIL); wrap hop setup -15.5 ps SS (FAIL); hold +2.0 ps FF (``top-route-14``)
top-full-10          whole, top, recorded        SIGNOFF PASS, 28 passed, lock not compared, figures written (``top-route-14``)
flat-10              flat timing, both modes     spread 25.3 ps SS, 28.5 ps FF; wrap hop setup -9.6 ps SS (FAIL); hold +5.4 ps FF (``top-route-15``)
targets-2            level targets               final databases: tile SLVT 7.6% RVT 73.4%, top SLVT 5.9% RVT 82.8% (``tile-w5-r7``, ``top-route-14``)
wrap-probe-1         probe, top                  wrap repeaters on the final top of ``top-route-15``, M7 estimate at SS: worst hop slack +73.7 to +267.7 ps (BUFx12f, first and every second channel)
flat-11              flat timing, both modes     stale parasitics of ``top-route-15`` read with the netlist of ``top-route-16``: spread 33.3 ps, setup -36.4 ps SS; discarded
top-full-11          whole, top, recorded        SIGNOFF PASS, 28 passed, lock not compared, figures written (``top-route-16``)
flat-12              flat timing, both modes     0 misses: setup +2.3 ps SS, wrap hop +62.7 ps SS, hold +0.2 ps FF, spread 25.3 ps SS, 28.5 ps FF (``top-route-16``)
view-flat-1          view against flat report    ``top-route-16``: port registers' mean arrival +1.9 to +5.2 ps SS, +2.3 to +3.8 ps FF against the views; stops on a views report without its arrival line
flat-check-1         flat timing, func SS        annotation check: FAIL on the stale pair of ``flat-11`` (648 loaded drivers unannotated, 1,422 in part), pass on ``top-route-16``
tile-release-2       release, tile               SIGNOFF PASS, 28 passed, ``--release`` on the build of ``clean-5``, beside the top's flow
clean-5              make signoff, clean clone   tile and top byte for byte as ``tile-w5-r7`` and ``top-route-16``; both levels SIGNOFF PASS; every own check passes, exit status 0 (commit ``f1a7a5d``)
tile-full-9          whole, tile                 SIGNOFF PASS, 28 passed, in ``clean-5``
top-full-12          whole, top                  SIGNOFF PASS, 30 passed, in ``clean-5``
top-release-2        release, top                SIGNOFF PASS, 30 passed, ``--release`` on the build of ``clean-5``, beside ``top-full-12``
four-state-6         four-state simulation       0 unknown control outputs over 596 clk and 104 cfg_clk cycles, in ``clean-5``
flat-13              flat timing, both modes     0 misses: setup +2.3 ps SS, hold +0.2 ps FF, spread 25.3 ps SS, 28.5 ps FF, in ``clean-5``
clock-slew-5         clock slew, own script      tile 58.6 ps SS, top 51.9 ps SS, every corner and mode passes, in ``clean-5``
scan-shift-6         scan shift simulation       tile 4 of 4, top 6 of 6 chains, 12,624 cycles, in ``clean-5``
targets-3            level targets               placed tile 57.9%; final tile SLVT 7.6% RVT 73.4%, 54.4 uW; top SLVT 6.2% RVT 82.2%, 17.2 uW; all pass, in ``clean-5``
handoff-3            hand-off views              22 views, LEF and Liberty pins 2,267 of 2,267 ports, in ``clean-5``
drc-tile-1           drc, tile, seeds 1 to 10    with the sign-off draw, 76 of 76 windows of the release tile, 0 judged markers (``drc-tile-1`` to ``drc-tile-10``)
handoff-4            hand-off views, 1.1         ``make handoff-1.1``: 22 views, 2,267 of 2,267 ports, sums in record "Release 1.1 from a clean checkout"
eco1-bench-r11       bench, patched, 1.1 RTL     FAIL as intended: 8 of 12 runs fail on the counters (record "ECO 1 testbench on the patched sources")
eco1-bench-1         bench, coverage, mutants    ECO RTL: 15 of 15 and 16 of 16; 100% lines and branches; 30 of 30, 20 of 20 (``eco1-bench-tile-1`` and the rest)
tile-eco1-full-0a    whole, ECO tile             stopped after lvs: 16 nets open, the changed nets' old wires left in the scratch route
tile-eco1-full-0     whole, ECO tile             FAIL: routing (21 misses), drc (7), record; 26 passed
tile-eco1-full-0b    whole, ECO tile, recorded   SIGNOFF PASS, 28 passed, before the repair: setup +2.6 ps SS
tile-eco1-full-1     whole, ECO tile, recorded   SIGNOFF PASS, 28 passed: setup +3.0 ps SS, hold +5.1 SS, +8.1 FF; frozen 52, 18, 3, 0, 293
drc-tile-eco1-1      drc, ECO tile, seeds 1-7    with the sign-off draw, 76 of 76 windows, 0 judged markers (``drc-tile-eco1-1`` to ``drc-tile-eco1-7``)
top-eco1-full-1      whole, ECO top, recorded    SIGNOFF PASS, 30 passed: setup +13.0 ps SS, hold +0.7 ps FF; frozen 0 everywhere
tile-eco1-release-1  release, ECO tile           SIGNOFF PASS, 29 passed, ``--release``, record compared
top-eco1-release-1   release, ECO top            SIGNOFF PASS, 31 passed, ``--release``, record compared
flat-eco1-2          flat timing, release 1.2    0 misses: setup +2.1 ps SS, hold +0.2 ps FF, spread 25.4 ps SS, 28.2 ps FF (``flat-eco1-1`` before the repair, same figures)
view-flat-eco1-1     view against flat, 1.2      port registers +2.0 to +5.4 ps SS (tile 0), +2.4 to +4.0 ps FF
clock-slew-eco1-2    clock slew, release 1.2     tile 58.7 ps SS, top 53.2 ps SS, every corner and mode passes
four-state-eco1-1    four-state, release 1.2     0 unknown control outputs over 596 clk and 104 cfg_clk cycles (ECO synthesis netlist)
scan-shift-eco1-2    scan shift, release 1.2     final ECO tile: tile 4 of 4, top 6 of 6 chains, 12,624 cycles (``scan-shift-eco1-1`` before the repair, the same)
targets-eco1-2       level targets, release 1.2  final ECO tile SLVT 7.5% RVT 73.4%, 54.382 uW; top as released; all pass
tile-eco1-r2         ECO, second build           ``make eco1`` in a fresh clone on 4 threads: same 9 rounds, final.odb, netlist, LEF and Liberty equal to ``tile-eco1-r1``
handoff-eco1-2       hand-off views, 1.2         ``make handoff``: 25 views, LEF equal to release 1.1, both modes' Liberty 2,267 of 2,267 ports
===================  ==========================  ===========================================
