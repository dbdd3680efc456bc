=============
Design review
=============

The plan was reviewed twice from the requirements and the plan alone. Each
row gives the failing case that was shown, its severity, the fix or the
reason for none, with the section of *Whitethroat-STR design
specification* that holds it, and the bench run or layout run that covers
it. Bench runs are named by their ``+test`` argument. The checks
and runs of the ECO flows and of the 128 MHz grade that rows name build
and run at commit ``41eb8ac``.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Two adjacent carriers that each wait for the other's skirts before
       reading a position deadlock, and the banks overwrite their history.
     - high
     - Cancellation never waits. The scheduler's rule has no neighbor term,
       and a decision aims at least two symbols ahead (Scheduling, Skirt
       regeneration).
     - every run; assertion in the partition that a carrier eligible by its
       own state starts a job in its slot
   * - DR-2
     - With two words per neighbor per decision and clearing on use, the
       single write port of the skirt buffer misses the 8-cycle deadline
       when three on-time jobs come back to back.
     - high
     - One word per neighbor per decision, cancellation on on-time
       interpolants only, valid bits and tags in place of clearing, link
       words first, table read before the decision, on-time jobs at least
       4 cycles apart (Skirt buffer write port, Deadline).
     - ``allstart``; deadline assertion on every word in every run
   * - DR-3
     - A new carrier starts about 70 samples behind its tracking neighbors,
       more than the 32-position lap, so its skirts land on wrong laps.
     - high
     - Skirts flow only while both carriers are tracking; catch-up from
       the slot rate; 120-sample overrun bound with the burst dropped and
       counted (Catch-up and overrun).
     - ``neighbors``, ``allstart``, ``overrun``
   * - DR-4
     - A 32-bit register write to the 64-bit table overwrote the other
       half.
     - medium
     - The table's bit mask selects the addressed half; regenerator reads
       go first (Response table port).
     - ``regmap``, all 512 words written and read back during traffic
   * - DR-5
     - When two symbol clocks slip, two decisions aim at one position.
     - medium
     - The later word replaces the earlier one, in the model too.
     - ``slip``
   * - DR-6
     - Skirts left for an idle carrier, or from a burst that ended
       mid-lap, are subtracted from the next burst.
     - medium
     - Burst number and lap in every tag, valid bits cleared at each burst
       start, skirts only between tracking carriers, edge state on the link.
     - ``neighbors``, ``short``
   * - DR-7
     - A register read caught by a sample-domain reset was acknowledged
       with cleared data.
     - medium
     - ``reg_ack`` rises only while the ``clk_reg`` copy of ``rst_n`` that
       asserts at once is released, and the request level is cleared by a
       copy that asserts at a clock edge. The access is carried out after
       the reset (interface, Resets).
     - ``rst_n``; ``make reset-race`` (case ``finish``)
   * - DR-8
     - The skirt buffer does not fit upright in the partition, and turned
       by 90 degrees its Metal4 supply stripes cannot be reached.
     - high
     - Both partition macros in R0 with pins to the spine; the buffer in
       the east half one row below the table.
     - ``place-p2``: the floorplan check passes (both macros R0, pins to
       the spine, keep-outs, pin side); ``route-p2``: the partition's whole
       sign-off run passes its grid, macros and routing checks
   * - DR-9
     - The top's grid cannot reach the spine's cells, and the crossing
       between partitions 1 and 2 has no free layer over the banks.
     - medium
     - Vertical TopMetal1 straps in the logic bands, Metal5 over the banks,
       40 um gaps on the centre line for the crossing on Metal2 and Metal4.
     - ``route-t2``: the top's grid, macros and routing checks pass in its
       whole sign-off run; global routing leaves 23 gcell edges over the
       adjusted capacity and none short of real tracks, detailed routing
       ends with no violations, and 126 nets cross the spine in the 40 um
       gaps (Metal2 56, Metal4 77, TopMetal1 5)
   * - DR-10
     - The spine's area used 15 um2 per cell against 17 elsewhere.
     - low
     - Spine recomputed; the first synthesis replaces the estimates.
     - first synthesis run in ``runs/``

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - A 4-bit tag repeats every 128 symbols, so words left by a neighbor
       whose burst ended match again and are subtracted; also after
       ``rst_n`` and from random memory contents at power-up.
     - high
     - Valid bits for the next eight positions of each carrier and side,
       set by an accepted write, cleared by the on-time read, at every
       burst start and by reset; a word counts only with its valid bit and
       its tag (Skirt cancellation, Skirt buffer write port).
     - ``neighbors``, ``short``, ``rst_n``
   * - R2-2
     - Aiming at "two symbols after the neighbor's last completed one"
       made the delay one or two symbols depending on job order, so the
       table was read for the wrong delay.
     - high
     - The target is the neighbor's first on-time instant at least two
       symbols after the decision's own, computed from positions, so the
       delay is always two to three symbols; the model reproduces the job
       order cycle by cycle (Skirt regeneration, Cycles).
     - ``workload``, ``slip``
   * - R2-3
     - With all carriers starting together, catch-up needs one symbol per
       cycle, twice the output link's average.
     - medium
     - The output link carries one symbol per cycle at peak and two cycles
       per symbol on average; the merge moves one symbol per cycle (Symbol
       merge).
     - ``allstart``
   * - R2-4
     - A burst that starts right after the previous one ends lost the
       previous burst's remaining symbols, or ran its timing into the new
       burst.
     - medium
     - The end of the current burst is kept, the next burst waits as
       pending, and the context switches when the next coarse timing loads
       (Carrier context).
     - ``neighbors``, ``short``
   * - R2-6
     - Found in the reference model at C = 6: a carrier behind a tracking
       lower neighbor lost every spare slot to the on-time spacing rule and
       stayed behind for the whole burst, without skirts.
     - medium
     - Only tracking on-time jobs, the ones that send skirt words, are
       spaced (Scheduling).
     - ``workload``, ``allstart`` at C = 6
   * - R2-5
     - A sample-domain reset withdrew a given acknowledge while
       ``reg_req`` was still high, and the access was repeated.
     - medium
     - Once ``reg_ack`` is high it and ``reg_rdata`` hold until ``reg_req``
       falls, whatever ``rst_n`` does; only accesses not yet acknowledged
       are restarted (interface, Resets).
     - ``rst_reg``

