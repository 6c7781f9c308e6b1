==========================================
Fafnir-CPR interface
==========================================

1. Ports
========

The block has a data stream from the equalizer to the FEC decoder on
``clk``, a register port on ``cfg_clk``, two resets and the scan ports.
All ports are listed in the table below.

=================  =====  =====  =========  =================================================
Port               Dir    Width  Clock      Function
=================  =====  =====  =========  =================================================
``clk``            in     1      .          core clock, 1.125 GHz
``rst_n``          in     1      async      core reset, active low
``eq_valid``       in     1      ``clk``    input symbols valid
``eq_data``        in     1024   ``clk``    lane n at [16n+15:16n], I in the low byte
``fec_valid``      out    1      ``clk``    output symbols valid
``fec_data``       out    1152   ``clk``    lane n at [18n+17:18n]: I', Q', b1 b0
``cfg_clk``        in     1      .          configuration clock, 200 MHz
``cfg_rst_n``      in     1      async      configuration reset, active low
``cfg_req``        in     1      ``cfg``    access request
``cfg_we``         in     1      ``cfg``    1 for a write
``cfg_addr``       in     5      ``cfg``    register address (word)
``cfg_wdata``      in     32     ``cfg``    write data
``cfg_ack``        out    1      ``cfg``    access done, one cycle
``cfg_rdata``      out    32     ``cfg``    read data, valid with ``cfg_ack``
``scan_en``        in     1      .          scan shift enable, 0 in operation
``scan_in``        in     6      .          scan chain inputs
``scan_out``       out    6      .          scan chain outputs
=================  =====  =====  =========  =================================================

Equalizer data enters on the west edge and FEC data leaves on the east
edge, both in lane order from north to south. The control port, clocks,
resets and scan ports are on the north edge.

2. Data stream
==============

``eq_valid`` and ``eq_data`` are sampled at every rising edge of ``clk``.
There is no backpressure. A cycle whose ``eq_valid`` is high is accepted
unless the core is in reset at that edge (section 4). The result of each
accepted valid cycle appears on ``fec_data`` with ``fec_valid`` high
exactly 23 cycles later, in order, on all 64 lanes at once. Invalid
cycles produce no output. The method that gives the output bits is
defined in the specification (Fafnir-CPR carrier phase recovery,
section 2).

``fec_data`` changes only in cycles where ``fec_valid`` is high and
otherwise holds its value. Its value before the first output after
power-up is unknown. ``fec_valid`` is low from the first edge at which
the core reset acts (section 4).

3. Register port
================

3.1 Transfers
-------------

An access is requested by holding ``cfg_req`` high together with
``cfg_we``, ``cfg_addr`` and ``cfg_wdata``. At a rising edge of
``cfg_clk`` where ``cfg_req`` is high, ``cfg_ack`` is low and the
configuration logic is out of reset, the access is accepted. In the
next cycle ``cfg_ack`` is high for exactly one cycle, and for a read
``cfg_rdata`` carries the register's value in that cycle. In every other
cycle ``cfg_rdata`` is zero. The host must keep the request stable until
it samples ``cfg_ack`` high, and may then drop ``cfg_req`` or present
the next access. Accesses are therefore accepted at most every second
cycle. Every access is acknowledged, including accesses to unused
addresses, which read zero and ignore writes.

3.2 Registers
-------------

The registers are listed in the table below. Every register belongs to
the configuration domain, so every access is answered by that domain
alone, whatever the state of the core.

=======  ===========  ======  ===========================================================
Addr     Name         Access  Content
=======  ===========  ======  ===========================================================
0x00     ID           R       0x4643_5052
0x01     STATUS       R       bit 0 CORE_RESET: the core is in reset (synchronized)
                              bit 1 BUSY: a command is in progress
0x02     COMMAND      W       bit 0 SNAPSHOT, bit 1 CLEAR; reads zero
0x10+k   SNAPSHOT_k   R       bits 15:0: slip counter k at the last snapshot, k = 0 to 15
=======  ===========  ======  ===========================================================

Bits that the table does not name read zero.

3.3 Commands
------------

A write to COMMAND with BUSY low and at least one of SNAPSHOT and CLEAR
set starts a command and sets BUSY. A write to COMMAND while BUSY is
high, or with both bits zero, is acknowledged and ignored. The command
crosses to the core by a four-phase handshake. The core performs it in
one ``clk`` cycle for all sixteen counters at once:

* SNAPSHOT copies each counter into a core holding register. The value
  copied is the counter's value before that cycle's update.
