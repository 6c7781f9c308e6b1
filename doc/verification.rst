==========================================
Fafnir-CPR verification
==========================================

1. Testbench
============

1.1 Structure
-------------

The top level is verified by one self-checking testbench,
``fafnir_cpr_tb`` in ``tb/fafnir_cpr_tb.sv``. It is written from the
interface datasheet (Fafnir-CPR interface) and the specification
(Fafnir-CPR carrier phase recovery), instantiates ``fafnir_cpr`` once as
``dut`` with its default parameters, and observes it only at its ports.
Expected data comes from the reference model through the case files in
``tests/cases``, whose format is given in the reference model datasheet
(Fafnir-CPR reference model, section 2).

The testbench consists of the parts listed in the table below.

=======================  =====================================================================
Part                     Function
=======================  =====================================================================
Clocks                   ``clk`` at the period of ``+period_ns``, ``cfg_clk`` at 5 ns
Data player              drives case lines, compares ``fec_valid`` and ``fec_data``
Register host            performs one access at a time and waits for ``cfg_ack``
Core port monitor        checks ``fec_valid`` and the hold of ``fec_data`` in every cycle
Register port monitor    checks ``cfg_ack`` and ``cfg_rdata`` in every cycle
Runs                     one process for each run, selected by ``+test=NAME``
=======================  =====================================================================

Each run ends with BENCH PASS as its last line only if every check has
passed, and with BENCH FAIL otherwise. A watchdog per run (15 us of
simulated time for a data run, up to 120 us for ``saturate``) ends a
run that hangs. The twelve runs take about 10 s together in Verilator.

1.2 Clocks and stimulus
-----------------------

``cfg_clk`` starts after an odd number of picoseconds taken from a hash
of the run's name, so each run meets the crossings at its own alignment
and no ``cfg_clk`` edge falls in the same time step as a ``clk`` edge.
Within a run the alignment moves by 560 ps every ``cfg_clk`` cycle,
because 5 ns is not a multiple of 0.888 ns. Random choices (cut lines,
waits and commands) come from a generator seeded by the same hash, so
every run repeats exactly.

Line c of a case is driven at the falling ``clk`` edge before rising
edge c, and the outputs that it expects are compared at the falling
edge after it. The register host drives its requests at the falling
``cfg_clk`` edge, drops them when it sees ``cfg_ack``, and presents the
next access one cycle later.

Every run starts with both resets low and releases ``cfg_rst_n`` after
six ``cfg_clk`` cycles. Its first case then opens with its own core
reset. A core reset in mid-traffic is made by cutting one case at a line
and going on with another case from its line 4, which leaves exactly the
minimum of 16 lines with ``rst_n`` low. The first four edges after the
cut are compared with the first case's expected outputs and every later
edge with the second case's. A configuration reset is driven directly
and is held low for exactly four sampling edges.

1.3 Checks in every cycle
-------------------------

Two monitors check the port rules in every cycle of every run. They
work from ``rst_n``, ``eq_valid``, ``cfg_rst_n`` and ``cfg_req`` alone,
independently of the case files. The core is taken to be in reset at an
edge exactly when ``rst_n`` was sampled low four edges before, and the
configuration logic when ``cfg_rst_n`` was sampled low two edges before
(interface datasheet, sections 4.1 and 4.2). The rules are listed in the
table below.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Rule
     - Interface section
   * - ``fec_valid`` after edge e is high exactly when ``eq_valid`` was
       sampled high at edge e-23 and the core was out of reset at every
       edge from e-23 to e. It is checked from the first edge in reset on.
     - 2, 4.1
   * - ``fec_data`` holds its value while ``fec_valid`` is low, from the
       first output on.
     - 2
   * - ``cfg_ack`` is high in exactly the cycle after each edge with
       ``cfg_req`` high, ``cfg_ack`` low and the configuration logic out of
       reset.
     - 3.1, 4.2
   * - ``cfg_rdata`` is zero whenever ``cfg_ack`` is low.
     - 3.1, 4.2

2. Runs
=======

