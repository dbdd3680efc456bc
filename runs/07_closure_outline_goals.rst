Sign-off under the outline goals, and a clean checkout with the lock
====================================================================

Runs ``record-p3`` and ``record-t3`` repeat both levels' whole sign-off
after the locked limits gained the frozen outlines as goals on
``die_area_um2``. Run ``clean-2`` is ``make signoff`` from a fresh clone
beside the working checkout, where the locked limits can be reached, in a
build folder of its own.

Outline goals
-------------

The lock now bounds ``die_area_um2`` at 1,421,000 um2 for the partition and
9,104,000 um2 for the top. After the copy, both levels were run whole with
``--record`` on the layouts of ``route-p2`` and ``route-t2``, rebuilt
unchanged, with the skirt queue's new assertion in the RTL (synthesis
gives the same netlist byte for byte)::

   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS str_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS str_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Both die areas are under their goals (1,420,995 and 9,103,284 um2). No
figure moved, so ``runs/signoff.csv`` came out unchanged.

A first whole run of the top ended SIGNOFF FAIL on ``levels`` alone::

   fail str_partition: build/signoff/str_partition/report.json says PASS, but changed since: rtl/str_skirt_writer.sv

The assertion had been added between the partition's run and the end of
the top's. The partition was run again on the new RTL, then the top.

Clean checkout (``clean-2``)
----------------------------

``make signoff`` from a fresh clone of commit ``4ea212d`` took 89 minutes
and ended with exit 0::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS str_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS str_top: 31 passed; not applicable: frozen, rebuilt, faults
   scan shift: PASS, 4 chains
   scan shift: PASS, 20 chains
   reset x: PASS, 6 control outputs
   reset x: PASS, 3 control outputs
   pin_table: equal to the frozen order in doc/str_top_pins.csv
   check_floorplan: PASS, 0 failures
   top floorplan: PASS
   flat_timing: PASS in func at slow_1p08V_125C (and the three other cases)
   flat_timing: flat_half_period fails on setup, as it must
   strict_antenna: 0 markers over 31 rules

The lock was compared in both runs, and the record check held every main
figure within 2% of ``runs/signoff.csv``.

The log shows one difference from the recorded runs. The top was
synthesized twice. The Makefile took the partition's slow view by a
wildcard when make started, so in a clean build folder the first top
synthesis ran without it. Layout and the top's sign-off run then used that
netlist (``synth_cells`` 28,111 against 28,123, setup +0.480 ns against
+0.407, hold +0.082 against +0.050). The first own check was a new make
call, which found the view, synthesized the top again and laid it out
again, so the own checks judged the ``route-t2`` layout (its DEF is byte
for byte the working checkout's) while the sign-off run had judged the
other. Both pass, but one command gave two designs.

The view is now a prerequisite of the top's synthesis, and the partition's
three views are prerequisites of the top's layout stages, in the order in
which the stage keys list them, so the keys of an existing build do not
change. The Makefile of ``3457dc0`` had the same rule, so the earlier
clean-checkout run of that commit will have done the same; its log was not
kept.

Flat timing of ``clean-2`` (the first top netlist)::

   flat_timing func slow_1p08V_125C setup 0.234 ns tns 0.000 ns hold 0.134 ns
   flat_timing func fast_1p32V_m40C setup 3.236 ns tns 0.000 ns hold 0.054 ns
   flat_timing func slow_1p08V_125C clock top 3.099 ns, u_part0 3.010, u_part1 3.017, u_part2 3.027, u_part3 3.052, largest offset 0.089 ns

Not run
-------

The clean-checkout run of the squelch ECO, with all four configurations,
is recorded with the ECO.
