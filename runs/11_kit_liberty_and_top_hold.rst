Kit Liberty at sign-off, and the top's hold repaired on extracted wires
=======================================================================

Release 1.1 changes how the design is timed and laid out, not what it
does. The RTL stays frozen, the partition's layout rebuilds byte for byte,
and the squelch stays an ECO on it. The four whole sign-off runs of this
record were made with ``--record``:

.. list-table::
   :header-rows: 1

   * - run
     - configuration
     - layout
     - commit
   * - ``record-p4``
     - ``signoff/str_partition.toml``
     - the frozen partition of ``route-p2``, unchanged
     - ``965d684``
   * - ``record-t4``
     - ``signoff/str_top.toml``
     - the top routed again from the clock tree of ``route-t2``
     - ``c1395ba``
   * - ``squelch-p3``
     - ``signoff/str_partition_eco.toml``
     - the ECO of ``squelch-p2``, unchanged
     - ``c1a525b``
   * - ``squelch-t2``
     - ``signoff/str_top_eco.toml``
     - ``record-t4`` re-assembled with ``squelch-p3``
     - ``c1a525b``

One Liberty revision
--------------------

Up to release 1.0, sign-off timed the standard cells with the copy of the
kit's Liberty that comes with the flow scripts (revision 0.1.3), while
layout, the views, flat timing and the hand-off SDC read the kit's own
files (0.1.4). The shared settings of both levels
(``signoff/str_partition.common.toml`` and ``signoff/str_top.common.toml``)
now list the kit's three corners with their roles and name the kit's own
cell Liberty for each. The SRAMs keep their views, and the locked limits
are unchanged. ``signoff validate`` accepts the entries, and sign-off's
``corners`` check passes with them.

On a fixed layout the change costs the partition 0.02 ns of setup and
0.015 ns of hold, and the top of release 1.0 0.16 ns of setup and
0.025 ns of hold. The top's figures come from ``--only timing`` runs on
the layouts of release 1.0 (``record-t3`` and its re-assembly
``squelch-t1``), each into a folder of its own:

.. list-table::
   :header-rows: 1

   * - layout
     - Liberty of the cells
     - setup, slow (ns)
     - hold, fast (ns)
     - power (mW)
   * - frozen partition
     - 0.1.3 (``record-p3``)
     - +0.762
     - +0.069
     - 21.40
   * - frozen partition
     - 0.1.4 (``record-p4``)
     - +0.741
     - +0.054
     - 21.68
   * - top of release 1.0
     - 0.1.3 (``record-t3``)
     - +0.407
     - +0.050
     - 129.3
   * - top of release 1.0
     - 0.1.4 (``--only timing``)
     - +0.242
     - +0.025
     - not run
   * - ECO'd partition (``squelch-p2`` layout)
     - 0.1.3 (``squelch-p2``)
     - +0.758
     - +0.066
     - 22.72
   * - ECO'd partition (``squelch-p2`` layout)
     - 0.1.4 (``squelch-p3``)
     - +0.737
     - +0.051
     - 23.00

Both revisions hold the same cells and pins. Revision 0.1.4 is a little
slower on the cells that these paths use, and its fast corner gives the
partition's response table less hold, which is now the worst hold of the
block (+0.051 ns into ``u_response_table.u_memory`` of the ECO'd
partition, +0.054 ns in the frozen one). Those paths are inside the frozen
partition, whose layout scripts this release leaves alone.

The top's margin
----------------

Run ``route-t3`` had shown that the top's setup was lost to hold padding
from the repair on global-route estimates (``runs/08_top_clock_tree.rst``).
``flow/str_top/route.tcl`` now drops that repair and repairs hold only on
the extracted wires, with a margin of 0.1 ns
(``flow/str_top/route_settings.tcl``). Netlist, floorplan, pins, grid,
placement and clock tree are those of ``route-t2``, byte for byte, since
the stage keys of synthesis, floorplan, placement and clock tree did not
change. On the extracted wires 98 endpoints were short of the margin, and
78 hold buffers mended them, as in ``route-t3``::

   route: worst setup slack 0.343 ns, total negative slack 0.000 ns at the slow corner, worst hold slack -0.381 ns at the fast corner, at global route
   [INFO RSZ-0046] Found 98 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 78 hold buffers.

