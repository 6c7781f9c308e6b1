==========================================
Fafnir-CPR design review
==========================================

1. Findings
===========

The plan was reviewed before design work, against the statement of
work alone, by working concrete cases through it. A second reading of
the plan later added the cases S1 to S3. Each finding is listed in the
table below with its severity, the fix or the reason for none, and the
test or run that covers it. Test names are runs of the top-level
testbench (Fafnir-CPR verification, section 2).

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - With every tile port registered on both sides, the north
       neighbor's phi arrives one stage after the tile's own. A delta
       taken at that edge compared phi of block k in cycle n with phi of
       block k-1 in cycle n-1 (205 against 10 gave a quadrant step where
       205 against 200 gives none), and blocks 1 to 15 were derotated by
       90 degrees.
     - The tile delays its own phi by one stage and takes delta at stage
       17 from two phis of the same cycle. The pipeline table counts
       every receive register.
     - ``phase_ramp`` (a quadrant crossing at every block position) and
       ``workload``, every lane against the model.
   * - R2
     - medium
     - The same offset on the last decision decoded lane 4 against lane 3
       of the previous cycle, wrong on about three cycles in four.
     - The decision signs leave at stage 21, are received at 22 and
       decoded into the output register at 23.
     - ``decision_carry``, every lane against the model.
   * - R3
     - high
     - With valid, invalid and valid cycles in a row, clock-gated
       boundary registers handed block 0's terms of the first cycle to
       block 15 of the second, where the terms must be zero.
     - The boundary and straddle registers are not gated and load zero
       in an invalid cycle. The carried phi and decision load only in
       valid cycles.
     - ``gaps`` (single invalid cycles at each position, a gap at the
       cycle boundary, a 200-cycle gap).
   * - R4
     - high
     - A clock spine with one buffer per channel spreads the tiles'
       clocks by about 345 ps at SS, against about 30 ps allowed at the
       port registers, and leaves the tile-15-to-top hop at 868 of
       888 ps.
     - A balanced tree from the north pin with equal depth and wire to
       every tile clock pin, the top's register groups balanced to the
       tiles' insertion delay, and a spread of at most 30 ps at SS and
       FF.
     - Release 1.1 (run ``clean-5``, the top of run ``top-route-16``
       on the tile of run ``tile-w5-r7``, each rebuilt byte for byte):
       spread 11.4 ps at SS and 16.4 ps at FF over the tile pins, with
       the tiles' mean port register arrival from their views, and the
       top's registers. Flat timing across the hierarchy (run
       ``flat-13``): the spread over every tile's port registers and
       the top's registers is 25.3 ps at SS and 28.5 ps at FF, and
       setup and hold are met at SS and FF in both modes, the column,
       wrap and straddle hops included (wrap hop +62.7 ps and the tile
       15 to top hop +57.6 ps at SS, hold +0.2 ps at FF). The views
       agree with flat timing on the mean clock arrival at the port
       registers within 1.9 to 5.2 ps at SS, tile 0 at 5.2 ps, and 2.3
       to 3.8 ps at FF (run ``view-flat-1``). Run records "Port
       register clock and the flat spread" and "Wrap hop repeaters";
       release 1.0 had met flat timing with 71.0 and 60.1 ps of spread
       (run record "Tile clock tree and the flat spread").
   * - R5
     - medium
     - A core reset during a snapshot read cleared the core's snapshot
       registers while the configuration side sampled them, so a read
       returned zero or a mixed word.
     - The core holds the snapshot in registers without reset that
       change only on a command. The configuration side copies them on
       the acknowledge into its own registers, which only its own reset
       clears.
     - ``resets`` (a core reset in each phase of a command) and
       ``control``.
   * - R6
     - medium
     - A configuration reset 1 ns after a snapshot-and-clear request let
       the core perform the command while the host believed it dropped,
       so a repeat lost the first snapshot.
     - A raised request stays up for at least one ``cfg_clk`` cycle and
       completes in the core. The minimum configuration reset covers the
       request synchronizer, the acknowledge and its synchronizer. Both
       rules are in the interface datasheet, section 4.2.
     - ``resets`` (a configuration reset in each cycle of a command
       transfer, then a read of counters and status).
   * - R7
     - low
     - The carried phi resets to 0, so a first block with phi at or above
       128 counted a slip after about half of all resets.
     - A flag set by the first valid cycle after a core reset forces
       delta and the slip flag of block 0 to zero in that cycle. The
       model does the same.
     - ``reset_mid`` (first block with phi at or above 128), counter 0
       read back.
   * - R8
     - medium
     - At about 1.4 W/mm2, one source point per bump at a 50 um pitch
       gave about 2.4% static drop, over the whole 2% budget.
     - The budget is 0.3% in the tile and 1.7% at the top, and each
       bump is modeled by points along the straps under its pad.
     - Static IR drop with the bump array modeled on M9: 1.31% at
       the top (run ``top-route-10``, sign-off run ``top-full-9``),
       within its 1.7% share, and 0.26% in the tile (run
       ``tile-w5-r5``), within its 0.3%, with the tile's M5 strap pairs
       2.7 um apart instead of 10.8 um (1.35% in run ``tile-w5-r2``).
   * - R9
     - low
     - At 0.1 um2 a cell the tile was planned at 152 x 30 um, but about
       3,000 scan flops and the barred smallest cells give about
       3,500 um2 of cells.
     - The tile and column sizes are derived from the first synthesis.
     - First synthesis cell area (run ``tile-w6-s1``, 4,387 um2 at
       width 6), the width trials and the floorplan derived at width 5
       (run ``tile-w5-p5``, 184.4 x 37.8 um at 58.0%), in the
       implementation datasheet, sections 1 and 2.
   * - R10
     - low
     - Eight (-128, -128) symbols in one window give a sum whose negation
       does not fit the sum's width, so the angle wrapped.
     - The octant fold takes the magnitude with one bit more than the
       sum (specification, section 2.3).
     - ``extremes`` (full-scale symbols of one sign in a whole window).
   * - S1
     - none
     - The FEC output budget was taken from the ``clk`` pin, so a 368 ps
       balanced insertion delay left too little for the tile's own tree
       and clock-to-output.
     - None needed in the block. The port budgets count from the mean
       clock arrival at the port registers, so the insertion delay does
       not consume them. The chip's clock tree must reach the
       equalizer's and the FEC decoder's registers at that same mean
       arrival, which the integration notes state with the block's
       insertion delay at SS and FF.
     - Port budgets in sign-off timing at SS and FF, and the clock
       latency figure of the top, in the first full layout pass.
   * - S2
     - high
     - Counting every nonzero delta as a slip counts the ordinary wrap
       from 255 to 0 (a one-step move) on every block, and misses a true
       slip whose phi difference is -126.
     - A slip event is a block whose unwrapped step is at least 96 in
       magnitude (specification, section 2.6). The tile sends the flag
       beside delta. The model uses the same rule.
     - ``slips`` (steps of 95, 96, 127, -96, -97, -128 and the 255 to 0
       wrap at several block positions), ``workload``.
   * - S3
     - medium
     - The plan let a command write wait for the core, which blocks the
       register port for a whole core reset, while a status BUSY bit
       implied an immediate acknowledge.
     - The configuration domain acknowledges a COMMAND write at once
       and sets BUSY until the handshake ends, including through a core
       reset. A write while BUSY is ignored. SNAPSHOT registers are valid
       whenever BUSY is low (interface datasheet, section 3.3).
     - ``control`` (a command during a core reset, a command while
       busy), ``resets``.