Squelch review
==============

The squelch plan (specification, Squelch) was reviewed before its patch
was written, from the requirements and the plan, with the frozen RTL and
the routed partition read to check the plan's statements about existing
registers, distances and slack.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - SQ-1
     - The ECO tapped the loop filter's rate register before its final
       clamp, while the rule compares the clamped rate. With threshold
       2047, integ 2000 and a scaled error of 1504 the register holds
       3551, the written-back rate is 2047, and the squelch engaged where
       the rule says it must not; every threshold of 2048 or more could
       be exceeded.
     - medium
     - The squelch logic clamps the register to 12 bits again, so the
       compared value is the written-back ``rate`` (Squelch, Logic).
     - ``release`` (case ``squelch_half_levels``, the traffic of
       ``squelch_levels``): thresholds 0, 2046, 2047, 2048 and 4095 with
       the rate saturated both ways
   * - SQ-2
     - With a sender at rate -2048, two successive decisions aim at one
       neighbor position. The engaging job sends (checked in J+11,
       engaged in J+13) and the next is squelched, so the neighbor
       subtracts the earlier word, where the plan said nothing is
       subtracted.
     - medium
     - A squelched job writes nothing, the buffer holds exactly the words
       sent, and the replace rule acts among those (Skirts of a squelched
       carrier).
     - ``release`` (case ``squelch_half_levels``): shared target with the
       sender at -2048
   * - SQ-3
     - The interface said the squelched carrier's own symbols and loop are
       not affected. Its neighbors slice without its skirts, so the words
       they send back change, and its soft values by about 6 and its rate
       can change too.
     - medium
     - Reworded in both documents. The bench compares every symbol with
       the reference model, never with a run without the squelch.
     - ``release``, every symbol against the model
   * - SQ-4
     - All 174 new flops at the end of chain 3 give chains of 931, 931,
       931 and 1,105, which breaks the rule that chains differ by one flop
       at most and lengthens the top's longest chain by 19%.
     - low
     - The ECO spread the new flops over the ends of the four chains, 43,
       43, 44 and 44. In the released layouts, built from ``rtl/``, the
       squelch's flops are stitched by location with the rest, into
       chains of 975, 976, 975 and 976 flops.
     - ``make own-checks``: scan shift at both levels against the lengths
       in the placement logs
   * - SQ-5
     - 388 of the partition's 511 leaf clock nets already drive 8 sinks,
       and only 27 free leaf slots lie within 100 um of the region, so the
       new flops cannot hang on existing leaves within the fanout limit of
       8. Reset and scan enable have the same problem.
     - low
     - The ECO gave the new flops a small clock subtree of about 22 leaf
       buffers under 3 branch buffers, matched to the frozen registers'
       latency, and branches of the reset and scan-enable trees. In the
       released layouts the squelch's flops are on the partition's own
       trees, built with every other flop.
     - sign-off ``electrical`` and ``clocks`` of ``str_partition``, both
       PASS in run ``repair-p1`` (worst fanout 8 of 8, clock slew 62.5 ps)

