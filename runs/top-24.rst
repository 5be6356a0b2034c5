tile-16 and top-24: STATUS read whole when BUSY falls, both levels rebuilt
==========================================================================

Both levels were built from an empty build folder on a new machine and signed
off with ``make -j2 signoff SIGNOFF_FLAGS=--record HANDOFF_RUN=tile-16-top-24``
(8 threads for every tool, ``signoff run -j 8``). The figures below come from
the make at commit ``04807bf``, which ended with status 0. Its tile stages had
been built at commit ``367aa31`` and its top's stages up to the port stage at
commit ``b649d9b``; no stage input of either changed between those commits and
``04807bf``, so their stamps matched and they did not run again.

The fault: STATUS could show BUSY 0 before the final bits
---------------------------------------------------------

STATUS crosses from ``clk`` to ``hclk`` through four independent two-flop
synchronizers. NOT_PD, FAILED and X_VALID could change on the same ``clk`` edge
at which ``busy`` fell: a Gram or apply pass ending on a TLAST mismatch, a
command whose last step is the factor step, a compute reset in a command. An
``hclk`` edge between the bits' arrivals, or a first stage that resolves to the
old value, then let a host read BUSY 0 with the old bits for one ``hclk``
cycle.

The change (``rtl/bgo_ctrl.sv``, commit ``367aa31``): the BUSY that STATUS
reports, ``status_busy``, rises with an accepted command and falls two ``clk``
cycles after ``busy`` falls, or two cycles after a compute reset clears the
other bits. Every path from ``clk`` to ``hclk`` is bounded at 1.25 ns by the SDC,
so the other bits reach their first stages at least 1.25 ns before BUSY can.
The sign-off crossing entry for STATUS names ``status_busy`` and states this.

The test: the assertion ``status_bits_settled`` in ``bgo_ctrl`` checks in every
bench run that NOT_PD, FAILED and X_VALID do not change on the edge at which
the reported BUSY falls nor on the edge before it. With STATUS bit 0 taken from
``busy`` as before, and the assertion in place, 4 of the 12 bench runs fail on
it::

   fail run/test=tlast,seed=4: %Error: bgo_ctrl.sv:110: Assertion failed in bgo_tb.dut.u_ctrl.status_bits_settled: 'assert' failed.
   fail run/test=window,seed=5: ...
   fail run/test=window,seed=10,hclk_ns=3.0: ...
   fail run/test=reset_compute,seed=7: ...

With the change all 12 pass. The bench also compares the first STATUS read
that shows BUSY 0 with the command's expected bits; in RTL simulation every
synchronizer resolves in two edges, so that comparison alone could not show
the fault.

The first sign-off of the tile (at ``b10d639``) failed ``gatesim``: the tile's
gate-level runs start the top's RTL from random register values, and the
assertion fired at the first ``clk`` edge of all 24 runs, before reset had
acted. The assertion is now armed by two registers with initial values once
reset has held for four cycles (commit ``b649d9b``); synthesis removes them
with the assertion. The change in ``bgo_ctrl`` moved the top's netlist: 30,779
cells in sign-off's count against 30,773 before, with other modules mapped
differently by ABC as well, so the top was laid out anew.

Tile (tile-16)
--------------

The tile's RTL, constraints and scripts are those of tile-15, and synthesis
to the final database took 33 minutes (detailed routing 23). Sign-off passed
with tile-15's figures::

   SIGNOFF PASS bgo_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: ... synth_cells=23530 cell_area_um2=3556.9 wire_length_um=1.2107e+05 power_mw=2.4475 setup_slack_ns=0.040679 hold_slack_ns=0.01735 ...

Top (top-24)
------------

Floorplan to global route took 11 minutes, detailed routing 22 (10,422
violations after the first pass, 0 at the end), then::

   stage   top-23                                        top-24
   eco     84 buffers, 724 hold buffers, 1873 nets       73 buffers, 925 hold buffers, 2186 nets
   eco2    1 buffer, 17 hold buffers, 36 nets, 0 left    1 buffer, 27 hold buffers, 55 nets, 1 left
   ports   0 port nets over 272 ps                       0 port nets over 272 ps

The first sign-off of the top (at ``b649d9b``) passed every check but two:

* ``routing``: a short on M6 between ``ahb_hwdata[19]`` and ``u_tile_3`` at
  (331.792, 192.912) um, a jog between two M7 tracks over the tile that the
  second ECO round's detailed route had left after 20 iterations
  (``eco2_drc.rpt``); the flow went on past it.
* ``clocks``: register clock pin slew at TT 60.8 ps (limit 60 ps) on four of
  the five registers of ``clknet_3_7__leaf_u_qout/g_hold[0].entry_clk``. Its
  buffer stands at (203, 118) um, west of the Q macro ``u_mem_q_0``, and its
  registers at x 225 um in the channel east of it; the net ran round the
  macro's north end on M2 to M4 (up to y 143.6 um, 14.3 fF of wire).

Commit ``04807bf`` adds the stage ``fix`` between the port stage and the final
stage (``flow/scripts/fix.tcl``). It routes again, with every other net keeping
its wires, the nets of the newest detailed route report and the clock nets with
a register clock pin over 54 ps at TT, the clock nets with a global route on
M5 to M7. A full global route is needed: the incremental one kept the layer
range of the first routing and gave the clock net the same guides. In this
run::

   fix: worst register clock pin slew at TT 60.8 ps at u_qout/g_hold[0].entry[59]$_DFF_P_/CLK, 5 pins over 54 ps
   fix: 1 nets with a violation in build/bgo_top/eco2_drc.rpt: {ahb_hwdata[19]}
   fix: 2 nets routed again
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 0.

On the final database with its SPEF the leaf net crosses the macro on M5 (5.3
fF of wire), and its registers' clock pins have 15.6 to 16.2 ps at TT. Repairing
the seven violations of the first pass rerouted neighbouring nets, among them
``ahb_hwdata[16]``, whose hold at FF in sign-off fell from +12.5 ps to +3.8 ps;
no stage repairs hold after this one.

On the final database with its SPEF, at SS, the worst slew at a pin that a
port's net drives is 183.8 ps (``s_axis_tdata[56]``), 57% of the 320 ps limit.

Sign-off
--------

::

   SIGNOFF PASS bgo_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bgo_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... synth_cells=30779 cell_area_um2=5487.5 wire_length_um=4.1835e+05 power_mw=61.5 period_ns=1.25 setup_slack_ns=0.015025 hold_slack_ns=0.00383 ...

``lock`` compared both levels with the locked limits and ``goals`` held the
outlines. ``record`` wrote ``runs/signoff.csv`` from this run. The crossing
entry for STATUS matched (``crossings`` 9 of 9 at the top).

.. list-table::
   :header-rows: 1

   * - figure
     - tile-15, top-23
     - tile-16, top-24
   * - tile setup at SS, hold at SS and FF
     - +40.7, +44.0, +17.4 ps
     - +40.7, +44.0, +17.4 ps
   * - top setup at SS
     - +67.1 ps
     - +15.0 ps (``m_axis_tready`` to the clock gate of ``u_qout/g_hold[1]``)
   * - top hold at SS and FF
     - +27.7 and +15.0 ps
     - +12.8 and +3.8 ps (``ahb_hwdata[16]`` to ``u_ahb/h_win_wdata[16]``)
   * - clock pin slew at TT, tile and top
     - 26.6 and 41.0 ps
     - 26.6 and 49.3 ps
   * - port skew, tile and top
     - 22.6 and 47.7 ps
     - 22.6 and 51.0 ps (limit 62.5)
   * - IR drop summed, VDD and VSS
     - 1.938% and 2.473%
     - 1.937% and 2.462%
   * - placed cells, tile and top
     - 27,903 and 44,142
     - 27,903 and 44,240
   * - top wire length
     - 424,652 um
     - 418,350 um
   * - power at TT, top
     - 61.53 mW
     - 61.50 mW
   * - flat timing, setup and hold at FF
     - +94.7 and +2.5 ps
     - +38.6 and +3.8 ps
   * - clock insertion at SS and FF
     - 517.1 and 328.3 ps
     - 521.5 and 330.3 ps

Own checks
----------

