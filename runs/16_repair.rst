Repair of the released function
================================

Release 1.4 repairs four faults of the released function (the RTL frozen
at ``92e4d5f`` with both squelch patches, which the 128 MHz grade builds
too) and lays both levels out again from the repaired RTL in release 1.2's
floorplans. Runs:

.. list-table::
   :header-rows: 1

   * - run
     - what
     - verdict
   * - ``repair-x1``
     - both levels laid out from the RTL with both squelch patches merged,
       before any repair, first at the area's own outline and then at
       release 1.2's; ``--only slack,clocks,electrical`` on both
     - both floorplans equal release 1.2's; slack passes at both levels
   * - ``repair-x2``
     - the same with the loop filter, squelch and reset repairs, and
       ``--only lock,design,rtl,structure,crossings,equiv,gatesim,size``
     - all pass but ``gatesim``, whose expected outputs were still the old
       model's
   * - ``repair-p1``
     - ``signoff/str_partition.toml`` with ``--record``
     - SIGNOFF PASS
   * - ``repair-t1``
     - ``signoff/str_top.toml`` with ``--record``, with ``repair-p1``'s
       partition views
     - SIGNOFF PASS
   * - ``flat-repair-1``
     - ``make flat-timing`` on both levels' sign-off netlists and parasitics
     - PASS in both modes at both corners: setup +0.255 ns, hold +0.114 ns in functional mode
   * - ``clean-8``, ``clean-9``
     - ``make signoff`` from fresh clones of ``1d2b72a`` and ``989ccb8``
     - fails (the bench was not written), then exit 0 (Clean sign-off)

The faults
----------

*Loop filter.* The specification's loop filter shifted the error term with
``>>>``, which rounds towards minus infinity. The Gardner error of random
data spreads far wider than ``2^ki``, so ``es >>> ki`` averaged half a unit
below ``es / 2^ki``, the integrator lost about 0.5 per symbol, and the loop
could hold it only with a standing error of about ``+2^(ki-1)``. The
detector's gain goes with the square of the amplitude, so the standing
timing offset grew as a carrier got weaker. Both gain terms are now
``(es + 2^(k-1)) >>> k`` for ``k > 0`` in the specification, the model and
``str_loop_filter``; the rounding bit enters the integrator and rate sums
as a carry. The Gardner error's own ``>>> 12`` stays a floor: with it
rounded too, the model's mean error moved from -0.14 to -0.47 (in units of
4,096) and the settled offset from +0.009 to +0.026 samples.

Reference model, C = 6, kp 0, ki 5, noiseless raised-cosine bursts of
roll-off 0.35 at two samples a symbol, random timing offsets:

.. list-table::
   :header-rows: 1

   * - bursts
     - wrong decisions after symbol 150, floor
     - mean offset, floor
     - wrong, rounded
     - mean offset, rounded
   * - QPSK at +-300 per axis, 8 bursts a seed
     - 1,878 of 22,144 (8 seeds)
     - -0.188 samples
     - 0 of 55,200 (20 seeds)
     - +0.009 samples
   * - case ``weak_qpsk``
     - 224 of 2,787
     - -0.182
     - 0 of 2,779
     - +0.004
   * - 8PSK at 500 per axis
     - 1,809 of 11,046
     - -0.414
     - 0 of 11,040
     - +0.009

On the RTL with the floor shifts the new case fails in the bench::

   BENCH FAIL: symbol mismatch: got carrier 3 soft 001514 first 0, expected carrier 3 soft 001414 first 0 [... symbol 95 ...]

*Squelch release.* The release patch released a squelched carrier only at
or below half the threshold (``squelched_next = update_squelched &&
above_half``), against the requirements' rule. It is released now by the
first on-time symbol whose ``|rate|`` is not above the threshold. The new
case ``squelch_release_between`` releases carrier 14 (threshold 100,
length 2) at a rate of -82; with the half-threshold rule restored it
fails::

   BENCH FAIL: read in traffic: word 533 read 00000001, expected 00000000

The release rule's hand-written mutants were written again for the new
rule (eleven, all caught; ``flow/mutants.mk``). One, ``run_wraps``,
survived until the case ``squelch_run_limit`` drove a run to 255, which no
case reached after the loop's rounding changed the rates.

