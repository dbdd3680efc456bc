First placement of both levels
==============================

Runs ``place-p1`` and ``place-t1``: floorplan, scan swap and stitching,
grid and timing-driven global placement at ``CARRIERS`` = 8, on the
netlists of ``synth-1``. Slack is at the slow corner with 5% derate and
0.26 ns uncertainty, clocks ideal.

Partition
---------

The outline came out at 1,784.16 x 892.08 um (core 1,761.12 x 869.40 um),
2:1, at 51.7% starting utilization, against the 1,410 x 705 um estimate.
The four chains held 1,129 to 1,130 flops each, and global routing showed
no overflow (116% at the worst spot, between the ECO region and the skirt
buffer).

Worst slack was -0.580 ns, TNS -11.2 ns over 57 endpoints::

   job_pipe[12] -> u_gardner.error_scaled     -0.58 ns, 46 stages
   u_regenerator.taps_upper -> queue           -0.27 ns, 31 stages
   rst_n -> RESET_B (recovery)                 -0.28 ns, 17 stages

The Gardner error took the subtraction, two 15 x 14 products, the sum and
the saturation in one cycle, and the skirt scaler a full multiply after the
decision. Both were re-pipelined inside the fixed job schedule.

Top
---

With the partitions at their measured size and the top's own cells at
544,094 um2, the die came out at 3,598.32 x 2,751.84 um and the spine at
3,598.32 x 967.68 um, at 52.9% at the floorplan. Channels were 30 um, the
crossing gaps 40 um.

Worst slack was -0.913 ns (TNS -239 ns), all of it on recovery paths from
``test_mode`` through the reset bypass to the estimator's registers. The
layout copy of the constraints left ``test_mode`` free; in functional mode
it is held at 0 and these paths do not exist. Functional ``clk`` setup had
+0.351 ns (bank 1 read data into its capture flop).

The banks of the upper row did not lie under the partitions' read pins:
the partition packed its pins from the west end, so banks 1, 3, 7 and 5
ended about 500 um from the pins that read them. The partition's pin
groups were then spread to sit over their banks.