The runs are listed in the table below. The data runs compare
``fec_valid`` in every line with check_valid set and ``fec_data`` in
every line with check_data set, and print the first mismatching lanes
with their expected and actual I', Q' and b1 b0. Once the case has
drained, the slip counters are read by a SNAPSHOT command and the
sixteen SNAPSHOT registers and compared with the case's counts. The
register port is idle and ``cfg_rst_n`` is high while a data run plays.

.. list-table::
   :header-rows: 1
   :widths: 16 30 34 20

   * - Run
     - Stimulus
     - Checks
     - Covers
   * - ``workload``
     - 2,936 valid cycles in a row of QPSK with phase noise, frequency
       offset and slips
     - data, counters, the figures of section 3
     - R1, S2, interface 2
   * - ``gaps``
     - single invalid cycles at each position, runs of them, a gap at
       the cycle boundary and a 200-cycle gap
     - data, counters
     - R3
   * - ``extremes``
     - full-scale and zero windows, rounding ties, saturation,
       arctangent corners, CORDIC direction windows (section 2.3)
     - data, counters
     - R10
   * - ``phase_ramp``
     - phase ramps that cross a quadrant boundary at every block
     - data, counters
     - R1
   * - ``decision_carry``
     - quadrant changes across blocks and cycles
     - data, counters
     - R2
   * - ``reset_mid``
     - core resets in mid-traffic within the case, a first block with
       phi at or above 128
     - data, counters (counter 0 after the first block)
     - R7, interface 4.1
   * - ``slips``
     - steps of 95 to 97, 127 and 128 in both directions and wraps at
       every block
     - data, counters
     - S2, specification 2.6
   * - ``random_traffic``
     - random valid patterns, core resets, phase jumps and data
     - data, counters
     - interface 2, 4.1
   * - ``saturate``
     - a slip event at every block in every cycle, the last line
       repeated for 70,000 more cycles
     - data in every cycle, counters at 0xFFFF
     - interface 3.3
   * - ``control``
     - register accesses and commands around the ``slips`` case
       (section 2.1)
     - register values, command outcomes, first input and first access
       after each reset
     - interface 3, 4.1, 4.2, R5, S3
   * - ``control_traffic``
     - ``slips`` twelve times and ``workload`` once, with a command
       every 40 to 50 ``cfg_clk`` cycles
     - data, the sum rule of section 2.1
     - interface 3.3
   * - ``resets``
     - both resets at their minimum length in traffic, from random
       states and in every cycle of a command transfer (section 2.2)
     - data, counters, STATUS, SNAPSHOT registers, no hang
     - interface 4, R5, R6

2.1 Register port and commands
------------------------------

The ``control`` run plays ``slips`` whenever it needs known nonzero
counts, and checks the following in order:

* ID, STATUS, COMMAND, the unused addresses 0x03 to 0x0F and the
  SNAPSHOT registers read their reset values, and writes to every one of
  them change nothing.
* A read request held high for twelve cycles is accepted six times.
* SNAPSHOT alone copies the counts and leaves the counters, BUSY reads
  high in the first access after the write, and COMMAND reads zero.
* A COMMAND of zero, or with only unnamed bits set, leaves BUSY low.
* CLEAR alone zeroes the counters and leaves the SNAPSHOT registers.
  It is written after ``extremes`` has been played, so the counters
  hold other counts than the SNAPSHOT registers, which must keep those
  of ``slips``. SNAPSHOT and CLEAR together return the counts and zero
  the counters.
* A CLEAR written two cycles after a SNAPSHOT, while BUSY is high, is
  ignored.
* A SNAPSHOT written while ``rst_n`` is held low is accepted, STATUS
  reads CORE_RESET and BUSY until the release, and the command is then
  performed, which changes the SNAPSHOT registers from the counts to
  zero.
* After a minimum core reset, an input sampled at the third edge after
  the edge that first samples ``rst_n`` high gives no output, and one
  sampled at the fourth edge gives exactly one, 23 edges later.
* A read request held over a minimum configuration reset is accepted at
  the second edge after the edge that first samples ``cfg_rst_n`` high,
  and not at the edge before. STATUS and the SNAPSHOT registers then
  read zero, and the counters are unchanged.

