==========================
Whitethroat-STR interface
==========================

This is what a block that drives Whitethroat-STR sees at its ports and in
its registers. Internal behavior, and the exact rules that fix every soft
value, are in *Whitethroat-STR design specification*.

Top ports
=========

All top ports are on the west edge. Outputs come from flops.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - sample clock, 115.2 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - sample-domain reset, active low
   * - ``clk_reg``
     - in
     - 1
     -
     - register clock, 50 MHz, asynchronous to ``clk``
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - register-domain reset, active low
   * - ``smp_valid``
     - in
     - 1
     - ``clk``
     - a sample is offered
   * - ``smp_ready``
     - out
     - 1
     - ``clk``
     - the sample is accepted
   * - ``smp_i``, ``smp_q``
     - in
     - 12 each
     - ``clk``
     - complex sample, signed
   * - ``smp_first``
     - in
     - 1
     - ``clk``
     - the sample belongs to carrier 0 of a round
   * - ``smp_start``
     - in
     - 1
     - ``clk``
     - first sample of a burst on this carrier
   * - ``smp_last``
     - in
     - 1
     - ``clk``
     - last sample of a burst on this carrier
   * - ``sym_valid``
     - out
     - 1
     - ``clk``
     - a symbol is offered
   * - ``sym_ready``
     - in
     - 1
     - ``clk``
     - the symbol is accepted
   * - ``sym_carrier``
     - out
     - 5
     - ``clk``
     - carrier number
   * - ``sym_soft``
     - out
     - 24
     - ``clk``
     - three signed 8-bit soft values ``{soft2, soft1, soft0}``
   * - ``sym_first``
     - out
     - 1
     - ``clk``
     - first symbol of a burst
   * - ``reg_req``
     - in
     - 1
     - ``clk_reg``
     - register request
   * - ``reg_ack``
     - out
     - 1
     - ``clk_reg``
     - register acknowledge
   * - ``reg_write``
     - in
     - 1
     - ``clk_reg``
     - 1 for a write
   * - ``reg_addr``
     - in
     - 10
     - ``clk_reg``
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_reg``
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_reg``
     - read data, 0 after a write
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in functional mode
   * - ``scan_en``
     - in
     - 1
     - static
     - 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20 each
     - ``clk``
     - chains 0 to 15 are chains 0 to 3 of partitions 0 to 3, chains
       16 to 19 are the top's own

Sample input
============

A sample transfers at the end of a cycle in which ``smp_valid`` and
``smp_ready`` are both 1. ``smp_ready`` is 0 while ``rst_n`` is asserted and
until the sample domain has left reset, and then stays 1, so the sender never
waits. The first cycle with ``smp_ready`` at 1 after a reset is cycle 0 of
the design's schedule.

Samples arrive in carrier order 0 to 4C-1, one round after another, with
``smp_first`` on carrier 0. Gaps (cycles with ``smp_valid`` at 0) are allowed
anywhere. Every carrier gets a sample in every round, whether a burst is on
it or not. ``smp_start`` and ``smp_last`` mark the first and last sample of
a burst on that carrier, and a sample can carry both. A following burst may
start on the sample right after ``smp_last``. A burst's symbols leave from
the first symbol centre at least two samples after its ``smp_start`` sample
to the last centre more than one sample before its ``smp_last`` sample, so
the channelizer marks each burst that much wider than its symbols.

A ``smp_first`` that does not match the expected carrier (carrier 0 after
the last carrier of a round) is counted in ``ORDER_ERRORS``, and the sample
is taken as carrier 0, which realigns the round.

Symbol output
=============

A symbol transfers at the end of a cycle in which ``sym_valid`` and
``sym_ready`` are both 1. Once offered, a symbol and its fields hold until
it is taken. The link can carry one symbol in every cycle; the long-run
average is one symbol every two cycles, and a receiver must take the peak
rate while carriers catch up after burst starts. Each carrier's symbols
leave in order. The order between carriers follows the job schedule and the
merge and is fixed for a given input and ``sym_ready`` pattern. Holding
``sym_ready`` low backs up into the partitions and slows their carriers;
a carrier that falls more than 120 samples behind loses its burst.

Soft values are signed. With samples near 1,024 per axis, a noiseless QPSK
symbol gives soft values near +-64. QPSK uses ``soft0`` (I) and ``soft1``
(Q), and ``soft2`` is 0. 8PSK adds ``soft2``, positive when ``|I| > |Q|``.

Register port
=============

The register port is a four-phase handshake on ``clk_reg``:

#. The host sets ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``. It holds all four until ``reg_ack`` rises.
#. The design carries out the access once, then raises ``reg_ack`` with the
   read data on ``reg_rdata`` (0 for a write).
#. The host lowers ``reg_req``. ``reg_ack`` and ``reg_rdata`` hold until
   then, and ``reg_ack`` falls after it.
