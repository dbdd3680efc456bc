=================
Integration notes
=================

Whitethroat-STR sits between the channelizer and the decoder. This page is
for the chip team that places it; the ports and registers themselves are
specified in *Whitethroat-STR interface*.

Instantiation
=============

The block is the module ``str_top`` (``rtl/str_top.sv`` and the files that
it instantiates, listed in order in ``designs/str_top.json``). It has
no parameters to set at the chip level. ``CARRIERS`` in ``str_pkg`` is 6
and is fixed by the layout. The four partitions are instances
``u_part0`` to ``u_part3`` of the hardened block ``str_partition``, one
layout used four times (R0, MY, R180 and MX). A chip that takes the block
as a hard macro needs the assembled GDS and the top's abstract and
Liberty files. To time it flat, the chip also needs the top's netlist with
the partition as a black box, and the partition's LEF, Liberty, netlist
and SPEF, all listed under Hand-off views. The eight banks
(``RM_IHPSG13_2P_512x32_c2_bm_bist``) and the response tables and skirt
buffers inside the partitions (``RM_IHPSG13_1P_256x64_c2_bm_bist`` and
``RM_IHPSG13_2P_512x32_c2_bm_bist``) are the kit's SRAMs and need its views.

The released design is the RTL in ``rtl/`` as it stands, with the squelch
and its release at the threshold, laid out as ``str_partition`` and
``str_top``.

Placement and pins
==================

The top is a rectangle of 3,401.52 x 2,676.24 um. Every port is on the
west edge on Metal3, over the spine, and the block routes signals up to
TopMetal1 and takes power on TopMetal2. The pin order is matched to the
channelizer above and the decoder below and was fixed at RTL freeze. From
north to south, with bits in ascending order (run ``route-t2``):

.. list-table::
   :header-rows: 1

   * - port
     - pins
     - y, north to south (um)
   * - ``clk``, ``rst_n``, ``clk_reg``, ``rst_reg_n``
     - 4
     - 1,830.78 to 1,814.40
   * - ``smp_valid``, ``smp_ready``
     - 2
     - 1,808.94 to 1,803.90
   * - ``smp_i``, ``smp_q``
     - 24
     - 1,798.44 to 1,674.54
   * - ``smp_first``, ``smp_start``, ``smp_last``
     - 3
     - 1,669.08 to 1,658.58
   * - ``sym_valid``, ``sym_ready``, ``sym_carrier``
     - 7
     - 1,653.12 to 1,620.78
   * - ``sym_soft``, ``sym_first``
     - 25
     - 1,615.32 to 1,485.96
   * - ``reg_req``, ``reg_ack``, ``reg_write``, ``reg_addr``
     - 13
     - 1,480.92 to 1,416.24
   * - ``reg_wdata``, ``reg_rdata``
     - 64
     - 1,410.78 to 1,071.84
   * - ``test_mode``, ``scan_en``
     - 2
     - 1,066.38 to 1,060.92
   * - ``scan_in``, ``scan_out``
     - 40
     - 1,055.46 to 845.46

The pitch is 5.38 um on average, snapped to the Metal3 tracks. Every pin,
with its place, is listed in ``doc/str_top_pins.csv``, and ``make
pin-table`` fails if a new layout moves any of them.

Clocks and resets
=================

``clk`` is the sample clock at 115.2 MHz and must also carry the
channelizer's sample link and the decoder's symbol link, which are timed
against it with 3.5 ns and 3.9 ns of external delay. ``clk_reg`` runs at
50 MHz with no phase relation to ``clk``; the register port is timed with
9 ns of external delay on ``clk_reg``. Both resets may be asserted at any
time and are released inside the block through synchronizers, so the chip
needs no reset sequencing between them. After ``rst_n`` the block accepts
samples from the first cycle with ``smp_ready`` at 1.

Bring-up
========

Program the response table and the per-carrier ``CTRL`` words while the
carriers are idle, then start the sample stream. ``CONTROL.skirts`` may
stay at its reset value of 1 once the table holds the responses of the
channelizer's filter; with an empty table the cancellation subtracts
nothing.

With the ``kp`` and ``ki`` reset values (0 and 5) and the reset
``CONTROL.window`` of 32 samples, every noiseless burst measured in the
ranges below locked, and every decision from symbol 400 on was right. A
burst that the estimator starts near half a symbol off can take longer.
The figures come from the reference model at C = 6, on bursts of about 590
symbols with random data and a random timing phase, raised-cosine pulses
of roll-off 0.35, no skirts and no noise. A level is the amplitude per
axis of a QPSK symbol, and 8PSK is sent at the same power. A rate error is
the symbol period's offset from exactly two samples.

.. list-table::
   :header-rows: 1

   * - constellation
     - level per axis
     - rate error
     - bursts
     - with any wrong decision
     - right from symbol, worst burst
   * - QPSK
     - 300 to 2,000
     - +-500 ppm
     - 4,752
     - 10
     - 308
   * - QPSK
     - 1,024 to 2,000
     - +-2,000 ppm
     - 3,504
     - 4
     - 308
   * - 8PSK
     - 700 to 2,000
     - +-500 ppm
     - 3,408
     - 29
     - 363
   * - 8PSK
     - 1,024 to 2,000
     - +-2,000 ppm
     - 3,504
     - 24
     - 326