In ``control_traffic`` three commands in four are SNAPSHOT with CLEAR
and the rest SNAPSHOT alone, and all sixteen SNAPSHOT registers are read
after each. For every counter, the snapshots taken with CLEAR plus the
counter at the end must equal the case's count, so no event may be lost
or counted twice. A snapshot without CLEAR must not be below the
previous one since the last CLEAR, nor above the next one taken with
CLEAR. Commands start only after the case's own core reset has ended.

2.2 Resets
----------

The ``resets`` run holds each reset for exactly its minimum length,
16 ``clk`` cycles for ``rst_n`` and 4 ``cfg_clk`` cycles for
``cfg_rst_n``. Its parts are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Part
     - Stimulus
     - Checks
   * - a
     - ``workload`` cut at a random line into ``reset_mid``, with ID and
       STATUS read in turn, then a core reset without traffic with
       STATUS read in every second cycle
     - data and counts of both cases, ID on every read, CORE_RESET seen
       during the reset, never before ``rst_n`` is sampled low and never
       once the release has passed the core's four registers, two
       ``cfg_clk`` stages and the read
   * - b
     - ``slips`` with a configuration reset while a SNAPSHOT is in
       progress
     - data unaffected, first access at the exact edge, STATUS and the
       SNAPSHOT registers zero, the next command completes, the counts
       of the case at the end
   * - c
     - ``workload`` cut into ``gaps`` while a SNAPSHOT and CLEAR is in
       progress, with ``cfg_rst_n`` falling in the same time step
     - BUSY and the SNAPSHOT registers zero after both resets, data and
       counts of ``gaps``, so the command is lost
   * - d
     - six rounds of a random case with random reads and commands,
       then a core reset, a configuration reset or both at a random line
     - BUSY falls, the SNAPSHOT registers are zero after a configuration
       reset, the next command completes, data and counts after a core
       reset
   * - e
     - ``slips`` played before every trial, then SNAPSHOT and CLEAR
       written, with the core reset started from 8 ``clk`` cycles before
       to 44 after the accepting edge in steps of 2, and the
       configuration reset first sampled from 2 edges before to 10
       edges after it
     - below

In the core reset sweep, BUSY must fall, the SNAPSHOT registers must
hold all sixteen counts from before the reset or all zeros from after
it, and a following SNAPSHOT must read zero. Both outcomes occur across
the sweep. In the configuration reset sweep, STATUS and the SNAPSHOT
registers must read zero after the reset, and a following SNAPSHOT must
complete. It must find the counters cleared when the write was accepted
(the reset first sampled one edge before the accepting edge or later)
and unchanged when the write was refused. Both sweeps span more than
the bound on BUSY of the interface datasheet (Fafnir-CPR interface,
section 3.3), so they cover the whole transfer.

2.3 CORDIC direction windows
----------------------------

Each CORDIC iteration of the arctangent (specification, section 2.4)
picks its x, y and z updates by the sign of y. A wrong pick in a late
iteration moves the angle by less than one step of the 1,024 circle, so
random data almost never shows it in phi. The generator therefore
searches pairs of grid symbols for windows on which each pick decides
phi. Two symbols alternating over all 64 lanes give every block the
window 4 (T1 + T2), so every tile sees the same window. A target is one
iteration n, one of x, y and z, and one sign of y, with the update
taken the other way. A pair is kept when it changes phi for a target
that no earlier pair has changed, and each kept pair is played as one
pattern of ``extremes``.

With ``FOURTH_POWER_BITS`` = 5 the search keeps 17 pairs, which cover
48 of the 60 targets. The other twelve are listed in the table below.

=================================  ==================================================
Targets not covered                Reason
=================================  ==================================================
n = 0, y negative (x, y, z)        v is never negative, so y >= 0 in iteration 0
n = 9, x and y                     the x and y results of the last iteration are
                                   not used
n = 1, x with y >= 0               y = v - u <= 0 after iteration 0, so y >= 0
                                   only at y = 0, where x does not change
