============
Verification
============

The reference model in ``model/str_model.py`` is written from the
specification and reproduces the design cycle by cycle at the level of
jobs, memory ports, queues and link transfers. ``model/gen_cases.py``
turns scenarios into the cases in ``tests/cases/`` (stimulus, register
setup, expected symbols in output order, register reads afterwards), and
``tests/test_model.py`` holds unit tests of its arithmetic and a small
end-to-end run at six carriers.

The testbench ``tb/str_tb.sv`` was written from the specification and the
interface alone, and its squelch and release patches
(``eco/02_squelch_bench.patch``, ``eco/03_release_bench.patch``) by someone
other than the RTL's author. ``make bench-src`` applies both to a copy in
``build/bench``, and that bench runs on ``rtl/`` through the sign-off
configurations ``str_partition`` and ``str_top``. It drives the top, checks
every symbol bit for bit and in order, checks the register handshake's
rules and the port rules, and ends each run with ``BENCH PASS`` or
``BENCH FAIL``. Every run has a watchdog.

Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - what it shows
   * - ``workload``
     - every carrier active with skirts on; prints ``FIGURE
       cycles_per_symbol`` over its sustained window and gives the activity
       for power
   * - ``backpressure``
     - long and random stalls of ``sym_ready``; carriers fall behind, stop
       tracking and catch up; bursts restart into a stall
   * - ``regmap``
     - every global and per-carrier register, both halves of all 256
       table entries written and read back during traffic (DR-4), table
       reads from each partition, reserved words
   * - ``neighbors``
     - a burst starting between two tracking neighbors, back-to-back
       bursts, an idle carrier beside an active one (DR-3, DR-6, R2-4)
   * - ``allstart``
     - every carrier starts in one round at the 64-sample window (DR-2,
       DR-3, R2-3)
   * - ``slip``
     - neighbors at different symbol rates, so aimed positions collide
       (DR-5)
   * - ``misorder``
     - an early and a missing ``smp_first``; ``ORDER_ERRORS``
   * - ``overrun``
     - a stall long enough to drop bursts behind the writer, at the
       shortest estimator window
   * - ``rst_n``
     - the sample-domain reset in mid-traffic with a register read and a
       write in flight, and an access right after it ends (DR-7); then in
       mid-squelch with a read in the first cycle after the reset
   * - ``rst_reg``
     - the register-domain reset in mid-access during traffic, and an
       acknowledge that must survive ``rst_n`` (R2-5), then in mid-squelch
       as for ``rst_n``. Its traffic is the ``clamp`` case
       (``+case=clamp``), in which the loop filter's proportional term
       clamps
   * - ``short``
     - bursts shorter than the window, bursts cut by the next load, and
       bursts driven into clipping so soft values saturate
   * - ``release``
     - the squelch and its release at the threshold, and the loop's
       rounding (Squelch, Squelch release and loop rounding below)

The partition is tested where it stands, through this bench, with all four
instances exercised.

Assertions in the RTL, active in every run: every skirt word is written
within 8 cycles of its decision (DR-2); a carrier whose own conditions
allow a job in its slot starts one, so no job waits on a neighbor (DR-1);
the symbol reservation stays in range; the local skirt queue never holds
more than two words (see Skirt queue depth below).

Sign-off allows the bench twelve runs, and the table above uses all of
them, so a new case goes into a run whose test works with any traffic.
``rst_reg`` is such a run, because a reset of the register domain leaves
the sample traffic alone. It runs ``clamp`` in place of ``neighbors``,
which keeps its own run, and ``release`` takes its cases as a list.

``make test`` runs the model's tests beside sign-off's ``lock``,
``design``, ``bench``, ``coverage`` and ``mutants`` groups of
``str_partition`` and ``str_top``, then ``make release-mutants``, the reset
races with their faults and the register latency with its fault (below).

Results
=======

