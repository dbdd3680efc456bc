Re-pipelined partition, CARRIERS = 6
====================================

Run ``synth-2``: the partition after the Gardner, Farrow and regenerator
steps were re-pipelined inside the fixed job schedule, the symbol queue
was rebuilt as a shift queue, and fields were carried only as far as they
are used. Placement used the scripts of ``place-p1`` unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - ``synth-1``, C = 8
     - ``synth-2``, C = 8
     - ``synth-2``, C = 6
   * - cells / logic cells
     - 32,053 / 31,147
     - 30,059 / 28,738
     - 27,509 / 26,438
   * - registers
     - 4,519
     - 4,200
     - 3,724
   * - cell area (um2)
     - 483,428
     - 449,234
     - 405,637
   * - synthesis worst slack, ideal clocks (ns)
     - -1.48
     - -0.88
     - -0.94
   * - placed worst / total slack (ns)
     - -0.514 / -46.5
     - +0.228 / 0
     - -0.081 / -0.09

The synthesis tool trades any spare time for smaller cells until its own
layout estimate just meets, so its ideal-clock figure stays near -0.9 ns;
the placed figure is the one we judge by. The worst placed path at C = 6
runs from the response table's capture register into the tap multiplier,
mostly wire. All eleven bench runs pass at both settings, with 2.0003 cycles
per symbol at C = 6.