* CLEAR sets each counter to 1 if its block has a slip event in that
  cycle, and to 0 otherwise, so that no event is lost.
* Both bits together do both in the same cycle. No event is lost or
  counted twice between the snapshot and the cleared counter.

When the core's acknowledge reaches the configuration domain, the
holding registers are copied into SNAPSHOT_0 to SNAPSHOT_15 (for a
command with SNAPSHOT set), and BUSY falls once the handshake has
returned to idle. With both clocks running and the core out of reset,
BUSY falls at most seven ``cfg_clk`` cycles after the write is accepted.
The SNAPSHOT registers are valid whenever BUSY is low. They are never
written while the core writes the holding registers, so a read never
returns a mixed value.

A slip counter increments by one for each slip event of its block and
stays at 65,535 once there. An event in the cycle of a SNAPSHOT without
CLEAR is counted in the counter and is not in the snapshot.

A command written while the core is in reset is accepted and held. BUSY
stays high, and the core performs the command once its reset ends.

4. Resets
=========

4.1 Core reset
--------------

``rst_n`` is asynchronous at the pin. It passes a two-stage synchronizer
on ``clk`` and two more registers, so it acts at the fourth rising edge
of ``clk`` after the edge at which it is first sampled low, and releases
likewise. The edges at which the core is in reset are exactly those
four edges after the edges that sample ``rst_n`` low.

At every edge at which the core is in reset:

* no input cycle is accepted, so ``eq_valid`` is ignored,
* every valid in the pipeline is cleared, so ``fec_valid`` falls and no
  cycle that was in flight produces an output,
* the carried quadrant, carried phi, last decision and first-cycle flag
  are cleared, so the phase track starts afresh,
* the slip counters are cleared,
* the core side of the command handshake is cleared.

The first input cycle accepted after a core reset is the one sampled at
the first edge at which the core is out of reset (the fourth edge after
the edge that first samples ``rst_n`` high). A core reset does not
change the holding registers, the configuration registers or the
register port, which keeps answering. STATUS.CORE_RESET follows the
core's reset through a two-stage synchronizer on ``cfg_clk``.

A command whose handshake is under way when a core reset starts is
either completed before the reset, or performed again after it. Which
of the two happens depends on the phase of the clocks, so SNAPSHOT then
holds either the counters from before the reset or those counted after
it. Both are correct, and BUSY falls in both cases.

The minimum ``rst_n`` low time is 16 ``clk`` cycles with both clocks
running. That clears the pipeline and the handshake, and is longer than
two ``cfg_clk`` cycles, so STATUS.CORE_RESET shows every core reset.

4.2 Configuration reset
-----------------------

``cfg_rst_n`` is asynchronous at the pin. It passes a two-stage
synchronizer on ``cfg_clk``, so it acts at the second rising edge of
``cfg_clk`` after the edge at which it is first sampled low. While the
configuration logic is in reset:

* no access is accepted, and ``cfg_ack`` and ``cfg_rdata`` are zero,
* the SNAPSHOT registers are cleared to zero,
* the configuration side of the handshake is cleared, and BUSY is zero.

The first access accepted after a configuration reset is the one
requested at the second edge after the edge that first samples
``cfg_rst_n`` high. A configuration reset alone leaves the data stream,
the counters and the holding registers untouched.

A command that was accepted before the configuration reset started
stays raised for at least one ``cfg_clk`` cycle, which is longer than
the core's request synchronizer needs, so it completes in the core
unless the core is itself in reset or ``clk`` is stopped. Its snapshot
does not reach the SNAPSHOT registers, which the reset clears, and its
clear takes effect.

The minimum ``cfg_rst_n`` low time is 4 ``cfg_clk`` cycles with both
clocks running. In that time the core sees the request fall and drops
its acknowledge, so the handshake starts clean on both sides.

4.3 Both resets
---------------

The two resets are independent. Asserted together, each acts as above
in its own domain. A command in progress is then lost, and BUSY is zero
after both resets end.

After power-up, BUSY and CORE_RESET are unknown, and a COMMAND write may
be ignored, until the core has been reset once with ``clk`` running.

5. Scan
=======

With ``scan_en`` high, the flops form six chains from ``scan_in[j]`` to
``scan_out[j]``. Chains 0 to 3 run through the sixteen tiles in order,
chain 4 holds the top's ``clk`` registers and chain 5 its ``cfg_clk``
registers. The chains pass through scan flops with an inverting output,
so a bit may leave a chain inverted. In operation ``scan_en`` is held
low and ``scan_in`` is ignored.