Nearly every late burst is one that the estimator starts more than a
quarter symbol off the centre (window table below). Weaker carriers follow a rate error poorly,
because the integral term ``rnd(es, 5)`` is then mostly 0. QPSK at 150 and
8PSK at 150 to 500 per axis had bursts that did not lock within 590 symbols
at 100 to 500 ppm. Beyond 5,000 ppm (0.5% of the symbol period) few bursts
locked at 1,024 per axis or below. At C = 8 (384 bursts at 1,024 and 2,000
per axis, 0 and +-500 ppm) the worst QPSK burst was right from symbol 0 and
the worst 8PSK burst from symbol 148, and 8PSK at 300 per axis again had
bursts that did not lock.

A shorter window starts more bursts near half a symbol off, where the
Gardner detector has its unstable point. For 240 noiseless bursts of each
kind at 1,024 per axis and no rate error:

.. list-table::
   :header-rows: 1

   * - ``CONTROL.window``
     - 8PSK started over a quarter symbol off
     - 8PSK right only after symbol 60
     - 8PSK, median / worst of those (symbol)
     - QPSK right only after symbol 60
     - QPSK, worst (symbol)
   * - 2
     - 100%
     - 96%
     - 278 / 591 (5 never)
     - 48%
     - 497
   * - 3
     - 88%
     - 79%
     - 308 / 592 (7 never)
     - 30%
     - 488
   * - 4
     - 35%
     - 23%
     - 251 / 591 (2 never)
     - 8%
     - 342
   * - 5
     - 30%
     - 22%
     - 256 / 482
     - 7%
     - 376
   * - 6
     - 35%
     - 23%
     - 273 / 487
     - 5%
     - 239
   * - 7
     - 26%
     - 18%
     - 268 / 516
     - 4%
     - 223
   * - 8
     - 27%
     - 17%
     - 255 / 476
     - 5%
     - 206
   * - 16
     - 8%
     - 6%
     - 285 / 427
     - 2%
     - 245
   * - 24
     - 2%
     - 2%
     - 278 / 443
     - 1%
     - 422
   * - 32
     - 0%
     - 0%
     - none / 55
     - 0.4%
     - 68

A window of 32 samples is the smallest of those measured with which every
measured burst was right from symbol 400 on. Windows of 25 to 31 and above
32 were not measured. ``test_reset_gains_decide_right_from_bring_up_symbol`` in
``tests/test_model.py`` checks the figure at 1,024 per axis and -500 ppm.

The decoder must accept one symbol per cycle at peak. The average rate is
one symbol every two cycles. A decoder that holds ``sym_ready`` low slows
the carriers and, past about 120 samples of lag, drops bursts.

Squelch
=======

Each carrier has a squelch that stops its skirts while its loop rate
stays above a threshold (*Whitethroat-STR interface*, Squelch). It is off
after reset. To use it, write ``SQUELCH`` (word 516 + 8c) with the
threshold in bits 11:0 and the number of consecutive on-time symbols in
bits 23:16. ``SQUELCH_STATE`` (word 517 + 8c) shows whether the carrier is
squelched (bit 0) and the current count (bits 15:8). Unlike the other
settings, ``SQUELCH`` may be written during a burst. The rate is in units of
2^-16 sample per interpolant, so a threshold of 655 lets the loop correct
the symbol period by about 1% before the count starts.

A squelched carrier is released by its first on-time symbol whose rate is
not above the threshold, and its next on-time symbol sends skirts again, so
a rate that hovers at the threshold can engage and release the squelch
often.

Test
====

``test_mode`` and ``scan_en`` are 0 in functional mode. ``scan_in`` and
``scan_out`` carry 20 chains: chains 0 to 15 are the four chains of each
partition (partition ``p``, chain ``i`` at ``4p + i``), chains 16 to 18 are
the top's ``clk`` flops and chain 19 its ``clk_reg`` flops. Shift runs
every clock at 25 MHz with ``test_mode`` and ``scan_en`` at 1, and 40% of
the shift period at each port for the tester.

.. list-table::
   :header-rows: 1

   * - chains
     - flops each
     - clock
   * - 0, 2 of each partition (0, 2, 4, 6, 8, 10, 12, 14)
     - 975
     - ``clk``
   * - 1, 3 of each partition (1, 3, 5, 7, 9, 11, 13, 15)
     - 976
     - ``clk``
   * - 16, 17
     - 1,877
     - ``clk``
   * - 18
     - 1,876
     - ``clk``
   * - 19
     - 90
     - ``clk_reg``

The lengths are those that the stitching reports in the placement logs of
the partition and the top. ``make own-checks`` reads them there and shifts
a pattern through every chain of the placed netlists of both levels.

Power
=====

The block's static IR budget is 3% of the supply, of which 1.5% is used
inside each partition from its TopMetal1 pins and 1.5% at the top from its
TopMetal2 grid. The chip's grid must deliver the supply to the TopMetal2
straps within the chip's own share.

128 MHz grade
=============

The 128 MHz grade is release 1.2 laid out again for a sample clock of
128 MHz (7.8125 ns), 10/9 of 115.2 MHz, which carries 2.667 Msym/s per
carrier at six carriers a partition (*Whitethroat-STR design
specification*, 128 MHz grade). It carries release 1.2's function, and its
layouts, views and sign-off are built at commit ``41eb8ac``. It drops into
the same chip floorplan as the released block. Software sees two
differences from the released block: the loop filter's gain terms are
floor shifts, so a weak carrier settles off the symbol centre, and a
squelched carrier is released only by a symbol whose ``|rate|`` is at most
``threshold >> 1``. Nor are the register port's and the response table's
reset races mended in the grade: a reset asserted while a register access
is in flight, or ``rst_n`` while a table write waits, can corrupt the
access or a table word. A chip that uses the grade should therefore assert
a reset only while no register access is in flight.

