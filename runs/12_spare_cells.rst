Spare cells in both levels
==========================

Release 1.2 first gives both levels the spare groups of the plan
(*Whitethroat-STR design specification*, Floorplan, Spare cells) and lays
them out again, before any change that would use the spares is written.
The RTL stays frozen at ``92e4d5f``, the netlists are release 1.1's, and
the squelch stays the same all-layer ECO on the new frozen partition. The
four whole sign-off runs of this record were made with ``--record``:

.. list-table::
   :header-rows: 1

   * - run
     - configuration
     - layout
     - commit
   * - ``spare-p1``
     - ``signoff/str_partition.toml``
     - the partition laid out again with 32 spare groups and hold
       repaired on extracted wires
     - ``7adedf0``
   * - ``spare-e1``
     - ``signoff/str_partition_eco.toml``
     - the squelch ECO on ``spare-p1``
     - ``7adedf0``
   * - ``spare-t1``
     - ``signoff/str_top.toml``
     - the top laid out again with 40 spare groups
     - ``7adedf0``
   * - ``spare-te1``
     - ``signoff/str_top_eco.toml``
     - ``spare-t1`` re-assembled with ``spare-e1``
     - ``7adedf0``

What stayed
-----------

The partition is laid out from its synthesized netlist of release 1.1,
which is unchanged. The top's synthesis is timing-driven and read the
partition's slow view, so a new partition view gave the top 10 more cells
and another netlist. The top's synthesis now reads release 1.1's view of
the partition, kept as ``constraints/str_partition_frozen_slow.lib``, and
its netlist is release 1.1's byte for byte. Floorplans, pins, power grids,
scan stitching and clock tree settings are unchanged, and both floorplan
checks pass with the starting utilization of release 1.1 (51.6% in the
partition, 52.6% over the spine), since the spares are added after global
placement.

Spares
------

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - cells
     - groups moved off their grid point
     - placed cells
   * - partition
     - 32 (8 x 4)
     - 608, 128 of them tie cells
     - 7, off the skirt buffer's halo
     - 33,280 (release 1.1: 32,174)
   * - top
     - 40 (20 along each logic band)
     - 760, 160 of them tie cells
     - 0
     - 39,581 (release 1.1: 39,181)

The maps ``doc/images/str_partition_spares.svg`` and
``doc/images/str_top_spares.svg`` show where the groups lie (``make
spare-maps``). Four partition groups (``r3c4`` to ``r3c7``) lie along the
south edge of the region that the squelch ECO fills, the nearest to the
squelch's logic.

The first runs stopped in sign-off's equivalence and crossing checks,
whose netlist reader refused a tie net that had the name of its tie cell.
The nets are now ``spare_r<row>c<column>_low<n>``.

Hold in the partition
---------------------

The partition's hold was repaired a second time after detailed routing, on
extracted wires with the top's 0.1 ns margin. Before that repair the
extracted hold was +0.054 ns into the response table's ``A_DIN[19]``, as
in release 1.1; the repair added 613 delay buffers and resized 29 cells,
and sign-off now reads +0.114 ns:

.. code-block:: text

   [INFO RSZ-0046] Found 19 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% |   0.054 |   0.000 | u_response_table.u_memory/A_DIN[19]
    final |      29 |     613 |            0 |    +0.6% |   0.126 |   0.000 | u_partition_regs.request_data\[23\]$_DFFE_PN0P_/D

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - partition, 1.1 (``record-p4``)
     - partition, 1.2 (``spare-p1``)
     - squelch ECO, 1.1 (``squelch-p3``)
     - squelch ECO, 1.2 (``spare-e1``)
   * - setup, slow (ns)
     - +0.741
     - +0.734
     - +0.737
     - +0.404
   * - hold, fast (ns)
     - +0.054
     - +0.114
     - +0.051
     - +0.115
   * - power (mW)
     - 21.68
     - 21.61
     - 23.00
     - 22.92
   * - cells added by the ECO
     -
     -
     - 1,360
     - 1,355
   * - nets routed by the ECO
     -
     -
     - 1,462
     - 1,462

The squelch ECO lost 0.33 ns of setup. Its worst path now runs from the
relay's held address through the partition's carrier read mux to
``rr_rdata[13]``, through the OR gate that the ECO puts in front of that
register. On the new placement two frozen gates of the mux drive long
wires (an ``sg13g2_a21oi_1`` on 0.113 pF and an ``sg13g2_nand4_1`` on
0.080 pF, 2.9 ns of the path), and the OR gate's 0.3 ns then leaves
+0.37 ns in the views and +0.40 ns at sign-off. The ECO keeps every
untouched frozen wire (107 frozen nets touched and rewired, none
untouched), and no repair of frozen cells is allowed, so the path stays as
it is.

At the top the spares took the place of some of release 1.1's hold
padding: 760 spare cells were added and the placed total grew by 400.

.. list-table::
   :header-rows: 1

   * - figure
     - top, 1.1 (``record-t4``)
     - top, 1.2 (``spare-t1``)
     - re-assembled, 1.1 (``squelch-t2``)
     - re-assembled, 1.2 (``spare-te1``)
   * - setup, slow (ns)
     - +0.770
     - +0.956
     - +0.770
     - +0.956
   * - hold, fast (ns)
     - +0.104
     - +0.103
     - +0.104
     - +0.103
   * - shift-mode setup, slow (ns)
     - +8.399
     - +8.212
     - +8.399
     - +8.212
   * - power (mW)
     - 130.7
     - 129.0
     - 136.0
     - 134.2
   * - static IR drop
     - 0.096%
     - 0.081%
     - 0.096%
     - 0.081%

All four runs end SIGNOFF PASS. The top's first runs, started beside the
partitions, stopped in ``lvs`` because the partition's GDS was not yet
signed off; the top is signed off only after its partition, as ``make
signoff`` orders the runs. The project's own checks on the ECO'd pair
(``make own-checks-eco``, ``own-checks-faults-eco`` and
``eco-wires-fault``) pass on these layouts. Flat timing and the strict
antenna deck were not run on this pair; they run on the metal-only ECO's
pair that release 1.2 ships.
