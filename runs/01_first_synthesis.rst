First synthesis at CARRIERS = 8
===============================

Run ``synth-1``: both levels synthesized from the RTL of the first complete
bench pass, at ``CARRIERS`` = 8, slow corner, functional constraints.

.. list-table::
   :header-rows: 1

   * - level
     - logic cells
     - registers
     - buffers and ties
     - cell area (um2)
     - macros (um2)
   * - ``str_partition``
     - 31,147
     - 4,519
     - 904
     - 483,428
     - 243,831
   * - ``str_top`` own logic
     - 29,254
     - 6,476
     - 2,103
     - 544,094
     - 1,205,201

Both levels came out at about twice the planned 16,000 and 14,000 cells.
In the partition the Farrow interpolator took 7,517 cells, the two skirt
scalers 4,260, the regenerator 2,739, the Gardner detector 2,224 and each
carrier context about 705. At the top the timing estimator took 18,001
cells, 7,620 of them in the CORDIC and most of the rest in the 32 carrier
states (3,746 flops).

On one snapshot of the RTL the partition gave 28,560, 29,755 and 30,738
logic cells at 6, 7 and 8 carriers. The shared datapath is about 22,000
cells whatever the carrier count, so no setting comes near 16,000. The
nearest is 6, which the plan then adopted.

The synthesis estimate of the laid-out design met 8.68 ns by 0.005 ns in
the partition and 0.07 ns at the top. With ideal clocks and fan-out wires
before repair, the worst stages were the Farrow Horner step (-1.48 ns) and
a CORDIC iteration pair at the top (-1.24 ns).
