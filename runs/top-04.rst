top-04: test-mode reset bypass and power recovery
=================================================

The first top placement that converged stopped in timing repair with
``s_axis_tready`` 311 ps short::

   0* | ... | -336.503 | -2887.6 | -35717.4 |  509 | s_axis_tready
   final | ... | -310.900 | -2764.9 |  -3379.5 |   94 | s_axis_tready

Every ready and valid toward a port is gated by the domain's reset, and in test
mode ``bgo_reset_sync`` passes the ``rst_n`` pin straight through, so with
``test_mode`` free the flow timed a path from ``rst_n`` (625 ps outside) to
``s_axis_tready`` (625 ps outside), which no layout can meet. The path exists in
test mode only, where the shift clock is 10 ns. The flow's constraints now hold
``test_mode`` low, as in functional use, and leave only ``scan_en`` free. Both
levels' SDCs changed alike.

Power recovery then resized 3,789 cells and turned 94 failing endpoints into
2,415 (TNS from -3.4 ns to -238.6 ns), because with setup failing it slows every
path down to the worst slack. It was first limited to runs that meet setup, and
later taken out of placement (tile-08).

The run was stopped in its second repair, so it has no placed figures.