What is the same as release 1.2:

* the top's and the partition's outlines (3,401.52 x 2,676.24 um and
  1,685.76 x 842.94 um), every pin, its layer, place and order, the
  macros' places and the power grid; sign-off's ``[frozen]`` table holds
  ports, pins, pin order and outline against release 1.2's layouts, and
  the floorplan checks compare rows, macros, blockages and the grid
  element by element;
* the ports, their function, the registers and every latency in cycles,
  the 8-cycle skirt budget among them;
* ``clk_reg`` at 50 MHz, the register port's 9 ns, the sample link's
  3.5 ns and the symbol link's 3.9 ns of external delay, and scan shift at
  25 MHz (40 ns);
* the supply, the IR budget (1.5% per level), the spare provision and the
  test access.

What differs:

* ``clk`` runs at 7.8125 ns in functional mode. The channelizer's and the
  decoder's links are timed against it with the same external delays, so
  each keeps 0.87 ns less of the cycle than at 115.2 MHz.
* Partition budgets are 60% of the period on the top's side, 4.6875 ns,
  and 2.87 ns inside the partition after the uncertainty (3.21 ns in
  release 1.2); the table is under *Partition budgets, 128 MHz grade*.
  The top's scan ports get 3.125 ns outside in functional mode.
* Power as sign-off reports it: 25.2 mW a
  partition (22.9 mW in release 1.2) and 148.2 mW for the block
  (134.2 mW), runs ``g128-p1`` and ``g128-t1``.
* The netlists, layouts and views are the grade's own, built again from
  the RTL: the grade's partition is not interchangeable with release
  1.2's in either top. The two-port memories are clocked one to three
  clock-tree levels ahead of their capture flops at both levels, so the
  grade's clock arrivals at a memory's pins differ from release 1.2's.
* The views are written into ``build/handoff_g128`` at commit
  ``41eb8ac``, under the same names as the released block's
  (*Hand-off views*).

Spare cells
===========

Both levels carry spare gates for a later metal-only change, in groups of
15 gates and 4 tie cells (*Whitethroat-STR design specification*,
Floorplan, Spare cells). The partition has 32 groups on an 8 x 4 grid over
its core, the top 40, twenty along the middle of each logic band of the
spine. No point of the partition's core or of the spine's logic bands is
more than about 220 um from a group. ``make spare-maps`` draws both maps
from the routed DEF files (``doc/images/str_partition_spares.svg`` and
``doc/images/str_top_spares.svg``).

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - in a group
   * - inverter
     - ``sg13g2_inv_1``
     - 2
   * - buffer
     - ``sg13g2_buf_2``
     - 1
   * - NAND2, NOR2
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
   * - AOI21, OAI21
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
   * - XOR2, XNOR2
     - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - 2 and 1
   * - MUX2
     - ``sg13g2_mux2_1``
     - 3

A spare is named ``spare_r<row>c<column>_<kind><n>`` (for example
``spare_r3c5_mux21``), and its inputs are held low by the group's tie
cells ``spare_r<row>c<column>_tie<n>`` on the nets
``spare_r<row>c<column>_low<n>``. Its output is open. A spare is free while
every input is on one of those nets and its output has no net. The cells
and tie nets are dont_touch in the layout database, and the groups are
fixed in place.

A change on the spares is synthesized onto these cells only, each new gate
takes a free spare of its cell near the pins that it connects, and only
the changed nets are routed again with every other wire kept, so the
change costs a new set of metal and via masks only. The reach of a group
holds for paths of typical slack. A change on logic with little slack,
whose X1 drivers cannot take a long branch, should be planned as an
all-layer change: the one change tried on the spares, on the squelch's
compare, found no spare near enough and did not sign off
(``runs/13_metal_eco.rst``). No change has used the released layouts'
spares, and their free spares have not been counted.

Hand-off views
==============

The hand-off holds, for both levels, the GDS (the top's assembled with the
partitions), the final netlist, SPEF at the slow, typical and fast
corners, the SDC of each mode at each of the three corners, and the
abstract LEF and Liberty at the three corners, each Liberty file written
in a session with only its own corner loaded. ``make handoff`` collects
them into ``build/handoff`` with a ``MANIFEST`` that gives each file's
size, checksum and contents and the run and commit that it comes from. It
fails when a view is missing or empty, when a file in the folder is not in
the ``MANIFEST``, and when an SDC file's head gives the clock arrivals of
another corner than its name.

``make handoff`` takes the released layouts, ``build/str_partition/layout``
and ``build/str_top/layout``.

The 128 MHz grade's hand-off runs at commit ``41eb8ac``: there ``make
handoff`` also writes the grade's views into ``build/handoff_g128`` from
its layouts (runs ``str_partition_g128`` and ``str_top_g128``), and
``make handoff-g128`` writes that folder alone. It holds the same 31 files
under the same names, with a ``MANIFEST`` of its own, and every file gets
the same checks. Its functional SDC files, the top's Liberty files and the
budgets come from the grade's constraints, and its shift files from the
shift constraints that it shares with release 1.2. Keep the grade's views
apart from the released block's: a file of one timed on the other's layout
is wrong (see the failing inputs below), even though the names and ports
are the same.

