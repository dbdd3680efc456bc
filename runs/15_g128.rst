128 MHz grade
=============

Release 1.3's grade: the released function (the RTL frozen at
``92e4d5f`` with both squelch patches) synthesized and laid out again at
both levels for a sample clock of 7.8125 ns, in the released outlines,
pins and macro places, as the plan's 128 MHz grade section describes.
Both levels sign off and flat timing passes. Runs:

.. list-table::
   :header-rows: 1

   * - run
     - what
     - verdict
   * - ``g128-x0``
     - flat timing of release 1.2's pair (``release-p2``, ``release-t1``)
       with only the period cut to 7.8125 ns; a reading, not a layout
     - worst setup -0.46 ns; the classes below
   * - ``g128-x1`` to ``g128-x4``
     - the grade's first builds and their sign-off runs, not recorded
       (Trials below)
     - each named the next change
   * - ``g128-p1``
     - ``signoff/str_partition_g128.toml``, the build with the review's
       fixes (commit ``afea4c4``)
     - SIGNOFF PASS, recorded
   * - ``g128-t1``
     - ``signoff/str_top_g128.toml``, with ``g128-p1``'s partition views
     - SIGNOFF PASS, recorded
   * - ``flat-g128-1``
     - ``make flat-timing-g128`` on both levels' sign-off netlists and
       parasitics
     - PASS in both modes at both corners
   * - ``clean-7``
     - ``make signoff`` from a fresh clone of release 1.3 beside the
       lock, in an empty build folder
     - see Clean sign-off

What limited the released layout
--------------------------------

``g128-x0`` timed release 1.2's pair flat at 7.8125 ns, with the
released layouts and parasitics and nothing else changed. The worst path
of each class at the slow corner:

.. list-table::
   :header-rows: 1

   * - class
     - worst setup slack (ns)
     - where
   * - register relay
     - -0.46
     - ``rr_rdata``, the partition's read-back mux to its port flops
   * - squelch
     - -0.29
     - the compare into the ``run`` registers
   * - Farrow to Gardner datapath
     - -0.12
     - ``u_gardner.left_i`` into the product
   * - two-port read, skirt buffer
     - 0.00
     - through ``rebuffer149`` to a flop 0.12 ns ahead of the macro's clock
   * - two-port read, banks
     - +0.089
     - bank 6
   * - response table read
     - +1.32
     -
   * - memories' own inputs
     - +2.79 (banks), +1.83 (skirt buffer), +3.65 (response table)
     -

Every class but the memories' inputs and the response table lost
0.87 ns, the cut in the period, so the binding paths are the ones that
had under 0.9 ns at 115.2 MHz. The plan's aims per class come from this
table.

Trials
------

Each build below was judged at global route and on extracted wires in
the flow, then by a sign-off run; none of those sign-off runs was
recorded, since each build was replaced. The figures are the flow's log
lines and the sign-off runs' summaries of those builds.

