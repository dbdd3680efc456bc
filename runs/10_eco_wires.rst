The ECO keeps untouched wires
=============================

Run ``squelch-p2``: the squelch ECO on the frozen partition of
``route-p2``, with every frozen wire that the ECO does not touch kept as
it was, and its whole sign-off (``signoff/str_partition_eco.toml``, into
``build/signoff/eco_check``) on commit ``68fc0bb``. That commit's
sign-off still timed the standard cells with the flow scripts' copy of the
kit's Liberty. The same layout, timed with the kit's own files, is run
``squelch-p3`` of release 1.1 (``runs/11_kit_liberty_and_top_hold.rst``).
The frozen start of
that configuration is the frozen partition's routed DEF,
``build/str_partition/layout/final.def``. The netlist, the squelch's
placement and its repair are those of ``squelch-p1``.

Cause
-----

In ``squelch-p1`` the stage destroyed the wires of the 107 frozen nets
that it touched and routed incrementally in the same session. The router
loads the other wires as sound but moves them to make way, whatever their
wire type or dont_touch, and it detoured frozen nets that the ECO never
touched. The stage counted them by each wire's length and bounding box::

   eco: 107 frozen nets touched, 129 frozen nets rerouted, 1360 of 1360 new nets routed, 0 router violations, 0 antenna violations after 0 repair rounds (3.2 s)

Compared path by path in the DEF, the same layout has 130 frozen nets with
new wires, 23 of them untouched, so the old count missed one. The router
moved them to reach pins of new cells placed where fill had been. In a
trial route with every untouched wire held, 19 pins of 17 new cells (input
taps, read data gates and repair buffers beside frozen logic) had no way
in, each under a frozen Metal2 wire. The 23 nets are ``_03213_``, ``_11040_``, ``_11803_``, ``_11901_``, ``_12000_``,
``_20787_``, ``_20815_``, ``clknet_4_5_0_clk``, ``clknet_leaf_201_clk``,
``g_carrier[2].u_context.state[109]``, ``g_carrier[3].u_context.state[61]``,
``g_carrier[4].u_context.state[109]``, ``g_carrier[5].u_context.state[86]``,
``net1981``, ``net2106``, ``net2287``, ``net2298``, ``net2376``,
``net2615``, ``net2687``, ``net2870``, ``net3450`` and ``net6104``.

Fix
---

The stage now runs in four steps (``make eco-partition``):

#. ``eco.tcl`` edits, places and repairs as before, destroys the touched
   nets' wires and writes ``6_eco_placed.def`` with the list of touched
   nets. Before that, every new cell that has a pin under a kept Metal1 or
   Metal2 wire, or under a via on them, is moved to the nearest free sites
   (or mirrored) where its pins are clear.
#. ``eco_route.tcl`` reads that DEF, turns every net that still has its
   wire into a special net with its shapes as special boxes, and routes
   the rest. The router never moves a special wire. Special wires keep new
   wires only at the default spacing, so the 19 clock trunk nets with the
   tree's non-default rule stay regular and are routed first, which keeps
   them in place (``tools/hooks/eco_route.tcl``).
#. ``scripts/eco_wiring.py splice`` takes the wires of the routed nets into
   the placed DEF. It refuses a net whose kept wire the route changed.
#. ``eco_finish.tcl`` reads the spliced DEF, places fill and writes the
   final database, DEF and netlist. Then ``eco_wiring.py compare`` compares
   every frozen net's wire with the frozen DEF, writes
   ``6_eco_wires.rpt`` and fails the stage if an untouched net is among the
   changed ones.

::

   eco: 27 new cells moved or mirrored clear of frozen wires, by 15.12 um at most
   eco: 32143 nets held as special wires, 19 trunk nets kept in place, 1467 nets to route (0.2 s)
   eco: 1467 of 1467 nets routed, 0 router violations, 0 antenna violations (8.1 s)
   eco: wiring of 1467 nets spliced from build/str_partition_eco/layout/6_eco_route.def
   eco: 55761 fill cells placed, every supply pin connected
   eco: 107 frozen nets touched, 107 frozen nets with changed wires, 0 of them untouched (see build/str_partition_eco/layout/6_eco_wires.rpt)

No untouched net had to move, so no net is allowed to. Holding the trunk
nets as special wires was tried first: new wires then came within 0.22 to
0.28 um of the trunk in 11 places, against its rule's 0.44 to 0.56 um.
Widening their special boxes by the rest of that spacing left 22 router
violations around the widened shapes, so that was dropped too.

