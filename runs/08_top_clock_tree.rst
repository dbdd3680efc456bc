Top clock tree and hold repair on extracted wires
=================================================

Run ``route-t3``: the top of ``route-t2`` with its hold repaired once, on
the routed and extracted wires, instead of first on the global routes.
Floorplan, placement and clock tree are those of ``route-t2``, byte for
byte. The partition is ``route-p2``, unchanged.

The change was tried in a build of its own and is not in the released
flow. When it was found, the top of ``route-t2`` had already been taken as
the frozen layout for the squelch ECO's re-assembly and for the release's
sign-off runs, and adopting it would have meant a new top layout, its
whole sign-off and a new clean-checkout run. It is the first change for
the next layout of the top: in ``flow/str_top/route.tcl`` drop the hold
repair on the global routes, and repair hold on the extracted wires with a
0.1 ns margin (``flow/str_top/route_settings.tcl``).

The trees
---------

``make clock-tree-report`` on the sign-off runs of ``route-t2`` and
``route-p2`` gives the table in the plan (Clocking, Insertion delay and
skew)::

   clock_tree slow_1p08V_125C clk top registers: 5630 sinks, insertion 2.196 / 2.358 / 2.580 ns (min / mean / max), skew 0.384 ns
   clock_tree fast_1p32V_m40C clk top registers: 5630 sinks, insertion 0.965 / 1.029 / 1.160 ns (min / mean / max), skew 0.194 ns
   clock_tree slow_1p08V_125C clk bank0 clock_pins: 2 sinks, insertion 2.545 / 2.545 / 2.546 ns (min / mean / max), skew 0.001 ns, +0.187 ns from the top's registers
   clock_tree slow_1p08V_125C clk u_part2 registers: 3724 sinks, insertion 2.162 / 2.227 / 2.270 ns (min / mean / max), skew 0.108 ns, -0.131 ns from the top's registers

The tree builder balanced the top's registers to 0.06 ns at the slow
corner on the placement's wire estimates (0.12 ns at the fast corner). On
the global routes the same tree reads 0.51 ns (slow) and 0.37 ns (fast),
and on the extracted wires 0.38 and 0.19 ns. The estimates disagree most
on a few long trunk nets. The net into ``clkbuf_10_5_0_clk``, for
instance, takes 0.045 ns at the fast corner by the placement's estimate,
0.176 ns on the global routes and 0.083 ns extracted.

Where the top's setup went
--------------------------

In ``route-t2`` the worst setup paths run from ``sym_ready`` (3.9 ns
outside, counted from the mean clock arrival) into the symbol output
registers, +0.407 ns at the slow corner. Of the 3.63 ns inside the top,
1.54 ns are delay cells: the port's input buffer, a ``buf_8`` after the
clock tree, became a ``dlygate4sd3_1`` (0.83 ns), and ``hold18623``,
``hold18624`` and ``hold18915`` (0.71 ns) sit in front of
``sym_first``. All four came from the hold repair on the global routes,
which found 458 endpoints short of its 0.1 ns margin and added 967 hold
buffers. On the extracted wires these paths keep 0.38 to 0.41 ns of hold
slack at the fast corner, so the padding answered skew that the routed
tree does not have.

The clock itself costs these paths little. ``sym_first`` is clocked
0.15 ns after the mean (slow), which helps an input path, and the 5%
derates take 0.24 ns back. The timer gives no reconvergence credit
between the port delay's reference pin and the capture register, though
they share the first four buffers of the tree.

Where flat hold went
--------------------

Flat hold of ``route-t2`` at the fast corner is +0.025 ns, from
``u_sample_writer.bank_write_data[7]`` into ``A_DIN[7]`` of bank 7. The
SRAM wants 0.35 ns of hold, and bank 7's clock pin is 0.14 ns later than
the launching flop's (late against early, with 0.06 ns of reconvergence
credit). The top alone on the same parasitics gives the same +0.025 ns in
the layout tool, so the partitions do not move this path. Sign-off reads
+0.050 ns on it because it times with an earlier revision of the kit's
standard cell Liberty (0.1.3, from the flow scripts' platform), while the
layout, flat timing and the clock tree report read the kit's own (0.1.4).
On the top of ``route-t2`` alone, sign-off's parasitics and the layout
tool give:

.. list-table::
   :header-rows: 1

   * - Liberty of the standard cells
     - setup, slow (ns)
     - hold, fast (ns)
   * - kit, revision 0.1.4
     - +0.242
     - +0.025
   * - flow platform, revision 0.1.3 (sign-off)
     - +0.406
     - +0.050

The tree's settings
-------------------

The clock tree is built with ``-max_skew 0.15``. The builder keeps
250 ps back for legalizing and routing, which already takes up that
bound, so the tree is built balanced and a tighter bound changes nothing.
Every register sits 13 cells deep, and most of the routed spread lies
between the trunk branches, not inside the leaf clusters that the cluster
size sets. The partitions' clock pins are already balanced against their
views' insertion delay (1.20 ns at the pins against 2.35 ns at the top's
registers, slow), and flat they land within 0.13 ns of the top's
registers. What the settings cannot reach is the difference between the
placement's wire estimate and the routed trunk. Evening out the tree
again on the global routes, with the layout tool's own tree repair, was
tried on the database of ``route-t2``: it brought the slow spread from
0.51 to 0.30 ns but the fast one only from 0.37 to 0.35 ns, with worse
hold, and was not used.

