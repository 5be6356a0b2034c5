top-03: global placement of the spine
=====================================

With a core that spans the die and rows kept in the spine only, the global placer
diverged in every setting tried (target density 0.65 and 0.76, with and without
timing): overflow fell to 0.76 and then the wirelength grew twentyfold::

         200 |   0.8387 |  2.971135e+05 |   +1.51% |  4.60e-09 |
         400 |   0.7593 |  4.648798e+06 |  +29.47% |  2.13e-05 |
        1800 |   0.9316 |  8.944343e+06 |   +1.27% |  8.45e+16 |
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

A core of the spine alone is refused, because every block must fit it::

   [ERROR GPL-0119] instance u_tile_0 height is larger than core.

The floorplan now sets the core to the spine's rows widened by 13.5 um above and
below, just over a tile's height. On that core the placer converged in 399
iterations and 27 s (target density 0.65, no timing), where the diverging runs
took 2.5 to 3 minutes to fail.

.. list-table::
   :header-rows: 1

   * - core
     - iterations
     - final overflow
     - result
   * - die less 1.08 um, rows in the spine
     - 2,860
     - 0.996
     - diverged
   * - spine rows widened to 76 um
     - 399
     - 0.100
     - converged
