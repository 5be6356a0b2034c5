tile-08: power recovery at placement
====================================

With the tile's test ports at half the period (top-05) and one tie cell for each
constant pin, the flow's own timing of the tile ended with setup missed::

   worst slack max -2.67
   tns max -15.25

The worst endpoints were scan enables of the register file, whose budget had just
become the flow's tightest path at 1 ps of slack. Power recovery then took that
1 ps as its target and resized 1,490 cells on every other path::

        0 |     +0.0% |        0 |    1.058 | u_regfile/g_entry[0].value[20]$_DFF_P_/SE
    final |     -0.0% |     1490 |    0.617 | g_lane[0].u_lane/u_fma/s1_rows[0][30]$_DFFE_PP_/D

Power recovery is taken out of placement. It belongs after the tree and routing,
where the scan enable paths no longer steer it, and the SLVT share is held by the
stage's own swap to LVT. The functional slack at placement then rose to 228 ps.

.. list-table::
   :header-rows: 1

   * - run
     - flow WNS (ps)
     - func WNS at SS (ps)
     - cells
     - SLVT share
   * - tile-07
     - +81.1
     - +81.1
     - 22,629
     - 22.0%
   * - tile-08
     - -2.7
     - not reported
     - 23,875
     - 22.0%
   * - tile-09
     - +0.7
     - +228.0
     - 23,875
     - 22.0%

The flow's WNS counts ``scan_en`` at 1.25 ns, which sign-off holds constant in
both modes. The cell count grew by 1,246 tie cells between tile-07 and tile-08.
