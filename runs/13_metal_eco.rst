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

The two metal-only levers left after ``metal-p1`` were to take the hold
term from the net that the patch output takes over, and to relieve the
frozen operand nets. Both were tried in a second round.

Second round: clock delay and a measured model (``metal-p2``)
=============================================================

Commit ``6443db2`` changes three things, each from what ``metal-p1``'s
paths showed:

* The patch reads the frozen hold term true, from ``net7835``, the net
  whose load pin (``u_squelch._1812_/A``) its output takes over, so that
  driver keeps its load, and the cone script chooses input nets within
  the kit's fanout limit of 8. The fanout miss is gone (40 gates in 9
  levels).
* Two free spare buffers delay the squelch's own clock subtree:
  ``spare_r2c5_buf0`` in front of ``squelch_clock_root`` and
  ``spare_r3c4_buf0`` in front of its three second-level buffers. Every
  register that the compare feeds hangs on that subtree, and the subtree
  reached its registers 0.16 ns before the launching registers at the
  slow corner. Hold from outside the squelch into it had at least
  +0.31 ns at the fast corner (the reset's removal check; data +0.37 ns,
  func and shift), and setup from it to the rest at least +1.52 ns.
* The mapping model takes each frozen operand net's cost of new wire from
  the timer (the slack through its driver with its wire lumped, and with
  0.05 pF more), and limits its new wire to what brings the driver's slew
  to 2.0 ns; new wire on a net is counted as a tree from its nearest pin
  to the box of its new pins. The seed is fixed at 1, not tuned.

Sign-off of that commit, with ``--record``:

.. code-block:: text

   FAIL  slack        38 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.065294 ns (at least 0), job_pipe[13][13]$_DFF_PN0_/Q to u_squelch.run[3][7]$_DFFE_PN0P_/D; 3 of 7993 endpoints miss, by 0.1089 ns in all
   FAIL  clocks       9 of 10 items passed
         fail port_skew/func/slow_1p08V_125C/clk: 0.66758 ns (at most 0.5), u_squelch.threshold[5][3]$_DFFE_PN0P_/CLK at 1.891, mean 1.223; 174 of 3898 port registers over
   PASS  electrical   19 of 19 items passed
   PASS  frozen       5 of 5 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL str_partition_metal (not signed off): 28 passed; failed: slack, clocks

The clock delay came to 0.67 ns at the slow corner and 0.25 ns at the
fast one, more than the 0.5 ns that was meant, and the squelch's 174
registers count as port registers, so sign-off's port skew (0.5 ns from
the mean) fails. A delay within the port skew (about 0.45 ns) gives back
about 0.2 ns of setup, so the setup miss would be about -0.25 ns. Hold
passes: +0.074 ns at sign-off, on the reset's removal into the squelch's
registers at the fast corner (+0.059 ns in the flow's timer). The top
re-assembled with this partition (``str_top_metal``) was not run again:
it reads the partition's views and GDS and cannot pass while the partition
is not signed off.

The three endpoints still missing are ``run`` registers behind
``threshold_net[4]``, whose ``sg13g2_a221oi_1`` drives 522 um of routed
wire (0.118 pF, a slew of 2.32 ns) to the patch's gate on
``spare_r3c6_xnor20``, 397 um away.

Trials of the model
-------------------

Each trial below was judged on the routed partition by the flow's timer
(setup at the slow corner, hold at the fast one); only the committed one
went to sign-off, where setup read 0.036 ns better than the flow's timer.
All have the clock delay and the hold term fix.

.. list-table::
   :header-rows: 1

   * - mapping model
     - setup
     - hold
     - slew misses
   * - nearest-pin distances, 0.0025 ns a micron per unit of drive
     - +0.123
     - +0.061
     - 5 pins, all on ``folded_net[7]`` (700 um routed, 2.78 ns)
   * - the same, new wire on a frozen net at most 600 um
     - -0.045
     - +0.058
     - none
   * - the same at most 300 um
     - no mapping: 7 nets over
     -
     -
   * - tree to the box of new pins, 0.003 ns a micron, at most 450 um
     - -0.066
     - +0.061
     - none
   * - cost and slew room measured by the timer, slew 2.0 ns (committed)
     - -0.101 (sign-off -0.065)
     - +0.059
     - none
   * - the same, cost taken 1.8 times
     - -0.160
     - +0.063
     - 5 pins
   * - the same as committed, slew 1.6 or 1.2 ns
     - no mapping: 4 or 10 nets over their room
     -
     -
   * - committed, ``_060_`` moved to the free ``spare_r3c4_xnor20``
     - -0.074
     - +0.059
     - none
   * - committed, a pin blocked only where no Via1 lands clear of kept
       wires (free spares 474 to 546), slew 2.0 ns
     - -0.134
     - +0.059
     - 5 pins on ``folded_net[10]`` (2.72 ns)
   * - the same, slew 1.5 ns
     - no mapping: 4 nets over their room
     -
     -

Setup moves by 0.1 to 0.2 ns between mappings that the model ranks
alike: the lumped probe leaves out the wire's resistance and the slow
slew's cost in the next gate (``threshold_net[4]`` lost about 1.85 ns
where the probe gave about 1.0). None of the trials passes setup and the
kit's slew limit together, and none would pass the port skew with the
clock delay it relies on. The last two trials and the move were not
committed.