n = 7 and 8, x                     the change of x is at most a few units and
                                   reaches y only after a shift of 8 or 9, so no
                                   pair of the search changes phi
=================================  ==================================================

3. Figures
==========

The ``workload`` run prints the figures listed in the table below. The
specification requires 64 symbols per cycle and a latency of 23 cycles
on every lane.

=================================  ==============================================================
Figure                             Measurement
=================================  ==============================================================
``symbols_per_cycle``              64 times the cycles with ``fec_valid`` high, divided by the
                                   cycles from the first to the last of them
``latency_cycles``                 largest lane latency
``lane_latency_spread``            largest minus smallest lane latency
``cycles``                         ``clk`` cycles of the whole run
=================================  ==============================================================

Every value of ``fec_data`` is recorded during the case. The k-th input
accepted after the case's core reset is paired with the k-th expected
output. The latency of a lane is the smallest delay d, from 0 to 40
cycles, at which the lane's value on ``fec_data`` d edges after each
input was sampled equals its expected value, for every one of the 2,936
inputs. Because ``fec_valid`` plays no part in this, a lane that is
delayed on its own shows its own latency. The run fails unless every
lane's latency is 23.

4. Mutants and coverage
=======================

The sign-off command checks the testbench by mutants and by coverage
on the RTL, once with the top's configuration and once with the tile's,
where the tile is tested in place in the top's testbench. The results
of the runs ``signoff run signoff/fafnir_cpr.toml --only mutants`` and
``--only coverage``, and of the same runs with
``signoff/fafnir_tile.toml``, are listed in the table below.

=========  ===============  ===================  ==============  =================
Level      Mutants, all     Mutants, control     Lines           Branches
=========  ===============  ===================  ==============  =================
Top        30 of 30         20 of 20             272 of 272      100 of 100
Tile       30 of 30         20 of 20             156 of 156      53 of 53
=========  ===============  ===================  ==============  =================

Two mutants of the draw are caught only by directed tests. A CORDIC x update of iteration 6 stuck in one direction in
tile 11 changes phi only on a few windows, and it is caught by the
direction windows of ``extremes`` (section 2.3). A COMMAND bit register
for SNAPSHOT that never loads keeps its power-up value. Stuck at zero
it fails the SNAPSHOT alone check of ``control``. Stuck at one it
copies the counters on every command, which only the CLEAR alone check
with counters that differ from the last snapshot shows (section 2.1).
No line or branch is left uncovered, and the configurations hold no
coverage exclusion.

5. Limits
=========

The following are not checked by this testbench:

* Scan. ``scan_en`` and ``scan_in`` are held at zero in every run. The
  scan chains are checked by the scan shift simulation.
* Metastability. The simulation has no delays, so every synchronizer
  resolves at once. The crossings are met at many alignments
  (section 1.2), but not with a random resolution.
* The holding registers after a configuration reset. They are visible
  only through a new SNAPSHOT, which overwrites them first.
* The data of the single input cycles placed after a core reset in the
  ``control`` run, which no case gives. Only ``fec_valid`` and its edge
  are checked there.
* The exact cycle in which the core performs a command. The rule that
  an event in that cycle is in the counter and not in the snapshot is
  checked only through the sums and bounds of section 2.1.
* Counter saturation outside the ``saturate`` run, because a counter
  needs at least 65,535 cycles with events to reach it.
* The direction of the CORDIC x update in iterations 7 and 8. No
  direction window of ``extremes`` makes phi depend on it (section 2.3),
  so a fault there is found only if the random data happens to reach
  such a window.

6. Netlist simulations
======================

6.1 Setup
---------

Two short simulations in Icarus Verilog (version 13) check the gate
netlists for what the testbench on the RTL cannot see: unknown values
after reset and the scan chains. They read the flow's netlists,
databases and logs and never build them, so each must run after the
stages that it reads. The make targets are listed in the table below.
Their files are written under ``build/checks/``.