The worst flat hold of release 1.0, +0.025 ns, ran from
``u_sample_writer.bank_write_data[7]`` into bank 7's ``A_DIN[7]``. The
banks want 0.38 ns of hold at the fast corner and are clocked up to
0.17 ns after the flops around them. Their write and read address and
data paths have about 7 ns of setup to spare, so a delay cell in front of
a bank pin costs no setup. The top's ECO stage (``flow/str_top/eco.tcl``)
now extracts with the corners' capacitance scales, as sign-off does
(x1.12 slow, x0.88 fast), and puts a delay cell in front of every bank
input pin whose hold at the fast corner is below 0.15 ns, beside the port
hold cells it already added::

   eco: worst input port hold slack 0.104 ns, worst bank pin hold slack 0.071 ns at the fast corner before
   eco: 46 delay cells, worst input port hold slack 0.104 ns before and 0.152 ns after, extracted
   eco: 139 delay cells, worst bank pin hold slack 0.071 ns before and 0.148 ns after, extracted
   eco: worst setup slack 0.772 ns at the slow corner, worst hold slack 0.107 ns at the fast corner, extracted

The router left no violation and check_antennas found none. The worst
setup paths are bank 0's reads into its ``read_data`` flops, and the worst
hold at the top's own level is now +0.104 ns.

Before and after, both modes
----------------------------

