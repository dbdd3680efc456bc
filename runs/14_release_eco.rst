All-layer ECO: squelch release at half the threshold
====================================================

The release change that the metal-only ECO could not close
(``runs/13_metal_eco.rst``) was made again as an all-layer ECO on the
squelch ECO's routed partition of ``runs/12_spare_cells.rst``, as the
plan's Release ECO section describes: 34 new gates synthesized for the
port times of the start layout, 30 buffers that take the patch's inputs
off their X1 drivers, and the rest of the layout kept. It signs off at
both levels and flat. Runs:

.. list-table::
   :header-rows: 1

   * - run
     - configuration
     - verdict
   * - ``release-p1``
     - ``signoff/str_partition_release.toml``, first complete build
     - SIGNOFF PASS, setup +0.205 ns; then reviewed (*Design review*,
       Release ECO review) and built again
   * - ``release-p2``
     - ``signoff/str_partition_release.toml``, commit ``9b9d8b2``
     - SIGNOFF PASS, recorded
   * - ``release-t1``
     - ``signoff/str_top_release.toml``, the frozen top re-assembled with
       ``release-p2``
     - SIGNOFF PASS, recorded
   * - ``flat-release-1``
     - ``make flat-timing-release`` on ``release-p2`` and ``release-t1``
     - PASS in both modes at both corners

How the change was made
-----------------------

The patch module and its port map are the metal-only ECO's: the same
difference to the squelch ECO's netlist (``eco/str_squelch_release_patch.sv``),
with its 31 inputs found in the start netlist by the cone script, each
input now taking one pin. ``flow/str_partition/release_budget.tcl`` reads
the start layout at the slow corner and writes each input's arrival, with
0.5 ns for its buffer, and the output's required time as an SDC, from
which the patch is synthesized onto the kit's combinational cells
(``make synth-patch-release``):

.. code-block:: text

   budget: 31 inputs, the latest 7.799 ns; squelch_hold required by 8.598 ns, 0.20 ns kept for wires
   synth_cells.tcl: 34 cells of sg13g2_a21oi_1, sg13g2_a22oi_1, sg13g2_inv_1, sg13g2_nand2_1, ...
   Endpoint squelch_hold, slack 0.4083

The ECO stage (``make eco-release-partition``) then adds the cells,
places them twice (by wire, then with the nets near the worst path
through the patch weighted up to eight times), clears their pins of kept
wires, repairs with every start cell held, routes the 95 changed and new
nets with every other wire kept, fills and checks:

.. code-block:: text

   eco: 30 input buffers for 31 patch inputs, length_and_above read unbuffered
   eco: 34 patch cells, u_squelch._1812_/A moved from net7835 to u_squelch.squelch_hold
   eco: through the 64 new cells, setup slack 0.974 ns at the slow corner, hold slack 0.771 ns at the fast corner, placed by wire
   eco: through the 64 new cells, setup slack 1.043 ns at the slow corner, hold slack 0.737 ns at the fast corner, placed
   eco: 95 of 95 nets routed, 0 router violations, 0 antenna violations
   release check: through the 64 new cells, setup slack 0.717 ns at the slow corner, hold slack 0.724 ns at the fast corner
   release check: 30 input buffers, 2.2 to 26.7 um from their drivers
   eco: 31 frozen nets touched, 31 frozen nets with changed wires, 0 of them untouched
   cone: PASS, all 6 squelched registers follow the release rule on 32768 runs
   spares: PASS, 346 free spares still free

Sign-off's ``[frozen]`` table keeps ports, pins, pin order, outline,
placement and the clock tree, and its goals read 64 cells added (at most
70), none moved, removed or resized, and 95 nets rerouted (at most 95).
Equivalence is against the partition synthesized from the RTL with both
patches, the netlist that the metal-only ECO also uses.

Trials
------

Each trial was judged by the flow's timer on the routed partition with
the stage's own extraction; sign-off read 0.05 ns more setup on
``release-p1``.

.. list-table::
   :header-rows: 1

   * - trial
     - result
     - what it showed
   * - patch built for delay alone (41 cells), all 31 inputs buffered,
       pins clear of kept wires by overlap only
     - no route: ``DRT-0073``, no access point for a buffer's input
     - a kept Metal2 wire close beside a pin shuts it in
   * - a Metal2 blockage over every free spare's pins, 0.2 um clearance
     - 3,228 router violations
     - the blockage clashes with the spares' own tie wires; dropped, the
       free-spare check guards them after routing instead
   * - 0.2 um clearance, no blockage
     - 3 violations, a short between two new nets at (949.8, 780.3) that
       30 rounds did not clear
     - the site under two kept Metal2 wires at 950.3 and 950.8 um is a
       trap for a new cell's pins
   * - 0.3 um clearance everywhere
     - routed clean, setup -0.062 ns
     - the hold term ran through its buffer and four gates of the patch
   * - budgeted synthesis (34 cells), hold term unbuffered
     - setup -0.143 ns
     - repair ran before the pin clearance, which then moved cells up to
       60 um from where they were sized
   * - clearance in steps, 0.3 um within 4 rows and 80 sites, then 0.2 um
     - setup +0.010 ns
     - closer steps (down to 0.1 um) put a cell on the trap above again
   * - the same, repair with a setup margin of 0.65 ns
     - setup +0.155 ns, signed off as ``release-p1``
     - the margin was derived from a frozen path, and repair did little
       (review row RR-1)
   * - review fixes: 0.5 ns per buffer in the budget, a driving cell,
       buffers searched near their drivers, margin 0.85 or 1.2 ns
     - setup +0.064 and +0.140 ns; three buffers 25.7 to 26.6 um from
       their drivers
     - at 1.2 ns repair stopped on 1,281 frozen ends that it may not
       touch; the placement estimate reads about 0.9 ns too much slack
       through the patch
   * - timing-driven second placement, no margin (committed)
     - setup +0.717 ns through the new cells
     - the compare's chain had run back and forth over about 600 um
       between the operands and the load