*Register port.* ``str_reg_port`` cleared ``pending`` and
``request_seen`` through the register domain's asynchronously asserted
reset, and ``launch``, formed from them, enabled ``cross_request`` and the
43 held request flops, which only the ``clk_reg`` copy of ``rst_n``
cleared; an ``rst_reg_n`` a few tens of picoseconds before the edge could
start a request with the held fields half old and half new. With
``rst_n``, ``finish`` fell through the sample reset's copy while
``held_rdata`` cleared through the sample domain's own reset, so
``reg_ack`` could rise with cleared or mixed data. The host state is now
cleared by a copy of ``rst_reg_n`` that asserts at ``clk_reg`` edges, the
crossing request by such a copy of ``rst_n``, the held fields and
``held_rdata`` have no reset, and ``reg_ack`` and ``cross_request`` are the
only flops that sample an asynchronously asserted reset, each a single
decision whose data are whole either way. A second change stops an access
from launching in the first ``clk_reg`` cycles of ``rst_reg_n``: a
monitored run of the bench's ``rst_reg`` test had shown three such
launches, one a write of 0xdc226a59 to the read-only word 822.

*Response table.* The single-port macro's enables, address and data were
formed combinationally from flops that ``rst_n`` clears asynchronously (the
regenerator's J+8 and J+9 stages and its address, the relay's waiting
access), so an assertion could move the address late in a cycle with a
write enabled. A copy of ``rst_n`` that asserts at ``clk`` edges now clears
the regenerator's read enables (new flops from J+7, the same read timing),
its table address and the waiting access, and the held request has no
reset. A waiting write is carried out whole or dropped, and the top
launches it again after the reset.