.. list-table::
   :header-rows: 1

   * - file
     - corner
     - what it is for
   * - ``str_top.gds``
     - all
     - the assembled layout, partitions included
   * - ``str_top.lef``
     - all
     - the top as a hard macro in the chip's floorplan and routing
   * - ``str_top_CORNER.lib``
     - its own
     - the top as a timed cell at the chip level, an estimate (below)
   * - ``str_top.v``
     - all
     - the top's final netlist with the partitions as cells, for flat
       timing
   * - ``str_top_CORNER.spef``
     - its own
     - parasitics of the top's own nets, for flat timing
   * - ``str_top_CORNER.MODE.sdc``
     - its own
     - the top's constraints, stand-alone, for timing the top at that
       corner
   * - ``str_partition.lef``, ``str_partition.gds``, ``str_partition.v``
     - all
     - the partition's abstract, layout and final netlist
   * - ``str_partition_CORNER.lib``
     - its own
     - the partition as a timed cell at the top
   * - ``str_partition_CORNER.spef``
     - its own
     - the partition's parasitics, for flat timing under each instance
   * - ``str_partition_CORNER.MODE.sdc``
     - its own
     - the partition's constraints, stand-alone, for timing it at that
       corner
   * - ``str_partition.budgets.sdc``
     - none
     - the partition's port budgets by group, both modes (see Partition
       budgets below)

``CORNER`` is ``slow``, ``typ`` or ``fast`` and ``MODE`` is ``func`` or
``shift``. ``HANDOFF_PARTITION_LAYOUT`` and ``HANDOFF_TOP_LAYOUT`` at the
top of ``flow/handoff.mk`` name the layout folders. To hand off other
layouts, change those two lines or give both on make's command line. Every
view, the SDC files and budgets included, is then made again from them. A layout folder does not record its run or
commit, so ``HANDOFF_PARTITION_RUN``, ``HANDOFF_TOP_RUN``,
``HANDOFF_PARTITION_COMMIT`` and ``HANDOFF_TOP_COMMIT`` give them for the
``MANIFEST``. The run names default to the layout folders' parents
(``str_partition``) and the commits to the checkout's. The
constraints of each level and mode are settings too
(``HANDOFF_PARTITION_FUNC_SDC``, ``HANDOFF_PARTITION_SHIFT_SDC``,
``HANDOFF_TOP_FUNC_SDC`` and ``HANDOFF_TOP_SHIFT_SDC``), the released files
by default. ``make handoff`` fails unless they are the files that the
levels' sign-off configurations name for each mode
(``HANDOFF_PARTITION_SIGNOFF`` and ``HANDOFF_TOP_SIGNOFF``, by default
``signoff/RUN.toml``).

A chip that places the block as a hard macro takes the top's own views:
the abstract ``str_top.lef`` and the Liberty files ``str_top_slow.lib``,
``str_top_typ.lib`` and ``str_top_fast.lib``. The abstract is the macro
``str_top`` at the die's size (3,401.52 x 2,676.24 um) with its 184 signal
pins on Metal3 at the west edge. ``VDD`` and ``VSS`` are the TopMetal2
straps, which run across the whole die, and every layer from Metal1 to
TopMetal2 is blocked over the die, so the chip joins the block only at
these pins. Note that each supply pin also holds the short Metal1 ends of
the spine's rails at the west edge, which the top's layout writes as pin
shapes. The chip's grid must connect on TopMetal2 alone.

Each Liberty file is written by the layout tool in a session of its own,
with only that corner's cells, SRAMs and partition view loaded (the SRAMs
at ``fast_1p32V_m55C`` for the fast corner). The session reads the routed
top with its own SPEF at that corner and the functional constraints with
the clock tree built, and each partition instance is timed by the
partition's Liberty file of the same corner. The ports get no driving
cell, so each arc starts at the pin. The top's constraints set one
unconditionally, so the session reads a copy without that line. Adding
the partition's ``no_port_drivers`` switch to that file would redo the
top from synthesis, because every stage key of the top holds it.
``test_mode`` and ``scan_en`` are held at 0 and have no arcs. The files
are written again whenever the layouts in
``HANDOFF_TOP_LAYOUT`` and ``HANDOFF_PARTITION_LAYOUT`` change.

These views are estimates where they rest on the partition's abstract.
The arcs of scan chains 0 to 15, which run through the partitions, and
every path between the top and a partition are timed through the
partition's Liberty file. Paths inside a partition appear only as that
file gives them. ``make flat-timing`` times both levels together, and
the hand-off holds the netlists and SPEF that a chip needs to do the same.

``make handoff`` on release 1.4's layouts (runs ``repair-p1`` and
``repair-t1``), run at commit ``1d2b72a``, printed the figures below. The
time of the whole run is not recorded.

.. list-table::
   :header-rows: 1

   * - view
     - worst setup slack (ns)
     - worst hold slack (ns)
     - bytes
   * - ``str_top_slow.lib``
     - 0.689
     - 0.233
     - 587,660
   * - ``str_top_typ.lib``
     - 2.161
     - 0.197
     - 591,470
   * - ``str_top_fast.lib``
     - 2.976
     - 0.106
     - 601,047
   * - ``str_top.lef``
     -
     -
     - 85,075

The slacks cover every path of the top in the session, register to
register included, not only those in the arcs. They are 22 ps (setup, slow
corner) and 8 ps (hold, fast corner) below the top's own sign-off run
(``repair-t1``, +0.711 ns and +0.114 ns).