.. list-table::
   :header-rows: 1

   * - trial
     - build
     - result
     - what it showed, and the change it led to
   * - ``g128-x1``
     - grade constraints, memory rules in place (capture flops at the
       data pins, memories a leaf ahead), synthesis at the default effort
     - worst setup -0.005 ns on extracted wires in the flow; sign-off
       setup +0.089 ns, hold +0.114 ns
     - the Gardner's product path (``u_gardner.left_q`` to
       ``error_shifted`` and ``addend``, some 30 gates) binds: the
       partition's synthesis was moved to the tool's high effort
   * - ``g128-x2``
     - synthesis at high effort; the top's flow under its overlay
     - worst setup at placement -1.109 -> -0.659 ns; on extracted wires
       +0.234 ns; sign-off +0.249 / +0.112 ns. The top's first sign-off
       failed ``electrical`` (three clock buffers driving 9) and ``sdc``
       (``scan_in[19]``, ``scan_out[19]``)
     - moving a bank's two clock pins onto its flops' leaf net broke the
       fanout limit of 8; chain 19's ports were budgeted as 40% of
       ``clk_reg``. Review rows GR-1 and GR-2
   * - ``g128-x3``
     - chains of buffers and inverter pairs taken out on read data nets;
       the clock move climbs the tree within the fanout limit
     - the partition's slow view -0.089 ns at ``rr_rdata``, a ``nand4_1``
       driving 76 fF; the flow's routed repair had read +0.341 ns there
     - the routed repair timed wires at the extraction's nominal
       capacitance, sign-off at the slow corner's 1.12 times it; the
       repair was given that share (``routed_fill_share`` 0.012, which
       the hook puts ten times on the wires' capacitance)
   * - ``g128-x4``
     - the routed repair at the slow corner's wire capacitance
     - the partition's slow view +0.380 ns
     - committed; then reviewed (*Design review*, 128 MHz grade review)
   * - review fixes
     - the response table keeps its own leaf; the place hook and the
       clock move fail on a read pin with more than its flop or a net
       over the fanout limit; the memory-read check holds flops within
       50 um and each memory's inputs to 1 ns
     - ``g128-p1``, ``g128-t1``
     - signed off

Nothing was swept. Synthesis effort was chosen once from the product
path's gate count, and the fill share is the slow corner's capacitance
scale, not a tuned figure.

Memory reads as built
---------------------

The plan's three memory rules, as the layout logs of the recorded build
print them (``3_place.log`` and ``4_cts.log`` of each level):

.. list-table::
   :header-rows: 1

   * - level
     - capture flops at the data pins
     - cells taken out of read data wires
     - clock pins moved ahead
   * - partition
     - 96 (skirt buffer 32, response table 64)
     - 84 buffers and inverters
     - skirt buffer ``A_CLK`` and ``B_CLK`` from their own leaf to
       ``clknet_4_10_0_clk``, two levels above their flops' leaves; the
       response table keeps its leaf (GR-5)
   * - top
     - 256 (eight banks of 32)
     - none
     - all 16 bank clock pins: banks 0, 2 and 3 two levels above their
       flops' leaves, bank 1 three, banks 4 to 7 one

``make check-macro-reads-g128`` on the sign-off runs' layouts and
parasitics (in ``clean-7``; the same layouts as ``g128-p1`` and
``g128-t1``) passes at both levels. Clock arrivals are the midpoints of
early and late:

.. list-table::
   :header-rows: 1

   * - memory
     - worst read (ns)
     - flops from their pins (um, at most)
     - memory ahead of its earliest capture flop, slow / fast (ns)
     - own inputs' worst setup (ns)
   * - skirt buffer
     - +0.604
     - 26.7
     - 0.387 / 0.150
     - +1.862 (``A_MEN``)
   * - response table (own leaf)
     - +1.679
     - 45.2
     - 0.002 / 0.004
     - +3.730
   * - banks 0 to 3
     - +0.561 to +0.618
     - 9.7 to 14.8
     - 0.329 to 0.488 / 0.135 to 0.212
     - +2.422 to +3.474
   * - banks 4 to 7
     - +0.264 to +0.371
     - 10.9 to 14.0
     - 0.131 to 0.171 / 0.040 to 0.080
     - +2.693 to +3.763

Banks 4 to 7, moved one level, lead by least and keep least; bank 6's
+0.264 ns is the top's worst path. Its failing input, release 1.2's
partition, fails with 83 misses in its two memories, on buffered reads and
flops up to 166.1 um from their pins (``make macro-reads-fault``).

Worst path of each class
------------------------

``make path-classes`` times each level of the grade pair and of release
1.2's pair on the sign-off runs' layouts and parasitics (run ``clean-7``'s
build, the same layouts as ``g128-p1``, ``g128-t1``, ``release-p2`` and
``release-t1``) in the flow's timer, and writes the worst path of each
class to ``build/path_classes``. Setup is at the slow corner, hold at the
fast one. The clock arrivals are those that the path takes, at the
launching pin and at the capturing one, with the 5% late and early
derates on the clock tree; the memory-read check compares the midpoints
of early and late, and so reads a memory ahead where the path's own pair
of arrivals shows it behind (bank 6 below). "port" stands for a path's end at a
port. Release 1.2 is timed at its
own period, 8.68 ns, so its slack is 0.87 ns larger for the same delays.

.. list-table::
   :header-rows: 1

   * - class
     - grade, setup (ns)
     - clocks, launch / capture (ns)
     - release 1.2 at 8.68 ns (ns)
     - plan's aim (ns)
   * - two-port read, skirt buffer
     - +0.604, ``B_DOUT[8]`` to ``read_data[8]``
     - 0.770 / 1.049
     - +0.867 (1.194 / 1.078)
     - +0.10
   * - two-port read, banks (top)
     - +0.264, bank 6, ``B_DOUT[0]`` to ``read_data[0]``
     - 1.900 / 1.768
     - +0.957, bank 6 (2.012 / 1.741)
     - +0.10
   * - response table read
     - +1.679
     - 1.161 / 1.056
     - +2.186 (1.211 / 1.113)
     - +1.0
   * - skirt buffer's own inputs
     - +1.862 (``A_MEN``)
     - 1.206 / 0.681
     - +2.701
     - +1.0
   * - response table's own inputs
     - +3.730
     - 1.193 / 1.025
     - +4.514
     - +1.0
   * - banks' own inputs (top)
     - +2.422
     - 2.108 / 1.388
     - +3.660
     - +1.0
   * - Gardner detector (the Farrow-to-Gardner product)
     - +0.430, ``u_gardner.left_q[2]`` to ``error_shifted[8]``
     - 1.201 / 1.053
     - +0.749
     - +0.15
   * - Farrow interpolator
     - +0.420, from the reset port
     - port / 1.023
     - +0.831
     - +0.15
   * - loop filter
     - +0.587
     - 1.188 / 1.053
     - +1.280
     -
   * - register relay (``rr_rdata``)
     - +0.205, ``request_address[0]`` to ``rr_rdata[11]``
     - 1.162 / 1.030
     - +0.403
     - +0.10
   * - squelch
     - +0.580, from the reset port
     - port / 1.069
     - +0.574
     -
   * - partition inputs
     - +0.369, ``rst_n``
     - port / 1.025
     - +0.831
     - +0.10
   * - partition outputs
     - +1.303
     - 1.193 / port
     - +1.490
     - +0.10
   * - top into the partitions
     - +0.621, the reset synchronizer to ``u_part2/rst_n``
     - 2.094 / 0.811
     - +1.684
     - +0.10
   * - top out of the partitions
     - +1.018, ``u_part0/scan_out[3]``
     - 1.007 / port
     - +1.036
     - +0.10
   * - timing estimator (top)
     - +0.425
     - 2.098 / 1.801
     - +0.957
     -
   * - sample input, symbol output, register port (top)
     - +1.217, +1.332, +9.629
     -
     - +1.330, +1.935, +9.639
     - the specification's budgets

The thinnest hold of each level is into a memory's own inputs in the
partition, +0.071 ns (``request_data[7]`` to the response table's
``A_DIN[39]``, sign-off +0.072 ns), and in the top's timing estimator,
+0.112 ns (sign-off +0.112 ns). Read hold keeps at least 2.095 ns
(skirt buffer) and 1.980 ns (banks), since a read takes the memory's
access at the fast corner. Every class meets the plan's aim. The two-port
reads, which bound the grade, keep +0.604 and +0.264 ns, where the plan's arithmetic gives
about 0.25 ns with the memory and its flops clocked together, and the partition's worst path is now the register relay, as it
was the first to miss at the grade's period (``g128-x0``). The flow's
timer reads the grade partition's worst setup as +0.205 ns, sign-off as
+0.209 ns.

Before and after
----------------

Sign-off figures of release 1.2's pair (``release-p2``, ``release-t1``) and
the grade pair (``g128-p1``, ``g128-t1``), as ``scripts/run_table.py``
writes them from the runs' reports (``clean-7``'s reports, whose figures
equal the recorded ones in ``signoff.csv``). Sign-off's utilization of the top is
its cells and macros, the banks and partitions among them (6.89 mm2),
over its core (3.34 mm2), so it exceeds 100%; the spine's own figure is
in the floorplan logs (52.7% at the start, 54.5% placed).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 partition
     - grade partition
     - release 1.2 top
     - grade top
   * - setup slack, slow corner (ns)
     - +0.404
     - +0.209
     - +0.956
     - +0.264
   * - hold slack, fast corner (ns)
     - +0.115
     - +0.072
     - +0.103
     - +0.112
   * - sample clock period (ns)
     - 8.68
     - 7.8125
     - 8.68
     - 7.8125
   * - power (mW)
     - 22.9
     - 25.2
     - 134.2
     - 148.2
   * - placed cells
     - 34,699
     - 33,929
     - 39,581
     - 39,914
   * - cell area (um2)
     - 532,608
     - 530,293
     - 660,420
     - 663,526
   * - utilization (%)
     - 56.9
     - 56.8
     - 225.8
     - 225.9
   * - wire length (mm)
     - 1,859
     - 1,699
     - 3,681
     - 3,591
   * - clock insertion delay, slow corner (ns)
     - 1.189
     - 1.120
     - 1.894
     - 1.939
   * - clock skew (ns)
     - 0.122
     - 0.102
     - 0.168
     - 0.231