Operand taps
------------

A third round of trials, on a scratch copy of commit ``f14eefa`` whose
layouts were rebuilt from the committed files (the committed mapping gave
the recorded -0.101 ns there again), read chosen operand nets
through an inverting tap of their own, so that the frozen driver sees one
short branch. A tap could take a free spare of any kind whose function is
an inversion with its other inputs held low (``inv_1``, ``nor2_1``,
``xnor2_1``, ``a21oi_1`` on ``B1``) or joined (``nand2_1``, ``o21ai_1``),
nine of the fifteen cells of a group. The first three trials kept the two
clock-delay buffers. Each was judged by the flow's timer on the routed
partition:

.. list-table::
   :header-rows: 1

   * - operands tapped
     - patch
     - result
   * - ``folded_net`` 6, 7, 9, 10 and ``threshold_net`` 3, 4
     - 47 gates, 9 levels
     - not routed: 57 shorts and spacing faults against the Metal4
       supply straps, on nets that the mapping sent to groups ``r2c5`` and
       ``r2c6``
   * - all 22
     - 60 gates, 10 levels
     - routed clean, setup -2.012 ns: X1 spares drive 0.14 to 0.18 pF
       between the ``r2`` and ``r3`` rows
   * - ``threshold_net[4]`` alone
     - 44 gates, 11 levels
     - routed clean, setup -0.036 ns, 3 slew misses; the tap went to
       ``r3c5``, 250 um from its driver
   * - ``threshold_net`` 1 to 4 and ``folded_net`` 1 and 4, each held
       within 150 um of its net (all six went to ``r3c4``), with the clock
       changes below
     - 50 gates, 10 levels
     - routed clean, setup -2.657 ns, 8 slew misses: the compare's gates
       left for groups 200 to 400 um away

A clock trial went with the last one, and was also run on the committed
mapping alone. It kept only one delay buffer on the squelch's subtree, to
stay within the port skew, and clocked the three carrier bits of
``job_pipe[13]``, which launch every path that still missed, from two
spare buffers hung on earlier nets of the tree: ``clknet_1_1_0_clk`` for
bits 13 and 14 and ``clknet_4_7_0_clk`` for bit 12 on the committed
mapping, ``clknet_3_6_0_clk`` for bits 13 and 14 in the tap trial. On the
committed mapping, with ``spare_r2c5_buf0`` as the delay (0.30 ns), bit 12
came 0.18 ns earlier and setup read -0.281 ns: the rate's own registers (``u_loop_filter.rate_next``)
then missed by 0.25 ns, hold from the carrier bits fell to +0.044 ns at
the fast corner, and the reroute of the touched clock nets gave two
operand nets a slew of 2.9 ns (10 slew misses).