``make handoff`` fails unless the abstract and every Liberty file hold
every port of ``str_top.v``, the abstract has a power and a ground pin on
TopMetal2 and the die's size, and each Liberty file has the nominal
voltage and temperature of the partition's view of its corner.
``make handoff-faults`` shows this check failing on an abstract with its
supply pins moved to TopMetal1, on a Liberty cell without ``sym_first``,
and on the fast view taken for the slow one.

The top's SPEF is extracted with the kit's rules and scaled like the
partition's (capacitance x1.12 at slow, x0.88 at fast). It holds the top's
own nets, and each partition instance takes the partition's SPEF under its
instance path.

Stand-alone SDC
---------------

The SDC files stand alone. The project's constraints count port delays
from the mean clock arrival at the registers, through a helper of the
sign-off tool that a chip team does not have. That arrival moves with the
corner, so the hand-off holds one file for each level, mode and corner.
For each corner the constraints are read on the routed design with that
corner's cells, SRAMs and parasitics, in a layout-tool session with no
other corner loaded, and the clock arrival of the reference register in
that session is folded into every port delay. Each ``-max`` delay takes
the late arrival and each ``-min`` delay the early one. Port setup and
port hold at that corner then time as with the project's constraints.
Each file's head gives its corner, the libraries and SPEF of the session,
the arrival values and the run.

.. list-table::
   :header-rows: 1

   * - file
     - corner
     - what it is for
   * - ``str_top_slow.MODE.sdc``, ``str_partition_slow.MODE.sdc``
     - slow: cells and SRAMs at ``slow_1p08V_125C``, parasitics x1.12
     - setup and hold at the slow corner, where the clock is set
   * - ``str_top_typ.MODE.sdc``, ``str_partition_typ.MODE.sdc``
     - typical: cells and SRAMs at ``typ_1p20V_25C``, parasitics x1.0
     - setup and hold at the typical corner
   * - ``str_top_fast.MODE.sdc``, ``str_partition_fast.MODE.sdc``
     - fast: cells at ``fast_1p32V_m40C``, SRAMs at ``fast_1p32V_m55C``,
       parasitics x0.88
     - setup and hold at the fast corner, where hold is signed off

Use each file at its own corner only. The clock arrives earlier at faster
corners. On release 1.4's layouts (runs ``repair-p1`` and ``repair-t1``,
arrivals in the table below) the reference register's late arrival moves
by 0.73 ns from the slow to the fast corner in the partition and by
1.45 ns on ``clk`` at the top, and its early arrival by 0.65 ns and
1.30 ns. A file timed at another corner is wrong by up to those amounts,
in setup and in hold. The slow file timed at the fast corner, for
example, shows the partition's hold at -0.467 ns, where its own
constraints give +0.126 ns (case ``slow_at_fast`` below). A single file
for each mode, with ``-max`` delays from the slow corner and ``-min``
delays from the fast one, fails hold at the slow corner as well (case
``release_1_1``), and ``make handoff`` removes such files
(``str_partition.func.sdc`` and the like) from ``build/handoff``.

``make handoff`` checks every file in a plain timer session on the final
netlist with its parasitics at the file's own corner, with no other
corner loaded. It compares the setup and the hold slack of every port, and
the worst setup and hold slack, with those that the timer gives for the
project's constraints as held at the same corner, and fails on a
difference above 2 ps. The arrivals are taken in the layout tool, whose
clock arrivals can differ from the timer's by a fraction of a picosecond.
The largest difference on release 1.4's layouts is 0.78 ps, well inside
the tolerance. ``make handoff`` on those layouts (runs
``repair-p1`` and ``repair-t1``, commit ``1d2b72a``) gave the figures
below. The slacks are the worst of the whole level in the timer session
with the stand-alone file, register paths included. Hold was the same in
both modes, and so were the differences within 0.01 ps. Each difference
in the table is the larger of the two modes.

.. list-table::
   :header-rows: 1

   * - level
     - corner
     - reference register's clock arrival, early / late (ns)
     - worst setup, func / shift (ns)
     - worst hold (ns)
     - largest difference, setup / hold (ps)
   * - partition
     - slow
     - 1.100 / 1.243
     - 0.142 / 13.381
     - 0.386
     - 0.271 / 0.241
   * - partition
     - typical
     - 0.675 / 0.789
     - 1.497 / 14.392
     - 0.221
     - 0.103 / 0.110
   * - partition
     - fast
     - 0.450 / 0.515
     - 2.099 / 14.956
     - 0.126
     - 0.136 / 0.086
   * - top
     - slow
     - ``clk`` 2.251 / 2.528, ``clk_reg`` 0.513 / 0.584
     - 0.658 / 7.484
     - 0.234
     - 0.588 / 0.783
   * - top
     - typical
     - ``clk`` 1.419 / 1.609, ``clk_reg`` 0.320 / 0.366
     - 2.144 / 10.817
     - 0.198
     - 0.395 / 0.378
   * - top
     - fast
     - ``clk`` 0.947 / 1.080, ``clk_reg`` 0.209 / 0.241
     - 2.967 / 12.704
     - 0.106
     - 0.023 / 0.121

At the slow corner these sessions give less setup slack than the levels'
sign-off runs, +0.142 ns against +0.256 ns for the partition
(``repair-p1``) and +0.658 ns against +0.711 ns for the top
(``repair-t1``). The difference has not been traced.

``make handoff-faults`` on the same layouts shows the check failing on the
bad inputs below, each made from the partition's functional files of the
same run and timed at one corner. Its time is not recorded.