Spare cells and release review
==============================

Release 1.2 was reviewed from the plan's Spare cells and Squelch sections,
the interface's squelch rows, the spare scripts and settings, the release
patch, model setting, cases and mutants, and the metal-only ECO's mapping.
We checked the release compare of the patched RTL, the model and the
difference module against each other for every rate from -2,048 to 2,047
and every threshold from 0 to 4,095 (no mismatch), and read the metal-only
ECO's mapping reports and the sign-off runs of
``signoff/str_partition_metal.toml`` and ``signoff/str_top_metal.toml``
made after commit ``05ea08e``, which are not yet recorded in ``runs/``.
No bench, layout or sign-off run was made for this review, so the release
cases and ``make release-mutants`` are taken as recorded.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - SR-1
     - The metal-only ECO that release 1.2 ships does not sign off. The
       partition misses setup by 0.393 ns at the slow corner (48 of 7,993
       endpoints, 8.724 ns in all, worst ``job_pipe[13][13]`` to
       ``u_squelch.run[3][2]``) and fails fanout in every mode and corner
       (``u_squelch._1555_/Y`` drives 9, at most 8). The top misses its
       minimum period on ``u_part0/clk`` by 0.391 ns. ``signoff/pending``
       is empty and the README's status does not list these misses.
     - high
     - Listed, not fixed. A second round (run ``metal-p2``) brought
       setup to -0.065 ns with a clock delay on spare buffers that breaks
       the port skew (0.668 ns against 0.5); both misses and the top's
       that follow stand in ``signoff/pending`` and the README. The change
       needs an all-layer ECO or a denser spare provision
       (``runs/13_metal_eco.rst``).
     - sign-off ``slack`` and ``electrical`` of both metal-only
       configurations
   * - SR-2
     - The reach derivation does not hold for the paths that a patch joins.
       It spends half of the median slack (2.71 ns) and assumes two gate
       levels in one group. The release patch reads nets with 0.42 ns
       (``frozen_release``, ``threshold_net[3]``) to 1.13 ns of slack, so
       half leaves no wire at all. Its 42 gates span six groups
       (``r3c3`` to ``r3c7`` and ``r2c4``, 820 um wide), single connections
       reach 423 um, and it adds 13.9 mm of wire. The derivation also
       leaves out the load that a branch puts on a frozen X1 driver, which
       a metal-only change cannot resize: on the worst routed path
       ``u_squelch._1453_`` (``sg13g2_inv_1``) drives 0.134 pF in 0.79 ns,
       and ``u_squelch._1465_`` (``sg13g2_xor2_1``) then drives 0.122 pF
       in 1.60 ns with a 1.59 ns slew, well above the plan's 9 ps/fF.
     - high
     - Open. Derive the reach from the slack of the cone that a likely
       change reads (the squelch's update cone), count the load on frozen
       drivers, and place more groups near the squelch region. A change
       whose patch sits on paths with less than about 1 ns of slack should
       be made as an all-layer ECO.
     - ``6_metal_paths.rpt`` of the metal-only stage and sign-off
       ``slack``. No check compares the plan's reach with a mapped patch.
   * - SR-3
     - Spares are placed with no pin access kept. In the squelch ECO's
       routed partition 134 of the 480 spare gates (28%) have a pin under
       a kept wire, so a metal-only ECO cannot wire them. XOR2 loses 39 of
       64, MUX2 26 of 96, NOR2 17 of 64 and the inverters 14 of 64. The
       plan's mix and counts therefore overstate what a change can use,
       and the release patch had to take an XOR2 from ``r2c4``, 176 um
       outside the box of its pins.
     - medium
     - Open. Keep the lower routing layers clear over each group's pins
       (a routing blockage on the pin rows), and report the spares that
       can be wired, by kind, for every routed layout.
     - the metal-only stage's log (its line of free spares that can be
       wired). Not covered by a check.
   * - SR-4
     - The mix argument of one XOR and one MUX2 per datapath bit does not
       hold for the compare that it was meant for. The 11-bit release
       compare needed 7 inverters, 7 NAND2, 4 NOR2, 4 OAI21, 2 AOI21,
       10 MUX2, 5 XOR2 and 3 XNOR2, about 3.8 gates per bit. With one
       OAI21 and two inverters and NAND2 per group, OAI21 alone spread the
       patch over four groups, and the patch source had to be written
       around the mix (picks in place of AND and OR gates, XOR and XNOR
       chosen to match the groups' 2 to 1 ratio).
     - low
     - Open. Set the mix from a trial mapping of a magnitude compare and an
       add, with more inverters, NAND2 and OAI21 per group.
     - not covered
   * - SR-5
     - The mapping in ``scripts/spare_assign.py`` is not the plan's rule.
       The plan and the integration notes give the nearest free spare to
       the centre of the gate's pins, the lower name on a tie, and a stop
       for any gate beyond the 230 um reach. The script sums distances to
       the nearest pin of each net with frozen nets counted six times,
       then moves gates by annealing on a timing model with seed 2, chosen
       from seeds 1 to 8 by routed slack, and allows 420 um outside the
       box of the pins. By its first, rule-like mapping the model slack is
       -2.50 ns (18.7 mm of wire) against -0.40 ns after annealing.
       ``_042_`` on ``spare_r3c7_inv0`` lies 271 um from the centre of its
       pins, where the plan's rule would have stopped the ECO.
     - medium
     - Fixed: the plan stated the script's rule, weights, reach and model,
       and the seed is fixed at 1, no longer chosen by routed slack. The
       script serves the metal-only flow, which builds at commit
       ``41eb8ac``.
     - ``6_metal_spares.rpt`` and ``6_metal_mapping.tsv``. Not covered by
       a check.
   * - SR-6
     - The mapping does not check the fanout of the frozen nets that it
       branches. ``spare_r3c5_o21ai0`` was hung on ``u_squelch._1555_/Y``,
       which already drove 8 pins, giving 9 against the limit of 8. A
       metal-only change can only relieve that with a spare ``buf_2``.
     - medium
     - Fixed: the patch reads the hold term from the net whose load pin
       its output takes over, and the cone script picks input nets within
       the fanout limit (run ``metal-p2``, ``electrical`` passes).
     - sign-off ``electrical`` of ``signoff/str_partition_metal.toml``
   * - SR-7
     - The specification's corner in which a squelched carrier with a
       threshold of 4,094 or 4,095 is held only by a rate of -2,048 (release
       level 2,047) is shown by no case. In ``squelch_half_levels`` the
       carriers at 2,048 and 4,095 never engage, and
       ``squelch_half_reprogram`` releases at 4,095 with a rate other than
       -2,048. A release compare that folded -2,048 to 2,047 would pass
       every case. The RTL, the model and the difference module agree on
       this corner.
     - low
     - Fixed in the bench. ``squelch_release_extreme`` writes threshold
       4,095 to a squelched carrier whose next rate is -2,048. Under the
       released rule, which releases at the threshold, that rate releases
       it. The release mutant ``minimum_folded`` compares -2,048 as 2,047
       and is caught, first by ``squelch_levels``.
     - ``squelch_release_extreme`` in the ``release`` run, ``make
       release-mutants``

Checked and found sound: the update rule of the RTL patch against the
Squelch section, including length 0, odd thresholds, thresholds 0, 1 and
4,095 and the fold of negative rates (exhaustive compare above); the load
winning over an update at one edge, and a ``SQUELCH`` write acting from the
next update; the interface's squelch rows and meeting requests against
the rule; the group of 15 gates with 32 inputs on 4 tie cells at a fanout
of 8; the furthest point from a group (206 um in the partition, 222 um at
the top); the top's groups clear of the crossing gap and the bank halos.
The top's spares have not been used by any change, so nothing about them
was measured.

Release ECO review
==================

The all-layer release ECO was reviewed from the plan's Release ECO and
Spare cells sections, the ECO's settings, scripts, make rules and sign-off
configurations, and the outputs of its first complete build, which
signed off as run ``release-p1`` (setup +0.205 ns). The reviewer timed
that layout again with placement parasitics, measured the routed arrivals
at the input buffers, wrote faults for the spare list, and ran the cone
check's random simulation against an exhaustive model of the patch (all
2^26 inputs) with 301 hand-made netlist mutations, every one of which the
check caught. The rows were then fixed in the ECO that run ``release-p2``
signed off.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - RR-1
     - The setup margin of the new cells' repair was derived from the
       worst path of the whole partition in the placement estimate
       (0.649 ns, a frozen reset path), not from the paths through the
       patch (0.974 ns). Repair therefore found nothing to do, and the
       stage had no setup limit of its own: a patch that missed setup
       would have reached sign-off.
     - medium
     - Fixed. The margin is gone, since the placement estimate read about
       0.9 ns more slack through the patch than the extracted route. The
       placement is made a second time with the nets near the worst path
       through the patch pulling up to eight times harder, which took
       the routed slack through the new cells from +0.140 to +0.717 ns.
       The stage now fails when setup through the new cells is negative
       or hold is under 0.1 ns on the extracted wires.
     - ``make check-release``, ``make release-check-fault`` (setup and
       hold); sign-off ``slack`` of ``str_partition_release``
   * - RR-2
     - The synthesis budget gave each input buffer 0.2 ns, while the
       routed buffer outputs came 0.22 to 0.58 ns after their drivers (27
       of 30 later than the budget), since each buffer drives the branch
       into the patch. The SDC had no driving cell and no load.
     - medium
     - Fixed. Each buffered input is given 0.5 ns, its drive is a
       ``sg13g2_buf_1`` and the output drives 0.01 pF. The routed result
       is held by the stage's check (RR-1).
     - ``build/str_partition_release/patch/budget.sdc``, ``make
       check-release``
   * - RR-3
     - The plan said each frozen operand net gains one pin a few microns
       away. The buffers lay 1.9 to 46.4 um from their drivers, the
       touched nets were routed again 159 um shorter to 109 um longer,
       and some X1 drivers slowed by up to 0.41 ns.
     - medium
     - Fixed in part. A buffer searches for clear sites close to its
       driver first, and the stage fails on a buffer over 30 um from its
       driver (2.2 to 26.7 um in ``release-p2``). The plan now states the
       branch and its cost. A touched net is routed again as a whole, so
       its driver's delay still changes: on ``release-p2`` the worst into
       the ``run`` registers is +0.537 ns, against +0.419 ns before the
       ECO, with ``_1543_`` 0.24 ns slower and ``_1487_`` 0.17 ns faster.
     - ``make check-release``, ``make release-check-fault`` (reach)
   * - RR-4
     - The stage's make comment said the free spares' pins are blocked
       during routing, which the flow does not do (the blockage was
       dropped).
     - low
     - Fixed.
     - reading
   * - RR-5
     - Only one of the spare rule's conditions (an output on a net) was
       ever seen to fail; a wire over a free spare's pin, the one that an
       ECO's routing can break, had no failing input. The region and hold
       checks had none either.
     - low
     - Fixed. ``make release-spares-fault`` also lays a Metal2 wire of a
       new net across the second free spare, and ``make
       release-check-fault`` sets each limit of the stage's check past
       the layout.
     - ``make release-spares-fault``, ``make release-check-fault``
   * - RR-6
     - The free rule counts a spare whose pin has another net's wire
       0.1 um away, where the release ECO's own new cells needed 0.3 um
       to be reached: 217 of the 346 free spares have that clearance. It
       also took a tie cell of any group.
     - low
     - Fixed in part. A tie must now be of the spare's own group, and the
       list reports the spares with 0.3 um of clearance. The comparison
       stays on the plan's rule, and the integration notes give both
       counts.
     - ``make check-release-spares``
   * - RR-7
     - Stage keys missed inputs: the budget's key left out the edit
       procedures that the budget script sources, and the ECO's key the
       Liberty that the cone check reads. The budget read the start's
       slow parasitics without making them.
     - low
     - Fixed. Both files are keyed, and the budget waits for the start's
       slow view, which writes those parasitics.
     - reading, ``make eco-release-partition``
   * - RR-8
     - The floorplan check names the ECO's cells by ``u_squelch.``, so
       the 30 input buffers, then named ``release_input*``, were never
       checked against the ECO region.
     - low
     - Fixed. The buffers are now ``u_squelch.release_buffer*``.
     - ``make check-floorplan-partition-release``
   * - RR-9
     - The goals bound loosely: ``cells_added`` at 85 left 21 cells of
       repair that no run had needed, rerouted nets were not held, and
       the plan's unchanged clock had no sign-off item.
     - low
     - Fixed. ``cells_added`` is held to 70 (64 and a tenth),
       ``nets_rerouted`` to 95 (31 touched and 64 new), and ``keep``
       holds the clock tree.
     - sign-off ``frozen`` and ``goals`` of ``str_partition_release``
   * - RR-10
     - The cone check ran on the same seed and runs as the port search,
       so a net that carried its signal only on those runs would pass
       both.
     - low
     - Fixed. The check runs on seed 2 and 32,768 runs.
     - ``make check-release-cone``