None was better than the committed mapping by more than the 0.1 to 0.2 ns
by which mappings that the model ranks alike differ, and the two meant to
keep within the port skew missed by more. The groups bound it: within
300 um of the compare's operand drivers lie ``r3c4`` (11 free spares that can be wired, 76 um away),
``r3c5`` (12), ``r2c4`` (6) and ``r3c3`` (13), 42 spares of fixed kinds
for a patch of 40 to 50 gates. Every tap takes a spare that the compare
then looks for further away. The taps and the clock advance were not
committed.

Sign-off with the ninth release case
------------------------------------

Run ``metal-p3`` signed off the same layouts again, rebuilt from the
committed files, with the bench's ``squelch_release_extreme`` case and the
mutant ``minimum_folded`` added (commit ``a6ad89d``). It ends SIGNOFF OPEN
on the two rows of ``signoff/pending`` with every recorded figure as in
``metal-p2``:

.. code-block:: text

   OPEN  slack        38 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.065294 ns (at least 0), job_pipe[13][13]$_DFF_PN0_/Q to u_squelch.run[3][7]$_DFFE_PN0P_/D; 3 of 7993 endpoints miss, by 0.1089 ns in all
   OPEN  clocks       9 of 10 items passed
         fail port_skew/func/slow_1p08V_125C/clk: 0.66758 ns (at most 0.5), u_squelch.threshold[5][3]$_DFFE_PN0P_/CLK at 1.891, mean 1.223; 174 of 3898 port registers over
   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF OPEN str_partition_metal (not signed off): 28 passed; open: slack, clocks; not applicable: rebuilt, levels, faults, record

The top re-assembled with it (run ``metal-t3``) ends SIGNOFF OPEN as
``metal-t2`` did, on the partition view's minimum period (-0.101 ns) and
levels, with bench, DRC and LVS passing and every recorded figure
unchanged (top setup +0.503 ns, hold +0.103 ns, 134.31 mW).

Gates that had no spare within reach
------------------------------------

The change cannot be mapped onto the spares within the reach that its
paths allow, and no cell was added. The gates without a spare in reach
are the first level of the patch's compare: for each bit, the XOR or XNOR
that reads ``folded_net[i]`` and ``threshold_net[i+1]`` and the
multiplexer that reads ``folded_net[i]``. Their frozen drivers are X1
cells (``sg13g2_a221oi_1`` for the folded bits 6, 7, 9 and 10 and for
``threshold_net[3]`` and ``[4]``, ``sg13g2_nand3_1`` for others) at 919 to
1,017 um east and 733 to 820 um north, with slews of 0.2 to 1.2 ns
before the change. Held to a slew of 1.5 ns in the model (so that the
routed slew stays under the kit's 2.51 ns), the folded bits 6, 7, 9 and
10 have 155 to 248 um of room, and ``threshold_net[3]`` 17 um at 1.2 ns.
The one group within that reach, r3c4 (70 to 100 um south), holds two
XOR, one XNOR and three multiplexers for eleven bits, and both its XOR
gates have a pin under a kept wire; the next groups, r3c3 and r3c5, lie 200 to
260 um away, beyond the room. Why:

* The plan derived the grid pitch (207 um) from the reach of a
  register-to-register path with the median slack, 2.71 ns. The
  squelch's compare had +0.42 ns into the ``run`` registers and is
  driven by X1 cells, which the plan did not allow for.
* A compare of eleven bits needs about twenty first-level gates in one
  place, and a group holds 15 logic cells.
* Spares were placed before routing with nothing kept over their pins:
  134 of the 608 were unusable under the plan's rule (a kept wire over a
  pin), and 62 under a rule that asks only for a clear Via1 landing.

An all-layer ECO of the release change, like the squelch's, was not
made: the task was the metal-only one. What a later spare plan would
change is in the plan (Floorplan, Spare cells).

Flat timing
-----------