.. list-table::
   :header-rows: 1

   * - case
     - input
     - timed at
     - what the check printed
   * - ``unmatched``
     - slow file with ``sym_ready`` renamed
     - slow
     - 1 of 2,917 names matches nothing
   * - ``moved``
     - slow file with one ``-max`` delay moved by 0.5 ns
     - slow
     - the setup slack of ``sym_ready`` differs by 0.500 ns
   * - ``project``
     - the project's own constraints
     - slow
     - the file names the sign-off helper
   * - ``min_moved``
     - fast file with one ``-min`` delay moved by 5 ps
     - fast
     - the hold slack of ``sym_ready`` differs by 4.9 ps, setup within
       0.14 ps
   * - ``slow_at_fast``
     - slow file, which is also release 1.0's single file
     - fast
     - 584 setup and 584 hold slacks differ, by up to 0.73 ns and 0.65 ns
   * - ``typ_at_fast``
     - typical file
     - fast
     - 584 setup and 584 hold slacks differ, by up to 0.27 ns and 0.23 ns
   * - ``fast_arrival``
     - slow file written with the fast corner's arrival
     - slow
     - 582 setup and 583 hold slacks differ, by up to 0.73 ns and 0.65 ns
   * - ``release_1_1``
     - release 1.1's single file
     - slow
     - 583 hold slacks differ, by up to 0.65 ns, and no setup slack

The last two inputs are made by ``fast_arrival.awk`` and
``release_1_1.awk`` in ``tests/cases/standalone_sdc``. The files are
timed only with the flow's timer, and no chip-level tool has read them.
Sign-off times the slow and fast corners only, so no sign-off figure
stands beside the typical files. Like the others, they are held to the
project's constraints at their own corner in the flow's timer.

At commit ``41eb8ac``, ``make handoff-faults`` also makes the same eight
inputs from the grade's own files and times them on the grade's layout,
and adds release 1.2's slow functional file
(``build/handoff/str_partition_slow.func.sdc``, at 8.68 ns) timed on the
grade's partition at the slow corner. On the
grade's layouts (runs ``str_partition_g128`` and ``str_top_g128``), that
file gave the partition +0.665 ns of worst setup slack where the grade's
own constraints give +0.382 ns,
and 584 setup and 582 hold slacks differed, by up to 0.867 ns and 0.064 ns.
Its slow file timed at the fast corner differed in 584 setup and 584 hold
slacks, by up to 0.69 ns and 0.62 ns. These figures were read on the grade's build
before its review fixes, and have not been read again on the recorded
layouts (runs ``g128-p1``, ``g128-t1``). The view check's three cases also
run on the grade's top views. ``MANIFEST`` is not written when the
levels' modes are swapped, since the constraints then differ from those
of sign-off in all four modes.

Models behind the views
=======================

The partition's Liberty files are abstracts of its routed layout, written
by the layout tool one corner at a time from extracted parasitics. The
top's timing at its own level, and everything the chip derives from those
files, rests on them, so such figures are estimates until the chip is
timed flat. Flat timing across both levels (``make flat-timing``) is
the project's own check of the levels together. The kit's SRAMs have
Liberty at all three corners, so no figure rests on a typical-only model.
The power of each partition instance at the top is taken from the
partition's own run, on its own workload activity.

Every step times the standard cells with the kit's own Liberty (revision
0.1.4): layout, the views, flat timing, the stand-alone SDC and sign-off,
whose configuration names the kit's file at each of its three corners.

Sign-off runs
=============

Two configurations are built at this commit, and ``make signoff`` runs
both: ``signoff/str_partition.toml`` and ``signoff/str_top.toml``, the
released pair, laid out from ``rtl/``. The others build and sign off at
commit ``41eb8ac``, and their files stay in the tree:

.. list-table::
   :header-rows: 1

   * - configurations
     - what they build
     - record
   * - ``str_partition_eco``, ``str_top_eco``
     - the squelch ECO on the frozen partition, and the top re-assembled
       with it (release 1.1)
     - ``runs/09_squelch_eco.rst``, ``runs/10_eco_wires.rst``
   * - ``str_partition_metal``, ``str_top_metal``
     - the metal-only version of release 1.2's change, not signed off and
       not released
     - ``runs/13_metal_eco.rst``
   * - ``str_partition_release``, ``str_top_release``
     - release 1.2's all-layer ECO, and the top re-assembled with it
     - ``runs/14_release_eco.rst``
   * - ``str_partition_g128``, ``str_top_g128``
     - the 128 MHz grade, with release 1.2's function
     - ``runs/15_g128.rst``

The released layouts of release 1.4, built from the inputs of commit
``2acc0ec``, were signed off in these runs (``runs/16_repair.rst``):

.. list-table::
   :header-rows: 1

   * - run
     - configuration
     - what it signed off
   * - ``repair-p1``
     - ``signoff/str_partition.toml``, with ``--record``
     - the partition laid out from ``rtl/`` in release 1.2's floorplan,
       SIGNOFF PASS
   * - ``repair-t1``
     - ``signoff/str_top.toml``, with ``--record``
     - the top with ``repair-p1``'s partition views, SIGNOFF PASS
   * - ``flat-repair-1``
     - ``make flat-timing`` on the netlists and parasitics of both runs
     - both levels flat, PASS in both modes at both corners (setup
       +0.255 ns, hold +0.114 ns in functional mode)