#. The host may raise ``reg_req`` again once ``reg_ack`` is 0.

While both resets are released, ``reg_ack`` rises within the time below
after ``reg_req`` rises, given as cycles of ``clk_reg`` plus cycles of
``clk``. They include one late cycle at each of the two synchronizers
that an access crosses and, for a ``TABLE`` access, the wait in each
partition for a cycle without a regenerator read, which is at most 2C
cycles. The times are at 115.2 MHz and 50 MHz, rounded up. Two cases
take longer:

* A request that rises in the first two cycles of ``clk_reg`` after a
  reset ends can take up to two cycles of ``clk_reg`` more, while the
  reset's synchronizer releases.
* The first access after ``rst_reg_n`` can also wait for an access that
  the reset met to finish in the sample domain, up to that access's own
  bound.

An access that is not acknowledged within its bound can be taken as hung.
Accesses are carried out in the order they are made, one at a time.

.. list-table::
   :header-rows: 1

   * - access
     - ``clk_reg`` cycles
     - ``clk`` cycles
     - time
   * - words 768 to 1023, except a ``CONTROL`` write, and the words of
       carriers 4C and above
     - 7
     - 6
     - 192.1 ns
   * - words of carriers below 4C, and a ``CONTROL`` write
     - 7
     - 10
     - 226.9 ns
   * - ``TABLE`` write
     - 7
     - 11 + 2C
     - 339.7 ns at C = 6, 374.4 ns at C = 8
   * - ``TABLE`` read
     - 7
     - 13 + 2C
     - 357.1 ns at C = 6, 391.8 ns at C = 8

Resets
------

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - ``rst_n`` alone, in mid-traffic
     - The whole sample domain resets, partitions included: contexts,
       queues, skirt valid bits and registers on ``clk`` take their reset
       values. Memory contents, the response table among them, are kept.
       ``smp_ready`` and ``sym_valid`` are 0 until the reset ends.
   * - ``rst_n`` while a register access is waiting
     - The access is not acknowledged during the reset. If ``reg_req`` is
       still 1 when the reset ends, the access is carried out then and
       acknowledged. A write that reached the sample domain before the
       reset is therefore carried out again, after the registers were reset.
       If ``rst_n`` falls within the setup time of the ``clk_reg`` edge at
       which ``reg_ack`` would rise, it may still rise there, with the
       access's whole read data, and the access is not repeated.
   * - ``rst_n`` after ``reg_ack`` has risen
     - ``reg_ack`` and ``reg_rdata`` hold until ``reg_req`` falls, and the
       access is not repeated.
   * - ``rst_reg_n`` alone
     - ``reg_ack`` and ``reg_rdata`` go to 0. An access that had reached the
       sample domain is completed there but not acknowledged. Sample and
       symbol traffic is not affected. No access starts during the reset,
       and one that the reset meets at its launch edge is carried out whole
       or not at all.
   * - request in the first cycle after a reset ends
     - After ``rst_reg_n``, a ``reg_req`` at 1 is taken as a new access.
       After ``rst_n``, a waiting request is carried out as above.
   * - shortest assertion
     - ``rst_reg_n``: two cycles of ``clk_reg`` (40 ns). ``rst_n``: five
       cycles of ``clk`` (43.4 ns), which covers two cycles of ``clk_reg``.
       The register port and the partitions take copies of the resets that
       assert at clock edges, and a shorter pulse can miss them.

Register map
============

The map has 1,024 32-bit words. Bits not listed read as 0 and ignore
writes. Writes to read-only words are ignored.

