top-05: scan enable budget across the levels, and hresetn
=========================================================

With the test-mode bypass held off, the top placed with 79 ps missing on
``scan_en`` into the tiles and 17 ps on ``hresetn`` into the compute domain::

   u_tile_7/scan_en (bgo_tile)           450.69  530.13  -79.44 (VIOLATED)
   hresetn (input port clocked by hclk) -> u_cdc/u_fabric_reset_sync/stage1$_DFF_P_
                        1250.0 1250.0   max_delay
                               -17.2   slack (VIOLATED)

Both are budget faults of the flow's own constraints. The tile gave ``scan_en``
80% of the period inside (250 ps outside), while the top spends 250 ps outside
its own pin and about 280 ps in its enable tree to the tiles. The tile's test
ports now get half the period outside, which leaves 375 ps for the top's tree. The
``scan_en`` paths exist only in the flow, since sign-off holds it in every mode.

``hresetn`` had the AHB-Lite budget of 1,125 ps, and it also feeds the compute
domain's reset synchronizer, where the crossing's 1,250 ps bound counts the input
delay too. The resets now get 625 ps outside, each on its own clock.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - worst endpoint
   * - top-05
     - -79.4
     - -545.7
     - ``u_tile_7/scan_en``
   * - top-06
     - see runs.csv
     -
     -