Coverage and mutants come from sign-off's ``coverage`` and ``mutants``
groups of runs ``repair-p1`` (partition) and ``repair-t1`` (top), on
``rtl/``, where all twelve bench runs passed at both levels and the
workload measured 2.0006 cycles per symbol against the goal of 2.02.
Sign-off runs its groups side by side and logs only the time at which each
ends, 1,964 s (partition) and 1,112 s (top) into the run for the mutants,
so the mutants' own run time was not measured.

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - lines covered
     - 99.7% (781 of 783)
     - 99.8% (1,316 of 1,318)
   * - branches covered
     - 99.0% (299 of 302)
     - 99.2% (493 of 497)
   * - mutants caught, all modules (bar 26 of 30)
     - 28 of 30
     - 30 of 30
   * - mutants caught, control logic (bar 14 of 20)
     - 20 of 20
     - 20 of 20

The ``clamp`` case covers the loop filter's gain cases 1 and 2, its term
clamp and both integrator clamps. What is left is the upper link's wait
behind a lower link word in the skirt writer (``str_skirt_writer.sv``
lines 170 and 171), which legal traffic never needs (see Skirt queue
depth), the saturation of the ``overrun`` and ``cut`` counters at 65,535
(``str_partition_regs.sv`` lines 142 and 143), and at the top the
test-mode arm of the reset synchronizer (``str_reset_sync.sv`` line 19).

Surviving mutants
-----------------

Sign-off's mutants in run ``repair-p1`` left two that no input can show,
numbers 7 and 17 of the partition's draw, one in the skirt writer and one
in the squelch. The top's draw left none.

.. list-table::
   :header-rows: 1

   * - mutant
     - why no test catches it
   * - the local skirt queue's write enable for one entry stuck at 1
       (``str_skirt_writer``, partition draw, mutant 7)
     - Legal traffic never holds more than two words in the four-entry
       queue (Skirt queue depth below), so entries 2 and 3 are written but
       never read. No legal input can show the mutant.
       The assertion ``assert_queue_occupancy`` holds the bound in every
       run.
   * - bit 0 of the constant in ``value < MINIMUM`` inverted in the
       squelch's clamp of the rate (``str_saturate`` as
       ``u_squelch.u_rate``, partition draw, mutant 17), so the test reads
       ``value < -2047``
     - It differs from the original only at ``value`` = -2048, and there
       both branches give -2048, the clamp's ``MINIMUM`` on one side and
       ``value`` itself on the other. The sign-off analysis did not prove
       it within its time.

The loop filter's clamp of the proportional term, selected as for a gain
above 2 while the gain is 0 to 2 (``str_loop_filter``, top draw, mutant
10), is caught by the ``clamp`` case in the run
``test=rst_reg,case=clamp``. In run ``repair-t1`` symbol 416, from
carrier 1 in the mutated partition 0, comes out as ``008058`` instead of
``00805b``.

Loop filter clamp
-----------------

The RTL forms the proportional term as ``clamp13(es >>> kp)`` and adds the
rounding bit of ``rnd(es, kp)`` as a carry. For ``kp`` 0 to 2 it clamps
when ``es`` is at least 4,096, 8,192 or 16,384, or below the negative of
that. The widths bound ``es``: ``z`` is held to 14 bits, so
``z_prev - z`` lies within 16,383, and the interpolant of 12-bit samples is
at most 2,561 in magnitude (samples 2047, -2048, -2048, 2047 at ``mu`` =
506). So ``|e|`` is at most 2 x 16,383 x 2,561 and ``|es|`` at most 20,487,
and every one of the three clamps is within reach of legal inputs. The
16-bit saturation of ``es`` never acts.

Plain samples, which nothing cancels, give much less. With the loop at rate
0 the three interpolants share one ``mu``, and over every full-scale sample
pattern and every ``mu`` the largest ``|es|`` is 4,150 (at ``mu`` = 71),
only just past the clamp at ``kp`` 0. It needs the detector at its worst
phase, with the interpolants within 0.16 of a sample, which a locked loop
stays away from. Ordinary bursts stay far below: the largest ``|es|`` in the
other cases is 1,968 in ``short``, whose bursts are clipped, and 2,489 in
``squelch_levels``, whose wild carriers run at 2.4 times the usual level.