The reset-race bench (``tests/reset_race``, *Verification*, Reset races)
runs the top in lanes that differ only in where a reset lands against one
edge. On the RTL before the repair all three cases failed, for example::

   reset race launch: FAIL. lane 1 (reset before E): cross_request 0 held_write 1 held_addr 516 held_wdata 0x00030064 at E, against cross_request 1 held_write 0 held_addr 769 held_wdata 0x00000000 in lane 0
   reset race finish: FAIL. lane 2 (the sample domain's reset before E): reg_ack at 1453.137 ns with ORDER_ERRORS 0x00000000, which is 0x00000005 until the reset
   reset race table_write: FAIL. lane 3 (the regenerator's table read before E): u_part3.u_response_table.u_memory takes write at 0x0a, mask 0xffffffff00000000, data 0x1234567900000000 at E, against read at 0x00 in lane 0

and on the repaired RTL::

   reset race launch: PASS. 13 checks, cross_request at E by lane: 1 0
   reset race finish: PASS. 25 checks, reg_ack at E by lane: 1 0 1 0 0, inputs changed by the forced groups of lanes 2 and 3: 1 1
   reset race table_write: PASS. 75 checks, inputs changed by the forced groups of lanes 2 and 3: 0 3

Five fault patches, each restoring one defect, are all caught (``make
reset-race-faults``). The bench was refined once the repair had landed:
its first version failed on any difference between lanes, the two
intended decisions among them, and forced nets that the repair had moved
onto flops without an asynchronous reset.

Layout
------

The squelch and its release are merged into ``rtl/``, and ``str_partition``
and ``str_top`` are synthesized and laid out from it with release 1.2's
flow and settings. Laid out at the area's own outline, the partition's die
grew to 1,701.12 x 850.50 um for the squelch's cells; the settings now fix
release 1.2's outline (1,685.76 x 842.94 um) and spine (262 rows), and
``make check-released-floorplan`` holds both floorplans to release 1.2's,
which the new ``--write-reference`` of ``scripts/same_floorplan.py`` wrote
from commit ``41eb8ac``'s floorplans into ``tests/cases/released_floorplan``.
The partition then starts at 53.0% against the plan's 52%::

   floorplan: cells 478958 um2, macros 243831 um2, die 1685.76 x 842.94 um, core 1662.72 x 820.26 um, utilization 53.0%

The partition's worst path is the Gardner detector's product
(``u_gardner.left_i[2]`` to ``u_gardner.error_shifted[16]``, +0.256 ns),
logic that the repair did not change; release 1.2's partition had +0.404
ns. The top's worst setup path is the symbol link's ``sym_ready`` input into
the merge's output register (+0.711 ns), then the banks' reads (+0.820 ns,
bank 2); its worst hold is inside the timing estimator (+0.114 ns). Flat
timing of both levels gives +0.255 ns of setup (the partition's Gardner
path) and +0.114 ns of hold, with the partitions' clocks at most 0.190 ns
from the top's registers at the slow corner::

   flat_timing func slow_1p08V_125C setup 0.255 ns tns 0.000 ns hold 0.182 ns
   flat_timing func fast_1p32V_m40C setup 3.044 ns tns 0.000 ns hold 0.114 ns

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 partition (``release-p2``)
     - ``repair-p1``
     - release 1.2 top (``release-t1``)
     - ``repair-t1``
   * - setup, slow corner (ns)
     - +0.404
     - +0.256
     - +0.956
     - +0.711
   * - hold, fast corner (ns)
     - +0.115
     - +0.120
     - +0.103
     - +0.114
   * - power (mW)
     - 22.9
     - 22.9
     - 134.2
     - 135.1
   * - synthesized cells
     - 28,434
     - 28,651
     - 28,123
     - 28,190
   * - cell area (um2)
     - 532,608
     - 535,841
     - 660,420
     - 663,420
   * - wire length (mm)
     - 1,859
     - 1,687
     - 3,681
     - 3,545
   * - clock latency and skew (ns)
     - as ``spare-p1``
     - 1.167, 0.082
     - as ``spare-t1``
     - 2.356, 0.189
   * - bench cycles per symbol
     - 2.0003
     - 2.0006
     - 2.0003
     - 2.0006

The bench's cycles per symbol moved from 2.0003 to 2.0006 on the
regenerated ``workload`` case, whose expected symbols follow the rounded
loop; the cause within the case was not looked into.

Coverage and mutants in the two sign-off runs:

.. list-table::
   :header-rows: 1

   * - figure
     - ``repair-p1``
     - ``repair-t1``
   * - lines covered
     - 99.7% (781 of 783)
     - 99.8% (1,316 of 1,318)
   * - branches covered
     - 99.0% (299 of 302)
     - 99.2% (493 of 497)
   * - mutants caught, all modules
     - 28 of 30
     - 30 of 30
   * - mutants caught, control logic
     - 20 of 20
     - 20 of 20

The partition's two survivors are the ones listed before (*Verification*,
Surviving mutants): the skirt queue's unused entry and a constant of the
squelch's rate clamp.

Own checks on the new layouts: ``make own-checks`` (scan shift through
the partition's 4 chains of 975 and 976 flops and the top's 20, four-state
reset, the pin table, both floorplan checks) and ``make own-checks-faults``
pass, ``make check-released-floorplan`` passes at both levels, ``make
flat-timing-fault`` fails on both of its inputs as it must, and the strict
antenna deck finds 0 markers on the assembled GDS. ``make test`` passed on
the integrated tree: both levels' lock, design, bench (12 runs at each level),
coverage and mutants, the Python tests, the release mutants, the reset-race
cases and their faults, and the register-latency bench and its failing
input.

Not checked
-----------

The shortest reset of two ``clk_reg`` cycles and the register port's
latency bound rest on the RTL's structure; no simulation shows a
synchronizer capturing a cycle late. The reset-race bench compares one
edge a case. The 128 MHz grade was not laid out again and carries the old
function.

Clean sign-off
--------------

``make signoff`` from a fresh clone beside the working checkout, so that
the lock was compared, in an empty build folder:

* ``clean-8``, commit ``1d2b72a``: ``str_partition`` ended SIGNOFF FAIL on
  ``design`` (``there is no file build/bench/tb/str_tb.sv``) and on every
  check that runs the bench, because only ``make test`` and ``make lint``
  wrote the patched bench. It was stopped in the top's run. Commit
  ``9d2accb`` puts ``bench-src`` first in ``make signoff``.
* ``clean-9``, commit ``989ccb8``: exit 0 after 1 h 25 min (04:39 to
  06:04 UTC). Both levels ended SIGNOFF PASS with every recorded figure
  equal to ``runs/signoff.csv``, the synthesized netlists and both final
  DEF and GDS files byte for byte as in ``repair-p1`` and ``repair-t1``.
  The own checks and their failing inputs, both floorplans against release
  1.2's, flat timing (+0.255 / +0.114 ns) with its failing inputs, the
  strict antenna deck (0 markers over 31 rules) and the hand-off (31
  views, each with the same SHA-256 as the recorded hand-off's MANIFEST)
  with its thirteen failing inputs passed.

CI (``.ci/run``) passed on a fresh clone of commit ``989ccb8`` with an
empty ``HOME`` in 823 s (13 min 43 s), while ``clean-9`` shared the
machine.