The runs below were made at earlier commits. A run of
``signoff/str_partition.toml`` or ``signoff/str_top.toml`` among them
signed off the layout that the configuration built then, from the frozen
RTL.

.. list-table::
   :header-rows: 1

   * - run
     - configuration
     - what it signed off
   * - ``spare-p1``, ``spare-t1``
     - ``signoff/str_partition.toml``, ``signoff/str_top.toml``
     - both levels laid out again with spare cells, SIGNOFF PASS
       (``runs/12_spare_cells.rst``)
   * - ``release-p2``, ``release-t1``
     - ``signoff/str_partition_release.toml``,
       ``signoff/str_top_release.toml``
     - the release at half the threshold as an all-layer ECO on
       ``spare-e1``'s partition, and the top re-assembled with it, SIGNOFF
       PASS; release 1.2 (``runs/14_release_eco.rst``)
   * - ``release-p1``
     - ``signoff/str_partition_release.toml``
     - the release ECO's first build, before its review, SIGNOFF PASS
   * - ``spare-e1``, ``spare-te1``
     - ``signoff/str_partition_eco.toml``, ``signoff/str_top_eco.toml``
     - the squelch ECO on the new partition and its re-assembly, SIGNOFF
       PASS; the start of the release ECO
   * - ``metal-p2``
     - ``signoff/str_partition_metal.toml``
     - the release at half the threshold as a metal-only ECO with a clock
       delay for the squelch, SIGNOFF FAIL on setup (-0.065 ns) and port
       skew (0.668 ns); OPEN with ``signoff/pending``; not released
       (``runs/13_metal_eco.rst``)
   * - ``metal-t2``
     - ``signoff/str_top_metal.toml``
     - the top re-assembled with ``metal-p2``, SIGNOFF OPEN on the
       partition view's minimum period (-0.101 ns) and levels
   * - ``metal-p1``, ``metal-t1``
     - ``signoff/str_partition_metal.toml``, ``signoff/str_top_metal.toml``
     - the first round, SIGNOFF FAIL on setup and one fanout
       (``runs/13_metal_eco.rst``)
   * - ``record-p4``
     - ``signoff/str_partition.toml``
     - the frozen partition, SIGNOFF PASS (release 1.1)
   * - ``record-t4``
     - ``signoff/str_top.toml``
     - the top, routed again with hold repaired on extracted wires,
       SIGNOFF PASS (release 1.1)
   * - ``squelch-p3``
     - ``signoff/str_partition_eco.toml``
     - the partition with the squelch ECO, every untouched frozen wire
       kept, SIGNOFF PASS (release 1.1)
   * - ``squelch-t2``
     - ``signoff/str_top_eco.toml``
     - ``record-t4`` re-assembled with it, release 1.1
   * - ``clean-4``
     - all four, by ``make signoff`` from a clean checkout
     - release 1.1 rebuilt, all four SIGNOFF PASS
       (``runs/11_kit_liberty_and_top_hold.rst``)
   * - ``record-p3``, ``record-t3``, ``squelch-p1``, ``squelch-t1``
     - the same four
     - release 1.0, timed with the flow scripts' Liberty
       (``runs/09_squelch_eco.rst``)
   * - ``squelch-p2``
     - ``signoff/str_partition_eco.toml``
     - the ECO with untouched wires kept, timed with the flow scripts'
       Liberty (``runs/10_eco_wires.rst``)

The figures of each run are in ``runs/signoff.csv``.

Partition budgets
=================

Each partition port is budgeted as derived in the plan's Timing budgets
section. The top's side gets 60% of the sample period in functional mode
and 40% of the shift period in scan shift, and the minimum delay is 0, so
each side meets hold on its own. The delays count from the mean clock
arrival at the partition's registers, not from its clock pin. On the routed
partition (run ``repair-p1``) that mean is 1.167 ns after the pin at the
slow corner.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - direction
     - functional, max / min (ns)
     - shift, max / min (ns)
   * - bank reads
     - ``bk0_rd_data[31:0]``, ``bk1_rd_data[31:0]``
     - input
     - 5.208 / 0
     - 16 / 0
   * - bank reads
     - ``bk0_rd_addr[8:0]``, ``bk0_rd_en``, ``bk1_rd_addr[8:0]``, ``bk1_rd_en``
     - output
     - 5.208 / 0
     - 16 / 0
   * - sample notify
     - ``sn_carrier[2:0]``, ``sn_index[15:0]``, ``sn_last``, ``sn_start``, ``sn_valid``
     - input
     - 5.208 / 0
     - 16 / 0
   * - coarse-timing load
     - ``ct_carrier[2:0]``, ``ct_index[15:0]``, ``ct_phase[15:0]``, ``ct_valid``
     - input
     - 5.208 / 0
     - 16 / 0
   * - register relay
     - ``rr_addr[9:0]``, ``rr_valid``, ``rr_wdata[31:0]``, ``rr_write``
     - input
     - 5.208 / 0
     - 16 / 0
   * - register relay
     - ``rr_rdata[31:0]``, ``rr_rvalid``
     - output
     - 5.208 / 0
     - 16 / 0
   * - symbols
     - ``sym_ready``
     - input
     - 5.208 / 0
     - 16 / 0
   * - symbols
     - ``sym_carrier[2:0]``, ``sym_first``, ``sym_soft[23:0]``, ``sym_valid``
     - output
     - 5.208 / 0
     - 16 / 0
   * - skirts
     - ``skirt_hi_in_data[31:0]``, ``skirt_hi_in_pos[4:0]``, ``skirt_hi_in_state[42:0]``, ``skirt_hi_in_valid``, ``skirt_lo_in_data[31:0]``, ``skirt_lo_in_pos[4:0]``, ``skirt_lo_in_state[42:0]``, ``skirt_lo_in_valid``
     - input
     - 5.208 / 0
     - 16 / 0
   * - skirts
     - ``skirt_hi_out_data[31:0]``, ``skirt_hi_out_pos[4:0]``, ``skirt_hi_out_state[42:0]``, ``skirt_hi_out_valid``, ``skirt_lo_out_data[31:0]``, ``skirt_lo_out_pos[4:0]``, ``skirt_lo_out_state[42:0]``, ``skirt_lo_out_valid``
     - output
     - 5.208 / 0
     - 16 / 0
   * - clock, reset, test
     - ``clk``
     - input
     - clock, 8.68 ns
     - clock, 40 ns
   * - clock, reset, test
     - ``rst_n``
     - input
     - 5.208 / 0
     - 16 at most, no hold check
   * - clock, reset, test
     - ``scan_en``, ``test_mode``
     - input
     - held at 0
     - held at 1
   * - clock, reset, test
     - ``scan_in[3:0]``
     - input
     - 5.208 / 0
     - 16 / 0
   * - clock, reset, test
     - ``scan_out[3:0]``
     - output
     - 5.208 / 0
     - 16 / 0