.. list-table::
   :header-rows: 1

   * - words
     - name
     - access
     - meaning
   * - 0 to 511
     - ``TABLE``
     - RW
     - response table, entry ``n`` at words ``2n`` (bits 31:0, skirt into the
       upper neighbor) and ``2n+1`` (bits 63:32, skirt into the lower
       neighbor), each ``{hQ[15:0], hI[15:0]}``. Writes go to all four
       partitions; reads come from partition ``CONTROL.readback``.
   * - 512 + 8c
     - ``CTRL`` of carrier ``c``
     - RW
     - bit 0 ``psk8`` (0: QPSK, 1: 8PSK), bits 7:4 ``kp`` (reset 0),
       bits 11:8 ``ki`` (reset 5)
   * - 513 + 8c
     - ``STATUS``
     - RO
     - bit 0 ``active``, bit 1 ``tracking``, bits 3:2 ``burst``,
       bits 14:8 ``count``
   * - 514 + 8c
     - ``RATE``
     - RO
     - the loop's ``rate``, sign-extended to 32 bits
   * - 515 + 8c
     - ``COUNTERS``
     - RO
     - bits 15:0 ``overrun`` (bursts dropped behind the writer),
       bits 31:16 ``cut`` (bursts cut short by the next burst's load), both
       saturating
   * - 516 + 8c
     - ``SQUELCH``
     - RW
     - bits 11:0 ``threshold`` (reset 0; a rate above it counts, and any
       other releases), bits 23:16 ``length`` (reset 0, which turns the
       squelch off)
   * - 517 + 8c
     - ``SQUELCH_STATE``
     - RO
     - bit 0 ``squelched``, bits 15:8 ``run`` (consecutive on-time symbols
       above the threshold, saturating at 255, cleared by any other symbol)
   * - 518 + 8c, 519 + 8c
     - reserved
     - RO
     - forwarded to the carrier's partition, read as 0
   * - 768
     - ``ID``
     - RO
     - ``0x53545201``
   * - 769
     - ``CONTROL``
     - RW
     - bits 6:0 ``window`` (estimator window in samples, reset 32, taken
       within 2 to 64), bits 9:8 ``readback`` (reset 0), bit 12 ``skirts``
       (reset 1)
   * - 770
     - ``ORDER_ERRORS``
     - RO
     - bits 15:0, carrier-order errors, saturating
   * - 771
     - ``SYMBOLS``
     - RO
     - symbols sent, wrapping
   * - 772
     - ``CONFIG``
     - RO
     - bits 3:0, carriers per partition
   * - 773 to 1023
     - reserved
     - RO
     - read as 0

Carriers numbered 4C and above, when C is below 8, read as 0 and ignore
writes. Register contents on ``clk`` reset with ``rst_n``.

Squelch
-------

A carrier whose ``SQUELCH.length`` is not 0 counts its consecutive on-time
symbols whose loop rate (as read in ``RATE``) has a magnitude strictly above
``SQUELCH.threshold``. When the count reaches ``length`` the carrier is
squelched: its next on-time symbols send no skirt words to either neighbor,
inside the partition or across a partition edge, until an on-time symbol
whose ``|rate|`` is not above the threshold ends the squelch. That symbol
clears the count, and the carrier's next on-time symbol sends its words
again. At a threshold of 100 and a length of 2, for example, a squelched
carrier is released by a symbol at ``|rate|`` 80. Words already sent are
still subtracted, and where no word was sent a neighbor subtracts nothing
on that side, so its soft values change, and through the skirts that it
sends back, those of the squelched carrier can change too. A coarse-timing
load of the carrier clears the count and the squelch. The exact rules, with the
cycles at which each event acts, are in *Whitethroat-STR design
specification*, Squelch.

Settings are changed while the carriers they act on are idle, apart from
``SQUELCH``, which may be written at any time (Meeting requests). The table can
be written and read at any time, but a table write during traffic with
``CONTROL.skirts`` at 1 changes skirts from a cycle that the register
port's crossing decides, so the soft values that follow are not fixed.

Meeting requests
================

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - register access and regenerator read on the response table
     - The regenerator reads first. The register access waits for a cycle
       without a regenerator read, and a write changes only its own half.
   * - both ports of a bank on one address
     - Cannot happen: a carrier that falls more than 120 samples behind is
       dropped first. The read word would be undefined.
   * - two skirt words aimed at one position
     - The later word replaces the earlier one.
   * - link words and local words at the skirt buffer
     - One word per cycle, in the order: word from the lower partition,
       word from the upper partition, local words in queue order. Every
       word is still written within 8 cycles of its decision.
   * - two partitions' symbols at the merge
     - Round robin, one symbol per cycle.
   * - register access caught by either reset, and a request right after
     - See Resets above.
   * - write of ``SQUELCH`` and the on-time symbol that would engage,
       keep or release the squelch
     - The symbol's update uses the settings as they stand when it is made.
       Whether the write comes before or after it depends on the register
       port's crossing, so either outcome can occur. The write itself never
       changes ``run`` or ``squelched``, and the next symbol uses the new
       settings. A write that lands after the update leaves the state that
       the update wrote until the next symbol.
   * - ``length`` written to 0 while squelched
     - The carrier stays squelched until its next on-time symbol, which
       clears ``run`` and ``squelched`` whatever its rate.
   * - coarse-timing load, or a burst cut short by one, while squelched
     - The load clears ``run`` and ``squelched`` with the rest of the
       context. On-time
       jobs of the old burst still in flight send their words only if the
       carrier was not squelched when they were checked, and change no
       state.
   * - ``rst_n`` alone while squelched
     - Settings and state reset to 0, so the squelch is off. An access in
       the first cycle after the reset sees the reset values.
   * - ``rst_reg_n`` alone while squelched
     - No effect on the squelch, its settings or the skirts. An access made
       right after it reads the state as it then stands.
   * - table writes while squelched
     - As without the squelch. The table is still read for every on-time
       job, so accesses wait for the same free cycles.
   * - read of ``SQUELCH_STATE`` while a symbol updates it
     - The read returns the state of the cycle in which the partition holds
       the request, before or after the update as the crossing decides.
