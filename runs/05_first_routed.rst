First routed pass of both levels
================================

Runs ``route-p1`` and ``route-t1``: clock tree, timing repair at both
corners, global and detailed routing, antenna repair, fill and GDS, at
``CARRIERS`` = 6, followed by the sign-off command (whole run on the
partition, ``--only timing`` and ``--only layout`` at the top) and flat
timing across both levels.

.. list-table::
   :header-rows: 1

   * - figure
     - partition (whole run)
     - top (timing, layout)
   * - setup, func, slow (ns)
     - +0.762
     - +0.835
   * - hold, fast (ns)
     - +0.069
     - +0.063
   * - clock latency / skew (ns)
     - 1.22 / 0.108
     - port skew 0.064
   * - DRC
     - 0 (router and kit deck)
     - 0 (router); kit deck not run
   * - IR drop
     - 0.039% (limit 1.5%)
     - 0.078% VDD, an estimate (partitions by their views)
   * - power (mW)
     - 21.4
     - 43.2, an estimate
   * - verdict
     - SIGNOFF OPEN, only ``record`` open
     - checks run pass; decks, logic and levels not run

The first routed partition missed hold by 0.068 ns into the response
table's ``A_DIN`` (the SRAM's hold time is 0.37 ns): the estimate at the
clock tree was 0.16 ns optimistic, the one at global route matched
extraction, so hold is now repaired again at global route. The kit deck
showed 2 markers of rule M1.e under the skirt buffer, where Metal1 signal
wires ran 0.21 um from the SRAM's Metal1; signal routing now starts at
Metal2. At the top, hold on extracted wires was +0.024 ns and a hold repair
on the routed database brought it to +0.063 ns.

Flat timing (``make flat-timing`` on the sign-off runs' netlists and
parasitics)::

   flat_timing func slow_1p08V_125C setup 0.741 ns tns 0.000 ns hold 0.209 ns
   flat_timing func fast_1p32V_m40C setup 3.122 ns tns 0.000 ns hold -0.005 ns
   flat_timing shift slow_1p08V_125C setup 7.952 ns tns 0.000 ns hold 0.209 ns
   flat_timing shift fast_1p32V_m40C setup 12.815 ns tns 0.000 ns hold -0.005 ns

The hold miss is ``scan_in[16]`` into the top's first chain flop. The port's
delay counts from the mean clock arrival, which flat timing takes over the
partitions' registers too; their clocks arrive earlier than the top's. It
is left for a scripted ECO on the routed top.

The scan shift simulation through all 20 chains and the four-state reset
run pass on both final netlists.