The change
----------

Hold is now repaired only on the extracted wires, with the same 0.1 ns
margin as after the clock tree. The global-route repair is gone. A first
try kept the routed repair's old margin of 0.06 ns and gave the same
setup, but sign-off hold fell to +0.036 ns, so the margin was raised. On
extracted wires 98 endpoints were then short of it, and 78 hold buffers
and a reroute mended them, with no router violation left. The clock tree
is unchanged. Its routes moved a little, and the top's skew went from
0.384 to 0.356 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - ``route-t2``
     - ``route-t3``
   * - setup, func, slow (sign-off, ns)
     - +0.407
     - +0.810
   * - hold, fast (sign-off, ns)
     - +0.050
     - +0.064
   * - clock skew / port skew (sign-off, ns)
     - 0.384 / 0.163
     - 0.356 / 0.136
   * - clock latency / slew at typical (sign-off)
     - 2.360 ns / 57.6 ps
     - 2.360 ns / 55.9 ps
   * - flat setup, slow / hold, fast (ns)
     - +0.294 / +0.025
     - +0.741 / +0.054
   * - flat, partition outputs: setup slow / hold fast (ns)
     - +1.413 / +0.191
     - +1.384 / +0.128
   * - flat, partition inputs: setup slow / hold fast (ns)
     - +0.924 / +1.021
     - +0.952 / +1.010
   * - top's registers, skew slow / fast (clock tree report, ns)
     - 0.384 / 0.194
     - 0.356 / 0.176
   * - bank 0 clock pins, offset slow / fast (ns)
     - +0.187 / +0.110
     - +0.171 / +0.100
   * - delay cells (``dlygate``) in the top
     - 602
     - 307
   * - placed cells / cell area (um2)
     - 39,930 / 665,988
     - 39,042 / 656,987
   * - power of the top's own cells (mW) / IR drop
     - 43.7 / 0.096%
     - 43.6 / 0.095%
   * - hold endpoints repaired: global routes / extracted
     - 458 / 0
     - none / 98

The worst setup paths of ``route-t3`` are bank 0's reads into its
``read_data`` flops (+0.810 ns). Bank 0's clock pin arrives 0.17 ns after
the top's mean at the slow corner, and the read data leaves the SRAM
6.94 ns after it. The worst hold is still into the banks' data pins, into
bank 0 at +0.036 ns with the old 0.06 ns margin and into bank 7 at
+0.064 ns with the new one. Both limits now come from banks that are
clocked after the flops around them, and an earlier bank clock would help
on both sides.

Flat hold from the partitions' outputs fell from +0.191 to +0.128 ns,
since those paths lost the global-route padding too. They still clear the
0.1 ns margin.

Checks run and not run
----------------------

Sign-off of ``route-t3`` was run in parts. ``--only timing`` and
``--only layout,logic,decks`` passed slack, clocks, electrical, sdc,
constrained, exceptions, corners, parasitics, placement, macros, grid,
routing, antenna, power, ir, equiv, rtl, structure, crossings and size::

   PASS  slack        45 of 45 items passed, 88 s
   PASS  clocks       16 of 16 items passed, 142 s
   PASS  routing      6 of 6 items passed, 325 s
   PASS  rtl          7 of 7 items passed, 408 s
   figures: period_ns=8.68 setup_slack_ns=0.80971 hold_slack_ns=0.064077 timed_endpoints=37549

That run's ``drc`` and ``lvs`` failed because the partition's passed
sign-off run was not yet in this build folder. DRC then looked inside the
partitions and reported 4,096 ``metal1_pin`` off-grid markers, 1,024 in
each partition's outline, and LVS asked for the partition's own run. The
partition's own run passes DRC with its SRAMs as black boxes, so these
markers were not traced further. With that
run in place, ``--only drc,lvs`` treats the partition as a black box, as
in the whole run of ``route-t2``, and both pass::

   PASS  lvs          11 of 11 items passed, 738 s
   PASS  drc          3 of 3 items passed, 2287 s

No whole sign-off run was made, so ``record``, ``levels`` and the
function checks (bench, coverage, mutants, simulation of the netlists)
were not run on ``route-t3``. The scan shift and four-state reset runs
read the placed netlists, which ``route-t3`` shares with ``route-t2``, and
the pins did not move. The strict antenna deck was not run on the new
GDS. The README and ``runs/signoff.csv`` give ``route-t2``, the released top.