==========================  =========================================  ======================================
Target                      Design                                     Reads
==========================  =========================================  ======================================
``make four-state``         top and tile after synthesis               both ``synth.v``
``make scan-shift-tile``    tile after placement                       tile ``placed.odb``, placement log
``make scan-shift-top``     top and sixteen tiles after placement      both ``placed.odb``, placement logs
``make scan-shift``         both of the above                          .
==========================  =========================================  ======================================

Each target prints one line that starts with ``four_state:`` or
``scan_shift:`` and gives its figure. It exits with a non-zero status on
any failed check, a missing netlist, database, log or cell model, an
error of Icarus or OpenROAD, and a time-out (``CHECKS_TIMEOUT``,
3,600 s for each tool run). The netlists to simulate can be replaced by
``FOUR_STATE_TOP``, ``FOUR_STATE_TILE``, ``SCAN_TILE_NETLIST`` and
``SCAN_TOP_NETLIST``.

The RTL is not simulated, because Icarus cannot read the unpacked array
parameter ``ATAN_TABLE`` of the package.

The cell models are the kit's behavioural models in
``$FLOW_HOME/platforms/asap7/verilog/stdcell``, read where they lie.
They exist for the RVT cells only. The LVT and SLVT cells have the same
functions, so each check simulates a copy of the netlist in which every
cell is renamed to its RVT twin. The flops, scan flops and clock gates
are modelled by UDP tables that give x from an unknown data, enable or
clock, so the models serve four-state simulation as they are. Icarus
ignores their timing checks and warns that edge-sensitive ``ifnone``
paths are not supported. The delayed pins of the timing checks become
copies of the pins, and every cell has zero delay. A race between a
gated clock and data launched by ``clk`` would show as a wrong chain
length in the scan shift simulation, and none is seen.

6.2 Four-state simulation
-------------------------

``tests/four_state/four_state_tb.sv`` instantiates the synthesized top
with sixteen copies of the synthesized tile. Every register starts at x.
The stimulus is listed in the table below. Both clocks run from time
zero, ``clk`` at 0.888 ns and ``cfg_clk`` at 5 ns with its first edge
at 3.817 ns, so that no two edges meet.

=====================  =============================================================
Part                   Stimulus
=====================  =============================================================
Power-up               ``rst_n`` low for 16 ``clk`` edges and ``cfg_rst_n`` low for 4
                       ``cfg_clk`` edges from time zero, the minimum of each
Data                   ``eq_valid`` high in three cycles of four at random and
                       ``eq_data`` random in every cycle, from time zero
Register port          ID, STATUS, COMMAND with SNAPSHOT and CLEAR, six STATUS
                       reads, the sixteen SNAPSHOT registers, address 0x03 and
                       COMMAND with SNAPSHOT, in a loop from time zero
Configuration reset    alone, from ``cfg_clk`` cycle 50 for 4 cycles
Core reset             alone, from ``clk`` cycle 400 for 16 cycles
End                    after 600 ``clk`` cycles
=====================  =============================================================

A domain is checked from the edge at which its reset first acts, the
fourth ``clk`` edge after ``rst_n`` is first sampled low and the second
``cfg_clk`` edge after ``cfg_rst_n`` is first sampled low (interface
datasheet, sections 4.1 and 4.2). From then on ``fec_valid``,
``cfg_ack`` and ``cfg_rdata`` must hold no x or z bit at any falling
edge of their clock, and ``fec_data`` none from the first cycle with
``fec_valid`` high. The run also fails with fewer than 300 valid
outputs, 20 accesses or 2 reads of nonzero data, since a quiet run
would prove little. The figure is the sum over the four outputs of the
cycles in which the output is unknown.

6.3 Scan shift simulation
-------------------------

``tests/scan_shift/scan_shift_tb.sv`` holds ``scan_en`` high and clocks
every chain at the same time at 100 MHz, with ``clk`` also driving
``cfg_clk`` at the top. The netlists are written from the placed
databases by OpenROAD, without the taps, fillers and decaps, which have
no model. The tile's chain lengths are taken from the lines of its
stitching in the placement log, and the number of SDFH flops in the
netlist must equal their sum. A chain of the top runs through chain j
of all sixteen tiles, so its expected length is sixteen times that of
the tile's chain j. Chains 4 and 5 hold the top's own flops and take
their lengths from the top's stitching report, and the number of the
top's own SDFH flops must equal their sum.