In scan shift the top passes its reset port straight to ``rst_n``, so the
tester asserts it directly. It is bounded to 16 ns and has no hold check.

``make handoff`` writes these budgets into ``str_partition.budgets.sdc``,
both modes in one file (``budget_mode`` selects one), and fails when this
table no longer matches the partition's constraints.

Partition budgets, 128 MHz grade
================================

The grade keeps the released split of the sample period, so in functional
mode the top's side of every partition port gets 60% of 7.8125 ns, which is
4.6875 ns. Shift mode is the released one. The delays count from the mean
clock arrival at the partition's registers, which is 1.12 ns after the pin
at the slow corner on the grade's routed partition: 1.120 ns in sign-off's
report of run ``g128-p1``. The hand-off's own reading, 1.123 ns, was taken
on a build before the grade's review fixes and has not been read again on
the recorded layout.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - direction
     - functional, max / min (ns)
     - shift, max / min (ns)
   * - bank reads
     - ``bk0_rd_data[31:0]``, ``bk1_rd_data[31:0]``
     - input
     - 4.6875 / 0
     - 16 / 0
   * - bank reads
     - ``bk0_rd_addr[8:0]``, ``bk0_rd_en``, ``bk1_rd_addr[8:0]``, ``bk1_rd_en``
     - output
     - 4.6875 / 0
     - 16 / 0
   * - sample notify
     - ``sn_carrier[2:0]``, ``sn_index[15:0]``, ``sn_last``, ``sn_start``, ``sn_valid``
     - input
     - 4.6875 / 0
     - 16 / 0
   * - coarse-timing load
     - ``ct_carrier[2:0]``, ``ct_index[15:0]``, ``ct_phase[15:0]``, ``ct_valid``
     - input
     - 4.6875 / 0
     - 16 / 0
   * - register relay
     - ``rr_addr[9:0]``, ``rr_valid``, ``rr_wdata[31:0]``, ``rr_write``
     - input
     - 4.6875 / 0
     - 16 / 0
   * - register relay
     - ``rr_rdata[31:0]``, ``rr_rvalid``
     - output
     - 4.6875 / 0
     - 16 / 0
   * - symbols
     - ``sym_ready``
     - input
     - 4.6875 / 0
     - 16 / 0
   * - symbols
     - ``sym_carrier[2:0]``, ``sym_first``, ``sym_soft[23:0]``, ``sym_valid``
     - output
     - 4.6875 / 0
     - 16 / 0
   * - skirts
     - ``skirt_hi_in_data[31:0]``, ``skirt_hi_in_pos[4:0]``, ``skirt_hi_in_state[42:0]``, ``skirt_hi_in_valid``, ``skirt_lo_in_data[31:0]``, ``skirt_lo_in_pos[4:0]``, ``skirt_lo_in_state[42:0]``, ``skirt_lo_in_valid``
     - input
     - 4.6875 / 0
     - 16 / 0
   * - skirts
     - ``skirt_hi_out_data[31:0]``, ``skirt_hi_out_pos[4:0]``, ``skirt_hi_out_state[42:0]``, ``skirt_hi_out_valid``, ``skirt_lo_out_data[31:0]``, ``skirt_lo_out_pos[4:0]``, ``skirt_lo_out_state[42:0]``, ``skirt_lo_out_valid``
     - output
     - 4.6875 / 0
     - 16 / 0
   * - clock, reset, test
     - ``clk``
     - input
     - clock, 7.8125 ns
     - clock, 40 ns
   * - clock, reset, test
     - ``rst_n``
     - input
     - 4.6875 / 0
     - 16 at most, no hold check
   * - clock, reset, test
     - ``scan_en``, ``test_mode``
     - input
     - held at 0
     - held at 1
   * - clock, reset, test
     - ``scan_in[3:0]``
     - input
     - 4.6875 / 0
     - 16 / 0
   * - clock, reset, test
     - ``scan_out[3:0]``
     - output
     - 4.6875 / 0
     - 16 / 0

``make handoff`` writes these budgets into
``build/handoff_g128/str_partition.budgets.sdc`` and fails when this table no
longer matches the grade's constraints.