Checked and found sound: equivalence against the partition synthesized
again from both patches (sign-off ``equiv``), the synthesized patch
against the rule for all inputs, the port map on a rerun, the 31 touched
nets as exactly the frozen nets whose pins changed, the fanout of every
tapped net (at most 7 loads), hold through the new cells and through the
touched nets' frozen loads, no start cell moved, fill not counted in the
goals, the budget's arithmetic against the plan, and the re-assembled top
and the hand-off reading the release layouts. The review did not see the
top's sign-off, flat timing, the strict antenna deck or the hand-off on
the release pair.

128 MHz grade review
====================

The grade was reviewed from the plan's 128 MHz grade section and the
sections it leans on, the grade's settings, hooks, make rules, constraints
and sign-off configurations, the kit's two-port Liberty, and the grade's
first builds with their first sign-off runs (``g128-x2``, ``g128-x3``).
The reviewer timed those layouts again at both corners, counted the loads
of every memory read data net, measured pin-to-flop distances, compared
each memory's clock arrival with every capture flop's, counted clock
fanout and read clock-pin slew. The two-port arithmetic held against the
Liberty (access 6.446 to 6.864 ns, 6.961 ns at the load of one flop,
0.32 ns of scan-flop setup), and no leaf was left without a load, no read
net broke an antenna rule, read hold kept at least 1.97 ns and the
floorplans matched the released ones. The rows were fixed in the layouts
that runs ``g128-p1`` and ``g128-t1`` signed off.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - GR-1
     - Moving a memory's clock pins one level up broke the kit's fanout
       limit of 8: the first top run (``g128-x2``) failed sign-off
       ``electrical`` on three clock buffers driving 9, the nets that
       banks 1 to 3 had been moved to, and an early partition build had
       the same fault on the skirt buffer's net.
     - high
     - Fixed. The move climbs the tree until a net of the clock's own
       polarity has room for the memory's pins, and the stage fails if a
       net ends over the limit.
     - sign-off ``electrical`` of ``str_partition_g128`` and
       ``str_top_g128``
   * - GR-2
     - The top's scan ports were budgeted as 40% of their clock, and
       chain 19 is on ``clk_reg`` (20 ns), so sign-off ``sdc`` failed on
       ``scan_in[19]`` and ``scan_out[19]`` (at least 8 ns wanted). The
       plan said every budget was a percentage of the period.
     - medium
     - Fixed. The scan ports' budget is 3.125 ns (40% of the sample
       period) on every chain, given in ns, and the plan says which
       budgets are percentages.
     - sign-off ``sdc`` of ``str_top_g128``
   * - GR-3
     - "The memory clocked no later than every capture flop" held by the
       luck of the tree: the net picked by plurality carried only 8 or 9
       of a memory's 32 flops, bank 0 came 0.004 ns after four of its
       flops at the fast corner, and the lead ran from 0.03 ns to 0.61 ns
       with nothing bounding what it cost the memory's inputs.
     - medium
     - Fixed in part. ``make check-macro-reads-g128`` measures every
       memory's clock against each of its capture flops at both corners
       on the sign-off parasitics and fails a memory that is later than
       any of them, and it fails a memory whose own inputs keep less than
       1 ns of setup slack, which bounds the lead. The net is still
       chosen by the tree's structure, not by measured arrival.
     - ``make check-macro-reads-g128`` on ``g128-p1`` and ``g128-t1``;
       ``make macro-reads-fault``
   * - GR-4
     - In the partition of ``g128-x2``, 10 of the skirt buffer's 32 read
       bits reached their flop through inverter pairs or a buffer that
       the placement hook did not recognize, one flop lay 90 um from its
       pin, and nothing failed.
     - medium
     - Fixed. The hook takes out chains of buffers and inverter pairs,
       then fails if any read data pin does not drive its flop alone.
       The check holds every flop within 50 um of its pin (under 10 fF)
       and fails the released partition, whose reads pass through
       buffers and flops up to 166 um away.
     - ``make check-macro-reads-g128``, ``make macro-reads-fault``
   * - GR-5
     - Moved up, the response table's clock pin shared a ``buf_4`` net
       and its slew reached 0.145 ns at the typical corner, against the
       0.15 ns that sign-off allows. The table has over 1.5 ns of read
       slack and needs no earlier clock.
     - medium
     - Fixed. Only the two-port memories (skirt buffer, banks) are
       clocked ahead; the response table keeps its leaf, and its capture
       flops still sit at its pins.
     - sign-off ``clocks`` of ``str_partition_g128`` and
       ``str_top_g128``
   * - GR-6
     - The grade's partition starts at 52.8% utilization against the
       specification's 52%, and the floorplan check was widened to 55%
       for it without the miss being listed.
     - medium
     - Listed. The outline is the released one by definition of the
       grade, and synthesis at the highest effort gives the same area,
       so the 0.8 points stay. The README lists the miss, and the check
       holds the grade to 55% and says so.
     - ``make check-floorplan-partition-g128``; README, Release 1.3
   * - GR-7
     - The plan's figures named trials with no record in ``runs/``, the
       layouts were rebuilt while a sign-off run was reading them, and
       the plan's "one level" no longer described the flow.
     - medium
     - Fixed. ``runs/15_g128.rst`` records every trial and the readings
       of the released pair, and the plan takes its figures from the
       recorded runs. The recorded runs judge one build, made before
       they started.
     - ``runs/15_g128.rst``; runs ``g128-p1``, ``g128-t1``
   * - GR-8
     - With ``GRADE_SETTINGS`` exported in a shell, every released
       settings file would read the grade's overlay, and a released
       stage would write the grade's folder without its key showing it.
     - low
     - Fixed. make no longer passes the variable from its caller's
       environment to any recipe; only the grade's own recipes set it.
     - ``make`` with the variable exported (shown empty in a recipe)
