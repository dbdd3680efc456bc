Placement at CARRIERS = 6, banks under their pins
=================================================

Runs ``place-p2`` and ``place-t2``: both levels re-placed on the netlists
at ``CARRIERS`` = 6. The partition's bank-read pin groups are now centred
over the banks that serve them, from one die plan that both levels read
(30 um channels, 40 um crossing gap, banks 4 um apart), and the layout copy
of the functional constraints holds ``test_mode`` at 0 and leaves only
``scan_en`` free.

.. list-table::
   :header-rows: 1

   * - figure
     - ``place-p1``
     - ``place-p2``
     - ``place-t1``
     - ``place-t2``
   * - outline (um)
     - 1,784.16 x 892.08
     - 1,685.76 x 842.94
     - 3,598.32 x 2,751.84
     - 3,401.52 x 2,676.24
   * - utilization at floorplan / after placement
     - 51.7% / 54.2%
     - 51.6% / 53.6%
     - 52.9% / 54.5%
     - 52.6% / 54.1%
   * - worst setup slack (ns)
     - -0.580
     - +0.231
     - -0.913
     - +0.418
   * - TNS (ns)
     - -11.2
     - 0
     - -239.5
     - 0
   * - global-route overflow
     - 0
     - 0
     - 0
     - 0

The partition's worst paths are now the Farrow lane into the Gardner
detector (+0.231 ns) and the regenerator's upper half into its products
(+0.233 ns). The top's worst path is ``sym_ready`` into the symbol counter
(+0.418 ns). Every bank's read pins lie within 0.23 um of the bank's centre
horizontally, 273.77 um above its pin edge.

What is not judged yet:

* The partition has no timing views, so at the top the 586 endpoints
  through partition pins are untimed.
* Hold is not repaired at either level. With ideal clocks the fast corner
  misses by 0.044 ns into the skirt buffer's address and by 0.192 ns into
  a bank's read address at the top.
* The 40 um crossing gap carries 173 nets on Metal2, Metal4 and TopMetal1,
  about 97% of its tracks. It may leave detailed-routing violations.
* 244 partition outputs have no port buffer yet.