``make flat-timing-metal`` on ``metal-p2``'s partition and the
re-assembled top (run ``flat-metal-1``, from the partition's and the
top's sign-off parasitics), against the squelch ECO's pair in
``runs/12_spare_cells.rst``:

.. code-block:: text

   flat_timing func slow_1p08V_125C setup -0.066 ns tns -0.439 ns hold 0.283 ns
   flat_timing: FAIL in func at slow_1p08V_125C: setup
   flat_timing func fast_1p32V_m40C setup 3.145 ns tns 0.000 ns hold 0.071 ns
   flat_timing shift slow_1p08V_125C setup 7.767 ns tns 0.000 ns hold 0.283 ns
   flat_timing shift fast_1p32V_m40C setup 12.786 ns tns 0.000 ns hold 0.071 ns

The same three ``run`` registers miss in each of the four partitions;
every other mode and corner passes.

Before and after
----------------

The squelch ECO's partition of release 1.2 (run ``spare-e1``) against the
metal-only ECO on it (run ``metal-p2``), and release 1.1's flat timing
(run ``flat-2``) against the metal-only pair's (run ``flat-metal-1``), all
from sign-off or the project's flat timing as named:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup at the slow corner (ns)
     - +0.404 (``spare-e1``)
     - -0.065 (``metal-p2``)
   * - hold at the fast corner (ns)
     - +0.115
     - +0.074
   * - cells placed, cell area (um2)
     - 34,635, 532,080
     - the same: no cell added, moved, removed or resized
   * - wire length (um)
     - 1,854,160
     - 1,869,320
   * - power (mW)
     - 22.92
     - 22.95
   * - flat setup, func, slow corner (ns)
     - +0.737 (``flat-2``, release 1.1)
     - -0.066 (``flat-metal-1``)
   * - flat hold, fast corner (ns)
     - +0.051
     - +0.071

The re-assembled top
--------------------

``str_top_metal`` with ``metal-p2``'s partition and the rows of
``signoff/pending``, with ``--record`` (run ``metal-t2``):

.. code-block:: text

   OPEN  slack        44 of 45 items passed
         fail min_period/func/slow_1p08V_125C: -0.10115 ns (at least 0), u_part0/clk; 4 of 4 endpoints miss, by 0.4046 ns in all
   OPEN  levels       0 of 1 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   SIGNOFF OPEN str_top_metal (not signed off): 29 passed; open: slack, levels

The top's own setup slack is +0.503 ns (+0.956 ns on the squelch ECO's
partition), since the partition's view gives the squelch's outputs the
clock delay as clock-to-output; power reads 134.3 mW with the partition's
view.

Clean checkout
--------------

``make signoff`` from a fresh clone of commit ``6443db2`` beside the lock,
in an empty build folder (run ``clean-5``), exited 2 after 2 hours
27 minutes:

.. code-block:: text

   SIGNOFF PASS str_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS str_partition_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL str_partition_metal (not signed off): 28 passed; failed: slack, clocks, record; not applicable: rebuilt, levels, faults
   SIGNOFF PASS str_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS str_top_eco: 32 passed; not applicable: rebuilt, faults
   SIGNOFF FAIL str_top_metal (not signed off): 29 passed; failed: slack, levels, record; not applicable: rebuilt, faults
   signoff: flat-timing-metal failed

The four configurations that do not carry the release change pass with
their recorded figures. The metal-only ones fail as ``metal-p2`` does; the
top on its minimum period through the partition's Liberty view
(-0.101 ns on ``u_part0/clk``) and on levels, with DRC and LVS passing
now that the partition's own run is complete. Their ``record`` items
fail because that commit's ``runs/signoff.csv`` still held the first
round's figures. Flat timing on the metal pair fails at the slow corner
as in ``flat-metal-1``. Every other own check passed with its failing
input (scan shift, four-state reset, the masks, the cone, both ECO wire
checks, the strict antenna deck with 0 markers, the hand-off of 31 views
and its eleven faults). The routed DEFs of all three partitions and the
top, and the metal-only GDS, are byte for byte those of the working
build.

Pending
-------

The misses stand in ``signoff/pending`` with their figures, so both
metal-only configurations end SIGNOFF OPEN rather than FAIL: setup and
port skew of the partition, and the top's minimum period and levels,
which follow from it. (``metal-t1``'s lvs and the DRC inside the
partition's memory came from a partition run that had not ended, and do
not recur.) OPEN is not signed off.