Each chain is driven with 64 random bits followed by zeros, for the
longest expected length plus 512 cycles. Bit t is driven before rising
edge t and ``scan_out`` is read before the same edge, so a chain of n
flops must return bit t - n at edge t, inverted when n is odd, because
every SDFH flop has only QN. The measured length is the smallest delay
at which the whole record matches, including the x of the power-up
contents until the chain has been filled. A chain passes when the
measured length equals the stitched length. A constant input leaves
every flop of an inverting chain unchanged, so the zeros keep the
netlist quiet and the simulation about 30 times faster than random
data in every cycle.

Only the shift is simulated. Capture into the scan flops, and the
chains after the clock tree and routing, are not.

6.4 Results
-----------

The results of the runs ``four-state-1`` and ``scan-shift-1`` are
given in the tables below. They were made with the make targets above
on the netlists and databases in ``build/`` at the time: the tile of run
``tile-w5-p5``, and the top synthesized and placed with its own flops
stitched into chains 4 and 5.

==============  ==========================================  =====================
Output          Cycles with an unknown value                Run
==============  ==========================================  =====================
``fec_valid``   0 of 596                                    ``four-state-1``
``fec_data``    398 of 596, from 40.848 ns to 393.384 ns    ``four-state-1``
``cfg_ack``     0 of 104                                    ``four-state-1``
``cfg_rdata``   14 of 104                                   ``four-state-1``
==============  ==========================================  =====================

The four-state check fails with the line ``four_state: 412 unknown
control outputs over 596 clk and 104 cfg_clk cycles`` (378 valid
outputs, 48 accesses). ``fec_data`` is unknown from the first output
after power-up until the first output after the core reset at cycle
400.

The cause is in the tile netlist. The FSM extraction of Yosys took the
stage 10 angle register of the arctangent (``u_arctan.g_stage[10].z_held``)
for a state machine, because it takes only two values (0x0CB9 and
0x0347), and recoded it as two one-hot flops with a reset state guessed
from its input multiplexer. The register has no reset, as a datapath
register should, so at power-up the pair holds x (in silicon any of the
four codes), and the flop ``\u_arctan.g_stage[11].z_in[32]_reg``, which
is clocked by the same stage 10 gate and decodes the pair, takes x at
the first valid cycle. Phi of that cycle is then unknown in every tile.
It reaches the carried phi, the unwrap of tile 0, the slip counters and
the quadrant carry, and the carry keeps it until the core reset. The
unknown ``cfg_rdata`` cycles can only be reads of SNAPSHOT registers,
which take their values from those counters. A search of the tile
netlist finds no other flop whose input depends on another flop of its
own gated clock, apart from flops that hold their own value. The Yosys
log of the tile synthesis names this as its only FSM, and the top
synthesis finds none.

A trial synthesis of the tile with the FSM extraction turned off
(``synth -nofsm``, the tile script otherwise unchanged, written under
``build/checks/``) gave 29,077 cells against 29,816 and no flop of that
kind. With that tile netlist and the same top netlist, the check passes
with ``four_state: 0 unknown control outputs over 596 clk and 104
cfg_clk cycles``. The tile synthesis of the flow now runs with
``-nofsm`` (run ``tile-w5-p6``). It gives a netlist of the same 29,077
cells, and the check passes on it with the same line (run
``four-state-2``). The scan shift simulation was not run again on the
placement of run ``tile-w5-p6``.

=============  =========================================  ======================  ================
Chains         Path                                       Lengths                 Run
=============  =========================================  ======================  ================
tile 0 to 3    tile ``scan_in[j]`` to ``scan_out[j]``     757, 757, 757, 758      ``scan-shift-1``
top 0 to 3     through chain j of the sixteen tiles       12,112 (three), 12,128  ``scan-shift-1``
top 4          the top's ``clk`` flops                    705                     ``scan-shift-1``
top 5          the top's ``cfg_clk`` flops                283                     ``scan-shift-1``
=============  =========================================  ======================  ================