The ``clamp`` case reaches the clamp both ways (figures from the model, as
in the case's ``info.txt``, at C = 6):

.. list-table::
   :header-rows: 1

   * - carriers
     - how
     - largest ``|es|``
     - clamped updates at ``kp`` 0
   * - 1, 2, 17, 18
     - response table with every tap times 36, tracking neighbors at 1.5
       times the usual level
     - 6,921
     - 14
   * - 9
     - full-scale samples at the detector's worst phase, neighbors idle
     - 4,221
     - 35

Carrier 9 first clamps at 4,098 with ``mu`` = 0, where the interpolator
returns -2049 for a sample of -2048. The loop then swings its rate between
its limits, the interpolants fall at different phases, and every second
update clamps at -4,216 to -4,221. Carriers 3 and 4 run at ``kp`` 1 and 2
and reach 6,317 and 3,980, so the clamps of those gains are used by no
case. Carrier 2 runs at ``ki`` 2, and its integrator stays within -1,993 and
1,274. The integrator's clamps are reached at ``ki`` 0 by the wild carriers
of ``squelch_levels``, at the top 75 to 78 times on each of carriers 3, 7
and 15 and at the bottom 61 to 85 times on each of carriers 1, 9, 13 and
21.

The mutant was first checked by hand on a copy of the RTL outside the
repository, with the function's gain test stuck at 0 for the proportional
term only. With the mutation in all four partitions the run fails at
carrier 9, and with it in partition 0 alone at carrier 1 (symbol 417), as
in sign-off's mutants run.

Skirt queue depth
-----------------

The local write queue of each partition is four entries deep, but it never
holds more than two words. This follows from the schedule, because every
partition's slot counter leaves reset in the same cycle and they run in
step. Cycles below are counted modulo 16, the slot counter's value, at
C = 6.

#. Carrier ``l`` starts jobs only in cycles ``2l``, so in 0, 2, 4, 6, 8 and
   10. Only tracking on-time jobs send skirt words, and two of them never
   start in consecutive slots, so any two such jobs start at least 4 cycles
   apart.
#. A job started in ``J`` pushes its local words at the end of ``J+13``, at
   most two, so pushes happen in cycles 13, 15, 1, 3, 5 and 7 (carriers 0
   to 5), always odd. Carrier 0 pushes only its upper word and carrier 5
   only its lower one, since their other words leave on the links.
#. The word from the partition below comes from its carrier 5, started in
   cycle 10, and is in the lower input register in ``J+16``, cycle 10. The
   word from the partition above comes from its carrier 0 and is in the
   upper input register in cycle 0. Each link word takes the port in its
   first cycle, since the two never meet. So the queue head is held back
   only in cycles 0 and 10, always even.
#. The occupancy after a cycle is the occupancy before it, less one if the
   head was written, plus the pushes. Take two pushes in cycles ``m`` and
   ``n``, with ``n`` at least ``m+4``, and at most two words queued after
   ``m``. Cycle ``m+2`` is odd, so the head is written if there is one, and
   at most one word is left in cycle ``n``. Cycle ``n`` is odd as well, so
   that word is written while the new ones arrive, and at most two words
   are queued after ``n``. The queue is empty after reset, so by induction
   it never holds more than two words.

Two words are reached whenever a tracking on-time job of carriers 1 to 4
has both neighbors tracking. For example carrier 1 starts in cycle 2 and
pushes two words at the end of cycle 15. If a word from the partition above
is pending in cycle 16 (counter 0), it takes the port, the first local word
is written in 17 and the second in 18, which is ``J+16``, well inside the
deadline at ``J+20``. The next tracking on-time job can start in cycle 6
and pushes in 19, after the queue is empty. The same holds for any C from
6 to 8, because the link words then arrive in cycles 0 and ``2(C-1)``, both
even. It also follows that an upper link word never waits behind a lower
one, which is the one branch of the skirt writer that coverage misses.

The model agrees: in every case the local queue's largest occupancy
(``info.txt``) is 2 or less. The assertion ``assert_queue_occupancy`` in
the skirt writer checks ``queue_count <= 2`` in every cycle of every run at
both levels, and all runs pass with it. To see it fail, its bound was cut to
1 in a copy of the RTL outside the repository: the ``workload`` run then
stops on the assertion in partition 3 at 152,425 ns. The assertion changes
no logic: with it, at commit ``c97f5c3``, the synthesized partition netlist
was byte for byte the one of the frozen RTL. The unused entries are an
area cost, given in the plan's Size section.

Reset races
===========

RTL simulation orders an asynchronous reset against a clock edge exactly,
so it cannot show what a flop does when an assertion lands inside its
capture window. The reset race bench (``tests/reset_race/``, ``make
reset-race``) therefore runs several copies of the top side by side, with
the same inputs. We call each copy a lane. The lanes differ only in where
the reset lands against one clock edge E: 30 ps after it (lane 0), 30 ps
before it (lane 1), or with one group of flops reached 30 ps before it and
the rest 30 ps after. In silicon each flop and memory pin can see any of
these, so a group of flops whose inputs differ between the lanes at E could
take a mix of them. Just after E the bench therefore requires every such
group, and every pin of every response table, to be equal in all lanes.

A forced group is a set of flops that one reset clears asynchronously, or
the net of such a reset, because only those can change at any moment of
the cycle. Flops without an asynchronous reset change at clock edges alone
and are never forced.

.. list-table::
   :header-rows: 1

   * - case
     - reset and edge E
     - equal in all lanes at E
     - further lanes
     - required of each lane
   * - ``launch``
     - ``rst_reg_n`` at the ``clk_reg`` edge that launches a read of
       ``CONTROL``, after a write of ``SQUELCH`` of carrier 0
     - ``held_write``, ``held_addr``, ``held_wdata`` and the sample side's
       access fields
     - none
     - The sample side carries out the host's accesses whole, with the read
       of ``CONTROL`` twice if ``cross_request`` rose at E. ``CONTROL``,
       ``SQUELCH`` and ``CTRL`` of carrier 0 read back unchanged.
   * - ``finish``
     - ``rst_n`` at the ``clk_reg`` edge at which ``reg_ack`` rises for a
       read of ``ORDER_ERRORS``
     - ``cross_request``, the held access and ``reg_rdata``
     - 2: the sample domain's reset. 3: ``sample_rst_n``. 4: ``rst_n`` a
       ``clk_reg`` cycle before E, so that the handshake completes in the
       reset.
     - The read is acknowledged exactly once, at E with the value before
       the reset or after the reset with 0, once the sample side has read
       it again. No acknowledge rises during the reset except at the edge
       that the assertion meets.
   * - ``table_write``
     - ``rst_n`` at a ``clk`` edge where a relayed write of ``TABLE`` word
       21 waits for the regenerator's read, while an on-time job in J+7
       sets the next read
     - every response table's enables, address, mask and data
     - 2: the top's relay and every partition's request flop. 3: the J+7
       job stage and the J+3 phases of every partition.
     - Every table word is kept. Each table takes only the waiting write,
       whole, at most once in the reset and once after it, and the write is
       acknowledged once, after the reset.

Two flops may differ between the lanes at E. Each is a single flop that
samples the other domain's asynchronous reset as data, and the interface
accepts either of its values (*Whitethroat-STR interface*, Resets), so its
outcome is checked lane by lane instead:

- ``cross_request`` (``launch``) samples the asynchronous copy of
  ``rst_reg_n``. Either the whole held access crosses or no access starts.
- ``reg_ack`` (``finish``) samples ``sample_rst_n``. Either it rises with
  the whole ``reg_rdata`` or the access stays pending and is carried out
  after the reset.

The pass line gives the decision of each lane and the number of reset
nets, or enables of the table's flops, that each forced group changed.
Synchronizer first stages, the banks and the skirt buffer are not compared.
The bench reports how many bank and skirt buffer ports act otherwise at E,
because their contents are not used after a reset (specification,
Resets).

``make reset-race-faults`` applies each patch in
``tests/cases/reset_race_faults/`` to a copy of ``rtl/`` and requires the
case named in its first line to end in ``FAIL``. On commit ``a38e69f``
``make reset-race`` passes (13, 25 and 75 checks), and all five faults are
caught, in 8 s for the whole target:

.. list-table::
   :header-rows: 1

   * - fault
     - caught by
   * - host state cleared by the asynchronous ``rst_reg_n``
     - ``launch``, lane 1: the held access keeps the write of word 516
       where lane 0 holds the read of word 769
   * - ``held_rdata`` cleared by the sample domain's reset
     - ``finish``, lanes 1, 2 and 4: ``reg_rdata`` is 0 at E, and lane 2
       acknowledges with it
   * - ``reg_ack`` without ``sample_rst_n``
     - ``finish``, lane 4: ``reg_ack`` rises at E during the reset
   * - ``access_request`` cleared by the asynchronous ``rst_n``
     - ``table_write``, lane 1: two tables take no write at E where lane 0
       writes entry 10
   * - read enables cleared by the asynchronous ``rst_n``
     - ``table_write``, lane 1: two tables write entry 10 at E where lane 0
       reads

In the ``table_write`` case the relay is idle at E, so lane 2 changes no
input there. No lane asserts ``rst_reg_n`` a cycle before a launch edge.

Squelch
=======

Four generated cases cover the squelch (``tests/cases/README.rst``). The
``release`` run reads their traffic as ``squelch_half_levels``,
``squelch_half_edges``, ``squelch_half_reprogram`` and
``squelch_half_reset``, with expected outputs from the model's one rule:

.. list-table::
   :header-rows: 1

   * - case
     - what it shows
   * - ``squelch_levels``, ``squelch_edges``, ``squelch_reprogram``
     - thresholds 0, 2046, 2047, 2048 and 4095 against rates saturated at
       both ends (SQ-1), lengths 0, 1, 2 and 255 and a count that
       saturates, the shared target of SQ-2, squelched carriers at every
       partition edge and at both ends of the design, ``SQUELCH`` written
       during traffic to engage, release, shorten and turn off, loads that
       clear a squelch, cut a burst or meet an update at one edge; then the
       bit masks and read-only behavior of both words
   * - ``squelch_reset``
     - each reset in mid-squelch, with a read in the first cycle after it,
       in the ``rst_n`` and ``rst_reg`` runs

Every symbol and every ``SQUELCH_STATE`` read is compared with the model
bit for bit. Accesses during traffic are placed where the carrier has no
update and no load within the window in which the register port's crossing
can land them, so the outcome does not depend on the crossing. The bench
also fails if an acknowledge comes later than that window. Run on the RTL
without the squelch, these cases fail at their first ``SQUELCH``
read-back.

Squelch release and loop rounding
=================================

The released function releases a squelched carrier at its first on-time
symbol whose ``|rate|`` is not above the threshold, and its loop filter
rounds both gain terms to nearest (design specification, Squelch and
Gardner detector and loop filter). Both are verified on ``rtl/`` with the
bench that ``make bench-src`` writes (the locked bench with the squelch and
release bench patches). The model has the one rule, and every case's
expected outputs are generated with it.

The ``release`` run takes its cases as a list: ``squelch_half_levels``,
``squelch_half_edges`` and ``squelch_half_reprogram`` (Squelch above),
every ``squelch_release`` case, ``squelch_run_limit`` and ``weak_qpsk``,
with a reset between them. The ``rst_n`` and ``rst_reg`` runs
take ``+squelch_case=squelch_half_reset,squelch_release_reset``.

.. list-table::
   :header-rows: 1

   * - case
     - what it shows
   * - ``weak_qpsk``
     - noiseless QPSK at +-300 per axis on eight carriers at ``kp`` 0 and
       ``ki`` 5: all 2,779 decisions from symbol 150 on equal the symbols
       sent, mean timing error +0.004 samples
   * - ``squelch_release_between``
     - carrier 14 (threshold 100, length 2) is released by a symbol at rate
       -82, and carrier 2 (threshold 130) at rate 130; the next on-time job
       of each sends its two skirt words
   * - ``squelch_run_limit``
     - ``run`` reaches 255 at length 255, engages there and stays at 255
   * - ``squelch_release_exact``, ``hold``, ``odd``
     - engage, and release at ``|rate|`` up to the threshold (120 at 120,
       -356 at 358, 79 at 79)
   * - ``squelch_release_small``
     - release at rate 0 with threshold 0 and at rate 1 with threshold 1
   * - ``squelch_release_length``, ``load``, ``reset``, ``write``
     - ``length`` written to 0, a load, each reset alone, and ``SQUELCH``
       written in the first cycle after an update
   * - ``squelch_release_extreme``
     - threshold 4095 written to a squelched carrier, which its next rate of
       -2048 releases

The figures are those of the cases at C = 6. Every read in these cases sits
in the first line after the update it checks.

``tests/test_model.py`` checks the rounding of the gain terms, that the
Gardner error's floor and the rounding together leave the terms unbiased,
the update rule at and around the threshold, and the model's decisions of
``weak_qpsk`` (no wrong decision from symbol 150 on, mean timing error
within 0.015 samples).

Each new test was also run on the function before the change, in copies
outside the repository. The RTL copies ran the bench alone
(``--only bench``) with the two runs ``+test=weak_qpsk`` and ``+test=release
+case=squelch_release_between``:

.. list-table::
   :header-rows: 1

   * - test
     - function before the change
     - first failure
   * - ``weak_qpsk``
     - RTL with the floor shifts
     - symbol 95, carrier 3, soft value ``001514`` against ``001414``
   * - ``squelch_release_between``
     - RTL with the release at half the threshold, loop filter rounded
     - ``SQUELCH_STATE`` of carrier 2 (word 533) reads ``00000001`` after
       the release, ``00000000`` expected
   * - ``test_weak_qpsk_decisions_equal_the_symbols_sent``
     - model with the floor shifts
     - 224 of 2,787 decisions wrong from symbol 150 on, mean timing error
       -0.18 samples

Release mutants
---------------

``make release-mutants`` (``flow/mutants.mk``) applies each patch in
``tests/cases/release_mutants/`` to a copy of ``rtl/`` and the bench in
``build/bench`` and runs ``squelch_levels``, ``squelch_edges``,
``squelch_reprogram``, every ``squelch_release`` case and
``squelch_run_limit`` in the simulator (``+test=release`` with those
cases). The unchanged sources must pass first. Each mutant must end in
``BENCH FAIL``, and a survivor, or a run that ends in neither verdict,
fails the target. All eleven are caught, in 54 s for the whole target at
two simulator threads:

.. list-table::
   :header-rows: 1

   * - mutant
     - first failure
   * - release only at half the threshold
     - ``squelch_levels``, soft value of carrier 2
   * - ``squelched`` kept at a symbol not above the threshold
     - ``squelch_levels``, soft value of carrier 2
   * - ``run`` kept at a symbol not above the threshold
     - ``squelch_levels``, read of carrier 1 (``00000e01`` for
       ``00000101``)
   * - ``>=`` in place of ``>``
     - ``squelch_levels``, soft value of carrier 2
   * - sign bit left out of the compare
     - ``squelch_levels``, soft value of carrier 2
   * - a rate of -2048 compared as 2047
     - ``squelch_levels``, soft value of carrier 2
   * - threshold bit 11 left out of the compare
     - ``squelch_levels``, soft value of carrier 14
   * - engage one symbol late
     - ``squelch_levels``, soft value of carrier 2
   * - ``run`` wrapping after 255
     - ``squelch_run_limit`` alone, read of carrier 8 (``00000001`` for
       ``0000ff01``)
   * - ``length`` 0 not turning the squelch off
     - ``squelch_levels``, soft value of carrier 3
   * - a load leaving the state
     - ``squelch_reprogram``, read of carrier 20 (``00000e01`` for 0)

The generator runs the same models of these faults against the cases meant
for them and refuses a case that they do not change
(``tests/cases/README.rst``, Release cases).

Register latency
================

The register latency bench (``tests/reg_latency/``, ``make reg-latency``)
holds every register access to the bound of *Whitethroat-STR interface*,
Register port, under sample traffic. It runs the top's RTL with the samples
of the ``workload`` and ``allstart`` cases and makes accesses of the four
kinds of the interface's table in traffic: words that the top answers
itself, words relayed to a partition (per-carrier words and ``CONTROL``
writes), ``TABLE`` writes and ``TABLE`` reads. The host changes its inputs
at a random delay after the ``clk_reg`` edge, from 0.02 to 9 ns, half of
the time within 1 ns.

RTL simulation always captures a synchronizer's input at the first edge,
so the bench holds each latency one cycle of ``clk_reg`` and one of
``clk`` below the interface's bound, which allows one late cycle at each of
the two synchronizers. A probe on every response table records each wait
of a register access for the regenerator and the longest run of
back-to-back regenerator reads. A run fails when an access goes over its
bound, a kind has fewer than 50 accesses in traffic, no table access
waited, or the regenerator reads the table more than 2C cycles in a row,
which is the premise of the ``TABLE`` bounds.

``make reg-latency`` runs both cases with four host seeds, eight runs in
all, and fails if any of them fails. ``make reg-latency-fault`` takes one
``clk`` cycle off every bound (``+lower=1``) and must see the workload
fail with register accesses over the bound. On commit ``b37c87a`` all
eight runs pass, and the fault run fails on 56 register accesses of the
workload. The longest latencies over the eight runs were:

.. list-table::
   :header-rows: 1

   * - access
     - longest (ns)
     - bound in simulation (ns)
     - interface's bound (ns)
   * - words the top answers
     - 159.98
     - 163.40
     - 192.1
   * - relayed words
     - 179.98
     - 198.12
     - 226.9
   * - ``TABLE`` write
     - 299.87
     - 310.96
     - 339.7
   * - ``TABLE`` read
     - 318.36
     - 328.32
     - 357.1

``allstart`` reaches table waits of 12 cycles and runs of 12 regenerator
reads, the largest that C = 6 allows, and the workload 10 and 10. The
bench runs the design's C = 6 with ``clk`` at 8.68 ns and ``clk_reg`` at
20 ns, and every access starts while both resets are released. The
``TABLE`` bounds at C = 7 and 8 and the two longer cases after a reset are
derived from the RTL and not simulated.

Netlist runs
============

Sign-off's ``gatesim`` simulates the bench on the synthesized and routed
netlists of both levels, and in runs ``repair-p1`` and ``repair-t1`` all
24 of its items passed at each level (the twelve runs on each netlist).
The project's own runs on the placed netlists, ``make own-checks``, shift
a pattern through every chain and require exactly its stitched length,
and in a four-state run from reset require that no control output of
either level is unknown. On the layouts of those runs both pass: the
partition's 4 chains of 975 and 976 flops and the top's 20 chains shift
whole, and the 6 control outputs of the partition and the 3 of the top are
known after reset. ``make own-checks-faults`` shows each of these benches
failing on a netlist with one fault put in (one chain of 4 and one of 20
wrong, one control output unknown at each level).

Earlier releases
================

The ECO configurations of releases 1.0 to 1.2 and the 128 MHz grade, with
their benches, the squelch ECO's frozen-wire check and the release ECO's
own checks, build and run at commit ``41eb8ac`` (``runs/09_squelch_eco.rst``,
``runs/10_eco_wires.rst``, ``runs/13_metal_eco.rst``,
``runs/14_release_eco.rst``, ``runs/15_g128.rst``). Their bench cannot pass
on the cases in ``tests/cases`` at later commits, since those cases'
expected outputs are now the released function's.