Sign-off of the top alone, release 1.0's layout timed with the kit's
Liberty against ``record-t4`` (ns). The re-assembled top times each
partition by its views, and its figures equal the top's in both releases
(``squelch-t1`` with the kit's Liberty, ``squelch-t2``):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, 1.0
     - setup, 1.1
     - hold, 1.0
     - hold, 1.1
   * - func, slow
     - +0.242
     - +0.770
     - +0.107
     - +0.278
   * - func, fast
     - +2.764
     - +3.149
     - +0.025
     - +0.104
   * - shift, slow
     - +8.802
     - +8.726
     - +0.107
     - +0.278
   * - shift, fast
     - +13.050
     - +13.025
     - +0.025
     - +0.104

Flat timing across both levels (``flow/flat/timing.tcl``, the layout
tool with the kit's own Liberty in both releases), run ``flat-1`` on
``squelch-p1`` and ``squelch-t1`` against run ``flat-2`` on
``squelch-p3`` and ``squelch-t2`` (ns):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, ``flat-1``
     - setup, ``flat-2``
     - hold, ``flat-1``
     - hold, ``flat-2``
   * - func, slow
     - +0.270
     - +0.737
     - +0.106
     - +0.259
   * - func, fast
     - +2.792
     - +3.174
     - +0.025
     - +0.051
   * - shift, slow
     - +8.472
     - +8.399
     - +0.106
     - +0.259
   * - shift, fast
     - +12.887
     - +12.866
     - +0.025
     - +0.051

``make flat-timing-eco`` for ``flat-2``::

   flat_timing func slow_1p08V_125C clock top 2.509 ns, u_part0 2.476, u_part1 2.412, u_part2 2.403, u_part3 2.542, largest offset 0.106 ns
   flat_timing func slow_1p08V_125C partition inputs setup 0.943 ns hold 2.564 ns
   flat_timing func slow_1p08V_125C partition outputs setup 1.252 ns hold 0.456 ns
   flat_timing func slow_1p08V_125C setup 0.737 ns tns 0.000 ns hold 0.259 ns
   flat_timing func fast_1p32V_m40C partition inputs setup 5.246 ns hold 1.002 ns
   flat_timing func fast_1p32V_m40C partition outputs setup 3.614 ns hold 0.131 ns
   flat_timing func fast_1p32V_m40C setup 3.174 ns tns 0.000 ns hold 0.051 ns
   flat_timing: flat_half_period fails on setup, as it must
   flat_timing: flat_partition_slow fails on clock offset, as it must

Flat setup is now set by the partition (+0.737 ns, its skirt-buffer
read), no longer by the top's ``sym_ready`` paths, and flat hold by the
response table inside the partition (+0.051 ns, as in ``squelch-p3``). The
banks' pins, which set flat hold in release 1.0, now keep at least
0.13 ns. The same flat timing on the frozen pair ``record-p4`` and
``record-t4`` (``make flat-timing``) gave +0.741 and +0.054 ns.

Other figures of the top. The clock figures of release 1.0's layout come
from its ``--only timing`` run on the kit's Liberty, its power and drop
from ``record-t3``:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 layout
     - ``record-t4``
   * - clock skew / port skew (sign-off, ns)
     - 0.384 / 0.162
     - 0.356 / 0.135
   * - clock latency / slew at typical
     - 2.358 ns / 59.2 ps
     - 2.358 ns / 57.5 ps
   * - hold buffers: global routes / extracted wires
     - 967 / none
     - none / 78
   * - delay cells in the ECO stage: ports / bank pins
     - 42 / none
     - 46 / 139
   * - placed cells / cell area (um2)
     - 39,930 / 665,988
     - 39,181 / 659,005
   * - power of the top (mW) / IR drop
     - 129.3 / 0.096%
     - 130.7 / 0.096%

The re-assembled top ``squelch-t2``:

.. list-table::
   :header-rows: 1

   * - figure
     - ``squelch-t1``
     - ``squelch-t2``
   * - setup, func, slow / hold, fast (ns)
     - +0.407 / +0.050 (0.1.3); +0.242 / +0.025 (0.1.4)
     - +0.770 / +0.104
   * - power of the block (mW) / IR drop
     - 134.5 / 0.096%
     - 136.0 / 0.096%

::

   SIGNOFF PASS str_top_eco: 31 passed; not applicable: rebuilt, faults, record

``make check-top-reassembly`` shows that its DEF is the one of
``record-t4`` byte for byte.

Checks run and not run
----------------------

The four runs ended::

   SIGNOFF PASS str_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS str_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS str_partition_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS str_top_eco: 31 passed; not applicable: rebuilt, faults, record

``record`` is not applicable in a run that records. The project's own
checks on the ECO'd design passed: ``make own-checks-eco`` (scan shift
through all 20 chains, four-state reset, pin table, floorplans, frozen
wires, re-assembly), ``make own-checks-faults-eco``, ``make
eco-wires-fault``, ``make flat-timing-fault-eco``, ``make
strict-antenna-top-eco`` (0 markers over 31 rules), ``make handoff`` and
``make handoff-faults``.

The timing of release 1.0's top on the kit's Liberty comes from ``--only
timing`` runs, so its power, drop and the other checks with that Liberty
were not run.

Release runs
------------

On the release commit ``29e26cd``, both ECO configurations were run again
with ``--release``, each into a folder of its own::

   SIGNOFF PASS str_partition_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS str_top_eco: 32 passed; not applicable: rebuilt, faults

Both printed that the kit's extra DRC rules are left out, as they are for
a release of over 10,000 cells.

Clean checkout (``clean-4``)
----------------------------

``make signoff`` from a fresh clone of the release commit ``29e26cd``,
beside the working checkout so that the locked limits were compared, in
an empty build folder of its own. It exited 0 after 98 minutes, while the two ``--release`` runs shared the
machine for most of it::

   SIGNOFF PASS str_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS str_partition_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS str_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS str_top_eco: 32 passed; not applicable: rebuilt, faults
   faults: partition chain 2 open failed as it must
   faults: top chain 17 short failed as it must
   faults: partition rr_rvalid at x failed as it must
   faults: top reg_ack at x failed as it must
   eco wires: net2687 moved failed as it must
   flat_timing: PASS in func at slow_1p08V_125C (and the three other cases)
   flat_timing: flat_half_period fails on setup, as it must
   flat_timing: flat_partition_slow fails on clock offset, as it must
   strict_antenna: 0 markers over 31 rules
   handoff_check: PASS, 23 views in build/handoff, 519.9 MB
   handoff-faults: min_moved fails the SDC check, as it must (and the seven other cases)

The own checks of the ECO'd design (scan shift, reset, pin table,
floorplans, frozen wires, re-assembly) passed as in the working checkout.

Every run passed ``lock`` and ``record``, so its figures lie within 2% of
``runs/signoff.csv``. They are in fact the same: the final DEF and GDS of
both partitions and of both tops, and the ECO'd partition's Liberty files,
are byte for byte those of the working checkout, and the frozen
partition's DEF and GDS and the top's placement and clock tree are byte
for byte those of release 1.0.
