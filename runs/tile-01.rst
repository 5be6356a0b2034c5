tile-01: scan enable at a fifth of the period
=============================================

The first placement of ``bgo_tile`` (RTL of the first FMA, read_verilog frontend)
closed every functional path but missed setup on the scan enable. The flow's SDC
leaves ``scan_en`` free so that hold repair also sees the shift paths, and it gave
the port half of the period. The net reaches all 2,505 scan flops, and the
buffer chain that repair built spent 535 ps on it::

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: g_lane[1].u_lane/u_fma/s3_sum[18]$_DFFE_PP_
     625.0  625.0 v input external delay
   ...
    23   28.3   26.1   29.7 1152.9 v load_slew26/Y (BUFx16f_ASAP7_75t_SL)
                              -1.4   slack (VIOLATED)

``scan_en`` and ``test_mode`` are static in functional use and change at the shift
clock in test, so their budget outside the tile became 20% of the period. The kit's
libraries carry no fanout limit, so the flow now sets one (24) before placement,
and the enable is buffered as a tree. Power recovery (``repair_timing
-recover_power``) was added after setup repair.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - worst endpoint
     - SLVT share
   * - tile-01
     - -1.5
     - -25.2
     - ``u_fma/s3_sum[18]`` SE, from ``scan_en``
     - 24.3%
   * - tile-02
     - +58.4
     - 0
     - ``u_fma/s1_rows[0][31]`` D, from ``operand_a[23]``
     - 19.7%

Both runs are placed with ideal clocks at the slow corner, with the 5% derate and
38 ps of uncertainty. Hold (-11.7 ps at the port registers, with 0 ps of minimum
input delay) is left for repair after the clock tree.