::

   check_floorplan: every check passed on build/bgo_tile/placed.odb
   check_floorplan: every check passed on build/bgo_top/placed.odb
   PASS flat_timing: worst setup_func 38.6, hold_func 3.8, regfile_read_setup 750.5, regfile_write_setup 450.8, regfile_read_hold 21.4, regfile_write_hold 18.5, setup_func_fast 237.0, setup_shift 4375.7, hold_shift 15.0, setup_shift_fast 4630.6 ps
   PASS clock_insertion: insertion delay at most 521.5 ps, at u_factor/pivot_pending$_SDFFE_PP0P_/CLK, at slow, limit 595 ps
   PASS clock_insertion: insertion delay at most 330.3 ps, at u_factor/pivot_pending$_SDFFE_PP0P_/CLK, at fast, limit 595 ps
   PASS scan_shift: bgo_tile, a known pattern through chains of 625/624/624/624 flops, 1 of them inverting
   PASS scan_shift: bgo_top, a known pattern through chains of 6225/6225/6225/6225/286 flops, 4 of them inverting
   PASS fourstate: 618 clk cycles without X or Z on the control outputs, ID 0x42474f01
   PASS vt_share: SLVT 19.2%, LVT 26.5%, RVT 54.3% of 27903 cells in build/bgo_tile/final.odb, SLVT limit 25%
   PASS vt_share: SLVT 12.9%, LVT 24.0%, RVT 63.1% of 44240 cells in build/bgo_top/final.odb, SLVT limit 25%
   PASS tile_outline: tile 82.080 x 74.790 um, aspect 1.097, starting utilization 51.92% (3013.5 of 5804.6 um2), widest channel 8.016 um at the top
   PASS ir_sum: VDD 0.152 + 1.785 = 1.937%, VSS 0.163 + 2.298 = 2.462%, limit 3.0% per rail

The worst hold path of each class at FF in the functional mode, flat::

   holdclass func fast port_to_top 3.8 ps from ahb_hwdata[16] to u_ahb/h_win_wdata[16]$_DFF_P_/D
   holdclass func fast tile_to_top 11.0 ps from u_tile_7/res_data[10]$_DFF_P_/QN to res_q_data[234]$_DFF_P_/D
   holdclass func fast top_to_top 15.0 ps from u_factor/tag_high[1]$_SDFF_PP0_/QN to u_factor/tag_high[2]$_SDFF_PP0_/SI
   holdclass func fast top_to_memory 15.2 ps from u_stage_spmm/g_skid[1].entry[13]$_DFF_P_/QN to u_mem_spmm_0/u_macro/wd_in[13]
   holdclass func fast tile_to_tile 17.2 ps from u_tile_2/g_lane[0].u_lane/u_fma/s3_exp_base[5]$_DFFE_PP_/QN to u_tile_2/g_lane[0].u_lane/u_fma/valid3$_SDFF_PP0_/SI
   holdclass func fast top_to_port 55.6 ps from u_ahb/ahb_hrdata[30]$_SDFF_PN0_/QN to ahb_hrdata[30]

The top's floorplan check
-------------------------

``flow/scripts/check_floorplan.tcl`` held the top to a 60 um spine while the
layout has 72 um, and nothing ran it at the top. It now takes the spine from
the die, as the macro placement does (72.19 um here), checks that it holds the
memories with their halos, and holds ``s_axis_``, ``m_axis_`` and ``clk`` to the
spine's centre region (the west end of the fabric staging macros to the east
end of the Q macros, 110.0 to 250.9 um). The old window of 40 um either side of
the die centre failed on six ``m_axis_`` pins, which the pin placement pushes
out past the M9 straps. ``make own-checks`` runs the check on both placed
levels and fails on a FAIL. On the top's floorplan database, where nothing is
placed, it fails (``FAIL: u_tile_0 R0 at (0.000, 0.000), expected R0 at y
150.980`` and 31 more).

Other changes found on the way
------------------------------

* ``make -j2`` ran ORFS synthesis twice at once, since ORFS names the netlist
  and its SDC as two targets of one recipe; the two runs raced on the memory
  report and the tile's synthesis failed. Synthesis now runs its own make with
  ``-j1``.
* Synthesis replaces ``synth.v`` only when its content changes.

Not run or not changed
----------------------

* Release 1.1 (commit ``4c9cb5d``, ``runs/release-1.1.rst``) was signed off under
  the release bars with this run's build folder.
* Hold at the top is +3.8 ps at FF on one port input (``ahb_hwdata[16]``) after
  the fix stage's reroute; no ECO round follows that stage.
* Top setup is +15.0 ps at SS, on the path from ``m_axis_tready`` to the clock
  gate of the Q hold registers; in top-23 the worst setup was +67.1 ps.