The first whole sign-off run failed one check, on fill that the DEF read
back without supply connections::

   FAIL  grid         6 of 7 items passed, 68 s
           fail pins: 111522 supply pins are on no net of their kind (global_connect ties cells that were added late): FILLER_0_100/VDD, ...

The DEF does not carry the grid's connection rules. ``eco_finish.tcl`` now
sets them for VDD and VSS before the fill and stops on any open supply
pin. The run was stopped and started again on the rebuilt layout.

The check was seen to fail on a deliberately moved net:
``make eco-wires-fault`` starts ``net2687``, one of the 23, one Metal2
pitch further east in a copy of the ECO's DEF, and the comparison must
fail naming exactly that net::

   wire fault: net2687 starts at x 398880 -> 399360 in build/str_partition_eco/faults/final_moved.def
   eco wires: net2687 moved failed as it must

Run on the ``squelch-p1`` layout, the same comparison lists the 23 nets
above and fails. ``tests/test_eco_wiring.py`` covers the comparison and
the splice on small DEF files.

Sign-off
--------

::

   PASS  frozen       5 of 5 items passed, 126 s
   PASS  routing      6 of 6 items passed, 292 s
   PASS  antenna      1 of 1 items passed, 98 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... wire_length_um=1.8421e+06 power_mw=22.717 period_ns=8.68 setup_slack_ns=0.75829 hold_slack_ns=0.065815 ...
   SIGNOFF PASS str_partition_eco: 31 passed; not applicable: rebuilt, levels, faults

Sign-off's ``nets_rerouted`` is 1,467: the 107 touched nets and the 1,360
new ones. The worst setup path is now the skirt buffer's read into
``u_skirt_buffer.read_data[16]``, a frozen path. The worst hold path at
the fast corner runs from ``u_partition_regs.request_data[15]`` into the
response table, +0.066 ns. The figures stay within 2% of those recorded
for ``squelch-p1``, so ``runs/signoff.csv`` was not recorded again.

.. list-table::
   :header-rows: 1

   * - figure
     - ``squelch-p1``
     - ``squelch-p2``
   * - frozen nets touched
     - 107
     - 107
   * - frozen nets rerouted (DEF comparison)
     - 130 (129 by the stage's own count)
     - 107
   * - untouched frozen nets rerouted
     - 23 (22)
     - 0
   * - router violations
     - 0
     - 0
   * - antenna violations (stage, sign-off)
     - 0, PASS
     - 0, PASS
   * - setup, slow (ns)
     - +0.683
     - +0.758
   * - hold, fast (ns)
     - +0.092
     - +0.066
   * - cells added
     - 1,360
     - 1,360
   * - new cells moved for pin clearance
     - none
     - 27
   * - signal wire (mm)
     - 1,843
     - 1,842
   * - power (mW)
     - 22.7
     - 22.7
   * - stage wall time, 8 threads
     - 5.9 s
     - 19.1 s

The stage takes about three times as long: the route session reads the
DEF and routes around 32,000 special nets (7.8 s of detailed route against
1.7 s), and the comparison reads two DEF files of 40 MB (4.4 s). Both the
old and the new stage were timed on the same machine. The final DEF of two
builds is the same byte for byte.

Flat timing and own checks
--------------------------

``make flat-timing-eco`` on ``squelch-p2`` and the re-assembled top::

   flat_timing func slow_1p08V_125C setup 0.267 ns tns 0.000 ns hold 0.106 ns
   flat_timing func fast_1p32V_m40C setup 2.786 ns tns 0.000 ns hold 0.025 ns
   flat_timing func slow_1p08V_125C partition outputs setup 1.333 ns hold 0.590 ns
   flat_timing: PASS in func at slow_1p08V_125C

``make own-checks-eco`` (now with ``check-eco-wires``),
``make own-checks-faults-eco`` and ``make flat-timing-fault-eco`` pass as
before.

Not run
-------

The top's sign-off was not run whole again. For flat timing only its
``parasitics`` and ``slack`` groups were run, on the re-assembled top with
the new partition views (setup +0.407 ns, hold +0.050 ns, as in
``squelch-t1``); flat timing read ``build/signoff/eco_check`` through a
link named ``build/signoff/str_partition_eco``. The strict antenna deck on
the re-assembled GDS, the ``--release`` runs and a clean-checkout
``make signoff`` were not run here. Release 1.1 ran them on this layout
(``runs/11_kit_liberty_and_top_hold.rst``).
