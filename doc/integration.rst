=================
Integration notes
=================

Whitethroat-STR sits between the channelizer and the decoder. This page is
for the chip team that places it; the ports and registers themselves are
specified in *Whitethroat-STR interface*.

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
nothing. The ``kp`` and ``ki`` reset values (0 and 5) are the gains the
reference model locks with.

The decoder must accept one symbol per cycle at peak. The average rate is
one symbol every two cycles. A decoder that holds ``sym_ready`` low slows
the carriers and, past about 120 samples of lag, drops bursts.

Test
====

``test_mode`` and ``scan_en`` are 0 in functional mode. ``scan_in`` and
``scan_out`` carry 20 chains: chains 0 to 15 are the four chains of each
partition (partition ``p``, chain ``i`` at ``4p + i``), chains 16 to 18 are
the top's ``clk`` flops and chain 19 its ``clk_reg`` flops. Shift runs
every clock at 25 MHz with ``test_mode`` and ``scan_en`` at 1, and 40% of
the shift period at each port for the tester.

Power
=====

The block's static IR budget is 3% of the supply, of which 1.5% is used
inside each partition from its TopMetal1 pins and 1.5% at the top from its
TopMetal2 grid. The chip's grid must deliver the supply to the TopMetal2
straps within the chip's own share.

Hand-off views
==============

The hand-off is, for the top and the partition, the GDS, the abstract
LEF, Liberty for the slow, typical and fast corners, the netlist, SPEF and
the SDC by mode. The partition's GDS, LEF, three Liberty views, netlist and
SPEF are built by ``make views-partition``; the top's assembled GDS and
netlist by ``make gds-top``. The top's own abstract and views are not built
yet.
