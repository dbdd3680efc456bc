Metal-only ECO: squelch release at half the threshold
=====================================================

The release change (a squelched carrier releases only at ``|rate|`` at or
below ``threshold >> 1``, ``eco/02_squelch_release.patch``) was made on the
spare cells of the squelch ECO's partition of ``runs/12_spare_cells.rst``,
on the metal layers alone. It is functionally right and keeps every base
layer, but it misses setup at the slow corner by 0.39 ns and breaks the
kit's fanout limit on one net, so neither metal-only configuration is
signed off. Runs, on commit ``05ea08e``:

.. list-table::
   :header-rows: 1

   * - run
     - configuration
     - verdict
   * - ``metal-p1``
     - ``signoff/str_partition_metal.toml``
     - SIGNOFF FAIL: slack (setup -0.393 ns at the slow corner), electrical
       (fanout 9 on ``u_squelch._1555_/Y``, at most 8)
   * - ``metal-t1``
     - ``signoff/str_top_metal.toml``
     - SIGNOFF FAIL: slack (the partition view's minimum period), lvs (the
       partition's GDS is not signed off)

How the patch was made
----------------------

The difference to the squelch ECO's netlist is written as a small module,
``eco/str_squelch_release_patch.sv``. The frozen gates form the next
squelched state as ``(length != 0 && above) && (squelched || run >=
length)``; the patch replaces the first term by ``squelch_hold``, which is
also true for a squelched carrier whose rate is above half its threshold.
Its inputs are nets of the routed squelch as they stand, found by random
simulation of the squelch's cone against the RTL's definitions
(``scripts/eco_cone.py``): the inverted hold term, the length and
squelched selects in parts, the folded rate bits and the selected
threshold bits, some of them inverted. Synthesis onto the spare cells
alone (``make synth-patch-metal``) gave 42 gates in 10 levels, a compare
built from multiplexer picks in four blocks. ``make check-metal-cone``
shows by 8,192 random runs that all six ``squelched`` registers of the
final netlist follow the release rule, and ``make metal-cone-fault`` that
the check fails on the squelch ECO's netlist and names all six; sign-off's
``equiv`` against the partition resynthesized from both patches passes.

The gates were mapped by the plan's rule (the free spare of the same cell
nearest to the pins it connects, frozen pins weighted six times), then
moved between free spares by annealing with a fixed seed on a slow-corner
delay model (``scripts/spare_assign.py``). Spares used, by group and
cell:

.. list-table::
   :header-rows: 1

   * - cell
     - used
     - groups
   * - ``sg13g2_mux2_1``
     - 10
     - r3c3, r3c4, r3c5, r3c6
   * - ``sg13g2_nand2_1``
     - 7
     - r3c3 to r3c6
   * - ``sg13g2_inv_1``
     - 7
     - r2c4, r3c3 to r3c7
   * - ``sg13g2_xor2_1``
     - 5
     - r2c4, r3c3, r3c5
   * - ``sg13g2_o21ai_1``, ``sg13g2_nor2_1``
     - 4 each
     - r3c3 to r3c6
   * - ``sg13g2_xnor2_1``
     - 3
     - r3c3, r3c4, r3c5
   * - ``sg13g2_a21oi_1``
     - 2
     - r3c3, r3c4

``build/str_partition_metal/layout/6_metal_spares.rpt`` lists every gate
with its spare and place; all lie within the reach, five of them 138 to
195 um outside the box of their pins. Six groups along the south edge of
the squelch's region served, and 40 of the 42 gates came from the four
groups r3c3 to r3c6.

What was kept
-------------

.. code-block:: text

   eco: 42 gates on spares, u_squelch._1812_/A moved from net7835 to u_squelch.squelch_hold
   eco: 50 frozen nets touched, 0 cells added, moved, removed or resized
   eco: 34179 nets held as special wires, 21 trunk nets kept in place, 89 nets to route
   eco: 89 of 89 nets routed, 0 router violations, 0 antenna violations
   masks: 10 layers compared below the metal stack
   masks: PASS, no difference on any layer below the metal stack

Sign-off's ``[frozen]`` table with ``base_layers`` passes, and its goals
read 0 cells added, moved, removed and resized. The project's mask
comparison (``make masks-partition-metal``) finds no difference on any
layer below Metal1 against the squelch ECO's GDS, and fails on a copy
with ``spare_r0c0_inv0`` one site further east, naming Activ, GatPoly and
Cont (``make masks-partition-metal-fault``). The wire comparison passes:
51 frozen nets touched and rewired, no untouched net changed.

Why it misses
-------------

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.39276 ns (at least 0), job_pipe[13][13]$_DFF_PN0_/Q to u_squelch.run[3][2]$_DFFE_PN0P_/D; 48 of 7993 endpoints miss
   fail fanout/func/slow_1p08V_125C: 1 pins over; worst u_squelch._1555_/Y 9 (at most 8)

The worst path is not through a spare. It is a frozen path of the
squelch's own compare into the ``run`` registers, which had +0.42 ns in
the squelch ECO. The patch reads the selected threshold bits and the
folded rate from the compare's operand nets, which X1 AOI cells drive
(``u_squelch._1487_``, an ``sg13g2_a221oi_1``). The branches to the spare
groups, which lie 100 to 200 um south of the squelch's cells, made those
nets up to 540 um long: 0.099 pF, and 1.44 ns for that gate alone. Paths
through the spares themselves have -0.25 ns. With frozen pins weighted
twice in the mapping the slack was -0.400 ns, and six times gave
-0.389 ns, so the mapping alone does not close it. The fanout miss comes
from the patch's tap on the inverted hold term, whose inverter already
drove eight pins.

One variant was run and dropped: the patch read the hold term itself in
place of its inverse, and every input took the net with the fewest loads.
That tapped ``u_squelch._0629_`` (the output of the compare's last gate)
and left the threshold bits as before, since they have no buffered copy,
and setup fell to -0.856 ns.

A second variant read each of the 22 compare operands through a spare
inverter of its own (kept as one cell in the patch's synthesis), so that a
frozen net would carry one short branch, and read the hold term from the
net whose load the patch output takes over, to clear the fanout miss. The
patch grew to 63 gates, and the mapping stopped before any routing: the
groups near the squelch hold two inverters each, so most taps landed two
or more groups away, and the model gave -1.68 ns. It was dropped.

What is left on the metal layers is to take the hold term from the net
that the patch output takes over (the fanout miss alone) and to tap fewer
operands through spare buffers at the worst nets only. Neither was run.
With 0.42 ns on the run registers' paths, the setup miss may need an
all-layer ECO like the squelch.

Not run
-------

Flat timing and the strict antenna deck on the metal-only pair are in the
README's status with their outcome. ``make signoff`` from a clean
checkout of this release was not run.