The buffer reach was set at 30 um from the search window of the buffers'
clearance steps. Nothing else was tuned.

Before and after
----------------

The squelch ECO's pair is the start, the release pair the result, and the
metal-only pair, which is kept as it is and not released, stands beside
them. Figures from ``runs/signoff.csv`` and the runs' reports.

.. list-table::
   :header-rows: 1

   * - figure
     - ``spare-e1`` / ``spare-te1``
     - ``metal-p2`` / ``metal-t3``
     - ``release-p2`` / ``release-t1``
   * - partition setup, slow corner (ns)
     - +0.404
     - -0.065 (missed)
     - +0.404
   * - partition hold, fast corner (ns)
     - +0.115
     - +0.074
     - +0.115
   * - clock delay on the squelch's subtree
     - none
     - 0.67 ns, port skew 0.668 ns (missed)
     - none
   * - cells added, moved, removed, resized
     - (squelch ECO) 1,360, 0, 0, 0
     - 0, 0, 0, 0
     - 64, 0, 0, 0
   * - spares used
     - none
     - 42 wired, one more under a new wire
     - none; 346 free before and after
   * - cell area (um2)
     - 532,080
     - 532,080
     - 532,610
   * - wire length (um)
     - 1,854,160
     - 1,869,320
     - 1,858,700
   * - partition power (mW)
     - 22.92
     - 22.95
     - 22.93
   * - top setup, slow corner (ns)
     - +0.956
     - +0.503, the partition view's minimum period -0.101 (missed)
     - +0.956
   * - top hold, fast corner (ns)
     - +0.103
     - +0.103
     - +0.103
   * - block power (mW)
     - 134.2
     - 134.3
     - 134.2

The partition's worst setup, +0.404 ns, is the squelch ECO's own worst
path and lies outside the change. Through the new cells the flow's timer
reads +0.717 ns. The worst into the ``run`` registers, the squelch's own
compare, came out at +0.537 ns against +0.419 ns before, since its
operand nets were routed again.

Flat timing
-----------

``make flat-timing-release`` on the sign-off runs' netlists and
parasitics (run ``flat-release-1``):

.. code-block:: text

   flat_timing func slow_1p08V_125C setup 0.403 ns tns 0.000 ns hold 0.339 ns
   flat_timing func fast_1p32V_m40C setup 3.153 ns tns 0.000 ns hold 0.079 ns
   flat_timing shift slow_1p08V_125C setup 7.767 ns tns 0.000 ns hold 0.339 ns
   flat_timing shift fast_1p32V_m40C setup 12.786 ns tns 0.000 ns hold 0.079 ns

All four pass; the partitions' clocks arrive within 0.059 ns of each
other. The metal-only pair fails in func at the slow corner (-0.066 ns,
``flat-metal-1``). ``make flat-timing-fault-release`` fails on a clock
cut to half its period and on a partition clocked late, as it must.

Top
---

``release-t1`` signs off the frozen top with the release partition's
views, GDS and abstract: setup +0.956 ns and hold +0.103 ns, as the
squelch ECO's top, the partition's own run passing (levels), DRC and LVS
passing. The strict antenna deck finds 0 markers on its GDS (``make
strict-antenna-top-release``).

Clean sign-off
--------------

Run ``clean-6`` is ``make signoff`` from a fresh clone of commit
``0eb3b96``, beside the lock, in an empty build folder. It exited 0 after
6,429 s, with the four partitions and then the four tops signed off side
by side at four threads each:

.. code-block:: text

   SIGNOFF PASS str_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS str_partition_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF OPEN str_partition_metal (not signed off): 29 passed; open: slack, clocks; not applicable: rebuilt, levels, faults
   SIGNOFF PASS str_partition_release: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS str_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS str_top_eco: 32 passed; not applicable: rebuilt, faults
   SIGNOFF OPEN str_top_metal (not signed off): 30 passed; open: slack, levels; not applicable: rebuilt, faults
   SIGNOFF PASS str_top_release: 32 passed; not applicable: rebuilt, faults
   strict_antenna: 0 markers over 31 rules
   handoff_check: PASS, 31 views in build/handoff, 526.0 MB

Every final DEF and GDS equals the working build's, the release pair's
setup, hold and power equal ``release-p2`` and ``release-t1``, and every
own check, failing input and flat timing case passed as above.

What was not checked
--------------------

The top's spares are unchanged and no change has used them. The
placement estimate's optimism through the patch (about 0.9 ns) is not
explained beyond the routed operand nets and the detours round kept
wires.