The release 1.2 top's column comes from ``str_top_release``'s run again
in ``clean-7``'s build (Clean sign-off below), whose figures equal the
recorded ones. The grade's cells and area are within 1% of release 1.2's,
its wire is 9% shorter at the partition, and it takes 10% more power at
the partition and the block, about the ratio of the clocks (10/9).

Flat timing
-----------

``make flat-timing-g128`` times both levels of the grade pair flat, the
top's netlist with each partition's netlist and parasitics in place, from
sign-off's netlists and parasitics, at the grade's period with the
grade's functional constraints. Run ``flat-g128-1``; the figures below are
from its repeat in ``clean-7`` on the same layouts:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ns)
     - hold (ns)
     - clock at the top's registers and the partitions' (ns)
   * - func, slow
     - +0.205
     - +0.324
     - 2.080; 2.090, 2.044, 2.042, 2.073 (largest offset 0.038)
   * - func, fast
     - +2.306
     - +0.071
     - 0.936; 0.947, 0.956, 0.958, 0.968 (largest offset 0.032)
   * - shift, slow
     - +9.301
     - +0.324
     - as func
   * - shift, fast
     - +13.173
     - +0.071
     - as func

Across the partition ports the worst flat setup is +0.625 ns into a
partition and +1.012 ns out of one, and hold +0.178 ns (shift) and
+0.200 ns. The worst flat setup is the partition's own register relay
path (+0.205 ns alone), and the worst flat hold the partition's own
+0.071 ns. Its failing inputs fail as they must: the clock cut to half
the grade's period fails on setup, and a partition whose clock arrives
late fails on the clock offset (``make flat-timing-fault-g128``).

