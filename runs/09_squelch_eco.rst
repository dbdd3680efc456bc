Squelch ECO and re-assembly
===========================

Runs ``squelch-p1`` (the ECO'd partition, ``signoff/str_partition_eco.toml``)
and ``squelch-t1`` (the top re-assembled with it,
``signoff/str_top_eco.toml``), both whole and with ``--record``, and
``clean-3``, ``make signoff`` from a fresh clone with all four
configurations.

The ECO stage
-------------

``make eco-partition`` reads the routed database of ``route-p2``, which a
rebuild of the frozen scripts gives byte for byte, and adds the squelch
module as synthesized alone from the patched RTL. Its log::

   eco: 174 new registers at the ends of 4 chains (0.4 s)
   eco: worst setup slack -4.538 ns at the slow corner, worst hold slack 0.100 ns at the fast corner, placed
   eco: worst setup slack 0.579 ns at the slow corner, worst hold slack 0.100 ns at the fast corner, repaired (4.5 s)
   eco: clock latency of the new registers 1.339 (1.317 to 1.354) ns, of their 104 frozen partners 1.327 (1.288 to 1.353) ns, slow corner late
   eco: 107 frozen nets touched, 129 frozen nets rerouted, 1360 of 1360 new nets routed, 0 router violations, 0 antenna violations after 0 repair rounds (3.2 s)
   eco: added 1360 cells: 174 module registers, 864 module logic, 78 input and scan taps, 26 gates in front of frozen registers, 26 clock buffers, 2 reset and scan enable buffers, 190 repair buffers and cells
   eco: 1171 cells in the region, 55744 fill cells placed, 48677 before

The module's cells and its clock subtree's leaf and branch buffers are
fenced into the region east of the response table. The taps sit beside the
frozen flops that they read, and the two AND-type gates and 24 OR gates
beside the registers that they feed. Repair touched only new cells and
nets. Every frozen cell is locked while the new ones are legalized, so
none moved. The frozen wires of touched nets were removed and the nets
routed again incrementally. The router also detoured 22 frozen nets that
the ECO did not touch, so 129 frozen nets have new wires against 107
touched. The partial blockage over the region is not written into the ECO'd
layout, because the legalizer and the filler took it as a hard blockage;
fill now covers the rest of the region.

The worst setup path of the ECO'd partition is new: a squelch read, from
the relay's held address through the squelch's read decode into
``rr_rdata[11]``, 0.683 ns at the slow corner.

Sign-off
--------

``squelch-p1`` on commit ``41045c8``::

   PASS  frozen       5 of 5 items passed, 112 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 762 s
   figures: bench_cycles_per_symbol=2.0003 synth_cells=28419 ... power_mw=22.689
            setup_slack_ns=0.68344 hold_slack_ns=0.092081
   SIGNOFF PASS str_partition_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Its ``[frozen]`` table keeps ports, pins, pin order, outline and placement
of the frozen partition, and the goals hold ``cells_added`` to 1,500 (the
module alone synthesizes to 1,107 cells) and cells moved, removed and
resized to 0. Logic is not kept, since the ECO changes it; the equivalence
with the resynthesized patched RTL (``equiv``) and with the patched RTL
(``rtl``) stands in for it.

The first whole run of the re-assembled top failed one check::

   ERROR frozen       0 of 1 items passed, 6 s
           error run: frozen.start is the final layout itself
   SIGNOFF FAIL str_top_eco (not signed off): 30 passed; failed: frozen; not applicable: rebuilt, faults, record

The re-assembly copies the frozen top's DEF unchanged, and sign-off
refuses a ``[frozen]`` start whose content is the final layout. The start
is now the frozen top's netlist, which lets sign-off compare ports,
netlist, clock tree and logic, and ``make check-top-reassembly`` (part of
``make own-checks-eco``) shows that the DEF, and with it placement, pins
and outline, is the frozen one byte for byte. It was seen to fail on a
copy of the DEF with one cell moved.

``squelch-t1`` on commit ``3903881``::

   PASS  frozen       4 of 4 items passed, 91 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: bench_cycles_per_symbol=2.0003 synth_cells=28123 ... power_mw=134.46
            setup_slack_ns=0.4066 hold_slack_ns=0.049839
   SIGNOFF PASS str_top_eco: 31 passed; not applicable: rebuilt, faults, record

The top's bench runs the patched partition RTL in all four instances, with
the squelch run, and catches 30 of 30 mutants and 20 of 20 in control
logic. Its ``levels`` check found the passed run ``squelch-p1`` on the same
GDS and RTL.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - partition, ``record-p3``
     - partition, ``squelch-p1``
     - top, ``record-t3``
     - top, ``squelch-t1``
   * - setup, slow (ns)
     - +0.762
     - +0.683
     - +0.407
     - +0.407
   * - hold, fast (ns)
     - +0.069
     - +0.092
     - +0.050
     - +0.050
   * - cells after synthesis
     - 27,507
     - 28,419
     - 28,123
     - 28,123
   * - cells as placed
     - 32,174
     - 33,534
     - 39,930
     - 39,930
   * - cell area (um2)
     - 502,155
     - 524,000
     - 665,988
     - 665,988
   * - signal wire (mm)
     - 1,583
     - 1,843
     - 3,678
     - 3,678
   * - power (mW)
     - 21.4
     - 22.7
     - 129.3
     - 134.5
   * - IR drop
     - 0.039%
     - 0.041%
     - 0.096%
     - 0.096%
   * - scan chains (flops)
     - 931 each
     - 974, 974, 975, 975
     - 20 chains
     - 20 chains
   * - mutants caught (all, control)
     - 29 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20

The top's power grows by four times the partition's 1.3 mW, since the
top counts each partition by its own run. The top's own layout, timing and
figures are those of ``record-t3``.

Flat timing and own checks
--------------------------

``make flat-timing-eco`` on the sign-off runs ``squelch-p1`` and
``squelch-t1``::

   flat_timing func slow_1p08V_125C setup 0.270 ns tns 0.000 ns hold 0.106 ns
   flat_timing func fast_1p32V_m40C setup 2.792 ns tns 0.000 ns hold 0.025 ns
   flat_timing shift slow_1p08V_125C setup 8.472 ns tns 0.000 ns hold 0.106 ns
   flat_timing shift fast_1p32V_m40C setup 12.887 ns tns 0.000 ns hold 0.025 ns
   flat_timing func slow_1p08V_125C clock top 2.510 ns, u_part0 2.460, u_part1 2.394, u_part2 2.384, u_part3 2.558, largest offset 0.126 ns
   flat_timing func slow_1p08V_125C partition inputs setup 0.918 ns hold 2.568 ns
   flat_timing func slow_1p08V_125C partition outputs setup 1.335 ns hold 0.585 ns
   flat_timing: flat_half_period fails on setup, as it must
   flat_timing: flat_partition_slow fails on clock offset, as it must

Flat setup went from +0.294 to +0.270 ns and the partition outputs from
+1.413 to +1.335 ns, the squelch read path. The worst hold is the same
path into bank 7's data pins as before the ECO, +0.025 ns.

``make own-checks-eco`` and ``make own-checks-faults-eco``::

   scan shift: PASS, 4 chains
   scan shift: PASS, 20 chains
   reset x: PASS, 6 control outputs
   reset x: PASS, 3 control outputs
   pin_table: equal to the frozen order in doc/str_top_pins.csv
   check_floorplan: ECO region 868 x 119 um holds 1038 of 1038 cells named u_squelch.*
   check_floorplan: scan chains of [974, 974, 975, 975] flops
   check_floorplan: PASS, 0 failures
   top floorplan: PASS
   top re-assembly: PASS, the DEF is the frozen top's
   faults: partition chain 2 open failed as it must
   faults: top chain 17 short failed as it must
   faults: partition rr_rvalid at x failed as it must
   faults: top reg_ack at x failed as it must

The scan shift runs on the final netlists of both levels, where hold
repair put delay cells in front of some scan inputs; the fault tool now
traces chains through them. The floorplan check of the ECO'd partition
holds the squelch's cells inside the region in place of the free region
that the frozen floorplan keeps. The strict antenna deck on the re-assembled GDS
(``make strict-antenna-top-eco``) finds nothing::

   strict_antenna: 0 markers over 31 rules

Release runs
------------

After both whole runs passed, the two ECO configurations were run again
with ``--release``, each into a folder of its own, on commit ``7ed5015``::

   SIGNOFF PASS str_partition_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS str_top_eco: 32 passed; not applicable: rebuilt, faults

Both printed that the kit's extra DRC rules are left out, as they are for
a release of over 10,000 cells. Nothing is open, and ``signoff/pending``
is empty.

Clean checkout (``clean-3``)
----------------------------

``make signoff`` from a fresh clone of commit ``9e40877``, beside the
working checkout so that the locked limits could be compared, in a build
folder of its own. It took 83 minutes and rebuilt the frozen design, the
ECO and the re-assembly, ran the four configurations in two pairs, and
then the own checks of the ECO'd design::

   SIGNOFF PASS str_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS str_partition_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS str_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF FAIL str_top_eco (not signed off): 30 passed; failed: frozen, record; not applicable: rebuilt, faults
   scan shift: PASS, 20 chains
   reset x: PASS, 3 control outputs
   check_floorplan: PASS, 0 failures
   top floorplan: PASS
   flat_timing: PASS in func at slow_1p08V_125C (and the three other cases)
   strict_antenna: 0 markers over 31 rules
   signoff: a step failed, see above

Both failures of ``str_top_eco`` are the ones found in the working
checkout: that commit still had the ``[frozen]`` start equal to the final
layout, and ``runs/signoff.csv`` had no row for the re-assembled top yet.
The top was synthesized once, with the partition's view, so the fix of
``runs/07_closure_outline_goals.rst`` holds. The final DEF of both
partitions and of the top and both GDS files of the re-assembly are byte
for byte those of the working checkout, and the other three runs' figures
match ``runs/signoff.csv``.

With the configuration and the recorded row of the later commit, the
re-assembled top was then run whole again in that same clean build:

::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       4 of 4 items passed
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS str_top_eco: 32 passed; not applicable: rebuilt, faults
   top re-assembly: PASS, the DEF is the frozen top's

So every configuration has passed on a clean build of the committed
files. The make target itself was not run again end to end after the fix.