Every measured length equals the stitched length, so both levels pass
with the lines ``scan_shift: tile 4 of 4 chains shift at their stitched
length`` and ``scan_shift: top 6 of 6 chains shift at their stitched
length``. The tile run takes 16 s and the top run 31 minutes on one
thread, most of it in clocking the 49,452 flops of the top.

6.5 Failure on bad input
------------------------

Each check was seen to fail once on a bad input, with the results listed
in the table below. The bad netlists were edited copies under
``build/checks/bad/``, given to the targets through the variables of
section 6.1.

.. list-table::
   :header-rows: 1
   :widths: 18 46 36

   * - Target
     - Bad input
     - Result
   * - ``four-state``
     - ``FOUR_STATE_TOP`` names a netlist that does not exist
     - ``four_state: FAIL, missing`` and the file name
   * - ``four-state``
     - a copy of the top netlist in which ``cfg_ack_reg`` takes its own
       QN at D, so that it keeps its power-up x
     - ``cfg_ack`` unknown in 104 of 104 ``cfg_clk`` cycles, no access
       completed
   * - ``scan-shift-tile``
     - a copy of the tile netlist in which one flop of chain 3 is
       bypassed, the SI of the next flop taking the SI net of the
       bypassed one
     - chain 3 measured at 757 flops against 758 stitched
   * - ``clock-slew-tile_func_TT``
     - ``CLOCK_SLEW_SDC`` names copies of the constraints with a
       clock-path limit of 20 ps
     - 429 of 4,479 clock pins over the limit, worst 58.7 ps
   * - ``clock-slew-tile_func_TT``
     - copies of the constraints without the
       ``set_max_transition -clock_path`` line
     - ``no set_max_transition -clock_path`` and the file name
   * - ``clock-slew-tile_func_TT``
     - constraints that set the limits and no clock
     - ``no clock pin found`` and 3,025 register clock pins outside
       every clock tree
   * - ``clock-slew-tile_func_TT``
     - ``CLOCK_SLEW_TILE_VIEWS`` names a folder that does not exist
     - the missing netlist's name
   * - ``clock-slew-tile_func_TT``
     - ``CHECKS_TIMEOUT`` of 3 s
     - ``session ended early with status 124``

In every case make exited with status 2. The script exited with status
1, except in the time-out, where ``timeout`` ended the session.

7. RTL freeze
=============

The RTL is frozen at commit ``9b1fb99``, the last change to ``rtl/``.
The routed and signed-off tiles of runs ``tile-w5-r4`` and
``tile-w5-r5`` and the routed tops are built from it. The bench covers 100% of the lines and branches at
both levels (run ``coverage-1``, repeated in CI), and the mutants runs
catch 30 of 30 at the top and 20 of 20 in the tile (run
``mutants-2``). No run of the flow calls for an RTL change: the
registers that synthesis removes as constants (bit 0 of the
arctangent's angle) are listed for the sign-off comparison instead.
After freeze, an RTL change needs a reason from a report, a review
finding or a failing test, written in its commit message.

8. ECO 1
========

ECO 1 changes the slip threshold to 112 (Fafnir-CPR specification,
section 6). Its model, cases and testbench are patches of the release
sources in ``eco/eco1``, which ``make eco1-src`` applies to a copy in
``build/eco1/src``, so that the release testbench and cases stay as
they are and keep passing on release 1.1. The patched cases add
``slip_threshold``, which steps by exactly 95, 96, 111, 112, 127, -96,
-111, -112 and -128 at every block position and after a minimum core
reset, and the ``slips`` run plays it after ``slips``, so the number of
runs stays at twelve. ``saturate`` repeats a pair of cycles, since at
112 no single repeated cycle makes every block an event. The patched
testbench fails on the release 1.1 RTL and passes on the ECO RTL at
both levels, and its coverage and mutants pass in the sign-off of the
configurations ``fafnir_tile-eco1`` and ``fafnir_cpr-eco1`` (run
records "ECO 1 testbench on the patched sources" and "ECO 1"). CI runs
the patched testbench on both configurations.
