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
interface alone. It drives the top, checks every symbol bit for bit and in
order, checks the register handshake's rules and the port rules, and ends
each run with ``BENCH PASS`` or ``BENCH FAIL``. Every run has a watchdog.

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
       write in flight, and an access right after it ends (DR-7)
   * - ``rst_reg``
     - the register-domain reset in mid-access during traffic, and an
       acknowledge that must survive ``rst_n`` (R2-5)
   * - ``short``
     - bursts shorter than the window, bursts cut by the next load, and
       bursts driven into clipping so soft values saturate

The partition is tested where it stands, through this bench, with all four
instances exercised.

Assertions in the RTL, active in every run: every skirt word is written
within 8 cycles of its decision (DR-2); a carrier whose own conditions
allow a job in its slot starts one, so no job waits on a neighbor (DR-1);
the symbol reservation stays in range.

Results
=======

At commit ``20c0831`` (``make test``), all eleven runs pass at both
levels, and the workload measures 2.0003 cycles per symbol against the
goal of 2.02.

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - lines covered
     - 98.9% (705 of 713)
     - 99.1% (1,239 of 1,250)
   * - branches covered
     - 97.1% (268 of 276)
     - 97.8% (453 of 463)
   * - mutants caught, all modules (bar 26 of 30)
     - 29 of 30
     - 29 of 30
   * - mutants caught, control logic (bar 14 of 20)
     - 20 of 20
     - 20 of 20

Most of the lines not covered are the loop filter's rate clamps, which the
cases do not reach (see the second survivor below).

Surviving mutants
-----------------

.. list-table::
   :header-rows: 1

   * - mutant
     - why no test catches it
   * - the local skirt queue's write enable for one entry stuck at 1
       (``str_skirt_writer``)
     - The queue is four deep, but in every case the model never holds more
       than two words in it, so the deeper entries are never read. No legal
       input fills them, so this is listed rather than tested.
   * - the loop filter's clamp of the proportional term selected for a gain
       above 2 when the gain is 0 to 2 (``str_loop_filter``)
     - The clamp acts only when the scaled Gardner error reaches 4,096 at
       gain 0. The largest error in any case is 2,962, with full-scale
       alternating symbols at a 6% rate offset, and we found no input that
       reaches the clamp. This stays open.

Netlist runs
============

Both whole sign-off runs (``route-p2``, ``route-t2``) simulate the bench on
the synthesized and routed netlists (``gatesim``), and both pass. The
project's own runs on the final netlists, ``make own-checks``, also pass:
the scan shift bench gives every one of the 20 chains exactly its stitched
length, and in the four-state run no control output of either level is
unknown after reset. ``make own-checks-faults`` shows each of these benches
failing on a netlist with one fault put in.