Clean sign-off
--------------

Run ``clean-7``: ``make signoff`` from a fresh clone of commit
``fbed981`` beside the lock, in an empty build folder, started at 14:35
UTC. An earlier attempt on the same commit was ended by a stop of the
machine and left nothing to read.

* Layout stages, every level from RTL to GDS, the ECOs and the grade:
  27 minutes. The grade's log lines equal those quoted above.
* The five partition runs side by side, 68 minutes: ``str_partition``,
  ``str_partition_eco``, ``str_partition_release`` and
  ``str_partition_g128`` SIGNOFF PASS, ``str_partition_metal`` SIGNOFF
  OPEN on ``slack`` and ``clocks``, its rows of ``signoff/pending``.
* The five top runs side by side: ``str_top``, ``str_top_eco`` and
  ``str_top_g128`` SIGNOFF PASS, ``str_top_metal`` SIGNOFF OPEN on
  ``slack`` and ``levels``, its rows. ``str_top_release`` was killed by the
  kernel's out-of-memory killer (``oom_kill 1`` in ``/proc/vmstat``) in
  its DRC, after 25 checks had passed, at a time when the other top runs
  were in theirs; it left no verdict, and the target counts it as failed.
  Run again alone in the same build with its own output folder
  (``signoff run -j 3 --out build/signoff_rerun/str_top_release``), it
  ended SIGNOFF PASS (32 passed) after 110 minutes, beside the own checks.
* Every figure of the nine reports and of the run again equals
  ``signoff.csv``, the grade pair's included.
* Own checks: on the release pair, scan shift, reset, pin table,
  floorplans, re-assembly and the release ECO's checks pass with their
  failing inputs; flat timing on the release pair passes as
  ``flat-release-1`` (+0.403 / +0.079 ns); the strict antenna deck finds
  0 markers over 31 rules on its GDS; the metal-only pair's wire, cone and
  mask checks and the squelch ECO's wire check pass with their failing
  inputs. On the grade pair, scan shift (4 and 20 chains), reset, the pin
  table, both floorplans against the released ones, the memory reads,
  their failing inputs, flat timing (above) and its failing inputs pass,
  and the strict antenna deck finds 0 markers over 31 rules on the
  grade's top GDS.
* The hand-off: release 1.2's views were built and checked, 31 listed in
  ``build/handoff/MANIFEST``, each SDC checked at its own corner. The
  grade's views were being built, its top's parasitics and the
  partition's SDC files at the slow and typical corners written and
  checked (all names match; partition setup +0.185 ns in ``func`` at the
  slow corner), when the run was stopped, before its end. The grade's
  remaining views and both releases' failing inputs were not reached, and
  the run has no exit status. The grade's hand-off was
  last run to its end on a build before the review's fixes (the
  integration notes say which of its figures come from that build).

``make signoff`` on this commit therefore fails, as it must with a run
that has no verdict. Commit ``1077947`` runs the tops at most three at
once (``scripts/signoff_group.py``, with tests that a killed run without a
verdict fails the group). A memory log taken every 10 s from 17:56 on read
at most 5.0 GB for one top run's sign-off process, 3.8 GB for one DRC
deck, and 14.2 GB in use on the whole machine while the run again was in
its DRC beside the own checks; the peak of five top runs at once was not
measured, and nor has that of three. A clean ``make signoff`` of ``1077947`` is still to be
run.

What was not checked
--------------------

* The path classes are read with the flow's timer, both corners loaded in
  one session, on sign-off's parasitics; sign-off's own worst slacks are
  given beside them, and they differ by 0.004 ns in the partition.
* Each two-port memory's clock net is chosen by the tree's structure, not
  by measured arrival (GR-3, fixed in part); the memory-read check
  measures the result.
* The grade's partition is not timed in release 1.2's top, nor release
  1.2's in the grade's: they are not interchangeable, and the integration
  notes say so.
* No new bench run was made for the grade: its bench is the release
  pair's, and sign-off ran the locked bench on both grade levels.
