Runs
====

Every run is at SS with the 5% derate and 38 ps of setup uncertainty, ideal
clocks, placement parasitics. Hold is the flow's own figure before any hold
repair (the clock tree is not built), overflow and DRC are not measured before
global routing. The records beside this table give the cause and fix of each
run that decided something.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - record
   * - tile-01
     - tile
     - detailed placement
     - -1.5
     - -25.2
     - -11.7
     - not routed
     - not routed
     - 
     - ``tile-01.rst``
   * - tile-02
     - tile
     - detailed placement
     - +58.4
     - 0
     - 
     - not routed
     - not routed
     - 
     - ``tile-01.rst``
   * - tile-03
     - tile
     - synthesis (failed)
     - 
     - 
     - 
     - 
     - 
     - 
     - ``tile-03.rst``
   * - tile-04
     - tile
     - detailed placement
     - +107.4
     - 0
     - 
     - not routed
     - not routed
     - 22,397
     - ``tile-04.rst``
   * - tile-05
     - tile
     - detailed placement
     - +112.1
     - 0
     - -11.7
     - not routed
     - not routed
     - 22,397
     - ``tile-04.rst``
   * - tile-08
     - tile
     - detailed placement
     - -2.7
     - -15.3
     - 
     - not routed
     - not routed
     - 23,875
     - ``tile-08.rst``
   * - tile-09
     - tile
     - detailed placement
     - +228.0 (flow +0.7)
     - 0
     - -11.7
     - not routed
     - not routed
     - 23,875
     - ``tile-08.rst``
   * - top-01
     - top
     - macro placement (failed)
     - 
     - 
     - 
     - 
     - 
     - 
     - ``top-01.rst``
   * - top-02
     - top
     - power grid (failed)
     - 
     - 
     - 
     - 
     - 
     - 
     - ``top-02.rst``
   * - top-03
     - top
     - global placement (diverged)
     - 
     - 
     - 
     - 
     - 
     - 
     - ``top-03.rst``
   * - top-04
     - top
     - global placement (stopped)
     - -310.9
     - -2,764.9
     - 
     - 
     - 
     - 
     - ``top-04.rst``
   * - top-05
     - top
     - detailed placement
     - -79.4
     - -545.7
     - -16.0
     - not routed
     - not routed
     - 30,915
     - ``top-05.rst``
   * - top-06
     - top
     - detailed placement
     - -6.3
     - -12.8
     - -9.7
     - not routed
     - not routed
     - 31,145
     - ``top-06.rst``
   * - top-07
     - top
     - detailed placement
     - +221.7 (flow +1.2)
     - 0
     - -16.6
     - not routed
     - not routed
     - 31,926
     - ``top-06.rst``

The flow's own WNS times ``scan_en`` as a free input at the functional period,
so that hold repair later also sees the shift paths. Sign-off holds it
constant in both modes, so the functional figure is the one against the target.
