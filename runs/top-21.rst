tile-12 and top-21: both levels rebuilt from a clean checkout
=============================================================

A fresh clone of the repository at commit ``ea4545b``, with ``build/`` an empty
folder under the cache, ran ``make signoff SIGNOFF_FLAGS=--record`` (8 threads
for every tool, ``signoff run -j 8``). It rebuilt the tile (tile-12) and then
the top (top-21) from RTL to GDS, ran ``signoff run --record`` on each level
and then the own checks. Nothing was taken from an earlier build.

Changes since top-20
--------------------

The lock now carries the outline as a goal on ``die_area_um2`` at both levels
(tile at most 6,200 um², top at most 83,500 um²). The tile's outputs got a hold
budget of 20 ps (``set_output_delay -min -20`` on ``res_valid``, ``res_data``
and ``scan_out``), meant to give the top's capture registers, which are clocked
later than the tile's launch registers, some margin from inside the tile.

Make deleted the synthesis stamps
---------------------------------

The run's make was stopped once, after the tile's final stage, to restart it
with two jobs so that the tile's sign-off would overlap the top's flow. The
restarted make began the tile again from synthesis. The synthesis stamp
(``build/LEVEL/synth.sum``) is named only by a pattern rule, so make took it
for an intermediate file and deleted it on exit, and the next make wrote it
anew, newer than the netlist. Every stage after it was then out of date, so a
new make in a finished build always rebuilt everything. This is why the main
build's stamps had seemed inconsistent with the scripts in earlier sessions.

The restarted make was stopped again in the tile's ``pins`` stage. Its
``floorplan`` and ``scan`` stages had written databases of the same size as
the first make's (13,357,009 and 13,573,665 bytes), from the same scripts. The
stamp was written again, the dates of the tile's databases were set back in
stage order, and ``make build/bgo_tile/final.odb`` then had nothing to do. The
Makefile now declares the stamps precious (commit ``333900d``), and the run
went on from that commit with ``make -j2``. No stage input differs between
``ea4545b`` and ``333900d``.

Tile (tile-12)
--------------

Sign-off passed, with the same figures as tile-11: 27,847 placed cells, setup
+50.9 ps at SS, hold +17.6 ps at FF, IR drop 0.162%, 0 router violations::

   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bgo_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

The lock check reads ``N/A`` in a clone outside the project's own tree, since
the lock it compares with lies beside the project; the limits it holds are
the ones copied into ``signoff/``.

The output hold budget changed nothing in the tile. The worst output path at
FF already holds 19.4 ps past the budget (``res_data[15]``: clock to QN 27.6
ps, the inverter and the port buffer 22 ps), so no cell was added. The tile
therefore gives the top no more margin than before, and a budget that does
would have to be larger than about 40 ps.

Detailed routing of the tile took 60 minutes (8,065 violations after the
first pass, 0 after the ninth).

Stage timing in the sign-off modes (``make stage-timing``, on the run's
databases; placed stages on the placement estimate, routed stages on the
SPEF extracted from them)::

   stage_timing: bgo_tile placed func setup SS 196.3 ps (TNS 0.0), hold SS 5.7 ps, hold FF -2.3 ps, parasitics placement estimate
   stage_timing: bgo_tile placed shift setup SS 4832.9 ps (TNS 0.0), hold SS 8.8 ps, hold FF -2.0 ps, parasitics placement estimate
   stage_timing: bgo_tile cts func setup SS 52.8 ps (TNS 0.0), hold SS 44.1 ps, hold FF 19.9 ps, parasitics placement estimate
   stage_timing: bgo_tile cts shift setup SS 4729.1 ps (TNS 0.0), hold SS 52.5 ps, hold FF 19.9 ps, parasitics placement estimate
   stage_timing: bgo_tile grt func setup SS 49.2 ps (TNS 0.0), hold SS 44.1 ps, hold FF 19.9 ps, parasitics placement estimate
   stage_timing: bgo_tile grt shift setup SS 4729.1 ps (TNS 0.0), hold SS 52.5 ps, hold FF 19.9 ps, parasitics placement estimate
   stage_timing: bgo_tile routed func setup SS 42.5 ps (TNS 0.0), hold SS 44.7 ps, hold FF 17.6 ps, parasitics eco_routed.spef
   stage_timing: bgo_tile routed shift setup SS 4725.9 ps (TNS 0.0), hold SS 52.9 ps, hold FF 20.3 ps, parasitics eco_routed.spef
   stage_timing: bgo_tile eco func setup SS 42.5 ps (TNS 0.0), hold SS 44.7 ps, hold FF 17.6 ps, parasitics final.spef
   stage_timing: bgo_tile eco shift setup SS 4725.9 ps (TNS 0.0), hold SS 52.9 ps, hold FF 20.3 ps, parasitics final.spef
   stage_timing: bgo_tile final func setup SS 42.5 ps (TNS 0.0), hold SS 44.7 ps, hold FF 17.6 ps, parasitics final.spef
   stage_timing: bgo_tile final shift setup SS 4725.9 ps (TNS 0.0), hold SS 52.9 ps, hold FF 20.3 ps, parasitics final.spef

In the functional mode the tile's setup reads +42.5 ps on the flow's
extraction and +50.9 ps in sign-off. The flow's own reports, with ``scan_en``
free, read -50.9 ps after global routing, on ``scan_en`` paths that neither
sign-off mode has.

Top (top-21)
------------

The top was placed anew with the current SDC, so it no longer rests on the
placement of top-14. Global routing had no overflow on any layer (M7 at 0.84%
of its capacity). Detailed routing took 47 minutes and ended with 0
violations (10,613 after the first pass).

The first ECO round found hold down to -10.4 ps at FF in the functional mode
on its own extraction, added 490 hold buffers, gave 106 port output buffers
over 40 um from their pins the BUFx12f master and 16 constant loads tie cells
of their own, and routed 1,486 nets again. The router stopped once on a pin
without an access point (DRT-1231 on ``u_factor/u_fma/g_level2[0].u_csa/_117_``,
a cell the ECO had not touched), and the stage removed that cell's wires and
routed again, as it is written to; the round took 70 minutes. The second round
started from setup +26.0 ps and hold +0.8 ps at FF, added 16 hold buffers, 60
cells in all, and routed 114 nets again.

The port stage then picked 18 nets whose port slew, on its own extraction,
was over 272 ps (85% of the 320 ps limit), against 13 in top-20, and one of
them over the limit::

   eco_ports: ahb_hwdata[5] 335.3 ps
   eco_ports: ahb_hwdata[0] 317.9 ps
   eco_ports: s_axis_tdata[5] 312.4 ps
   eco_ports: 18 port nets over 272 ps get three times the minimum spacing on M2 to M7

Nine of the 18 are AHB ports above the factor unit, six are stream inputs
and three stream outputs. That is more than a handful, so the north pins are
the next floorplan question (README, open items).

Stage timing in the sign-off modes, on the run's databases::

   stage_timing: bgo_top placed func setup SS 148.1 ps (TNS 0.0), hold SS 8.5 ps, hold FF -15.5 ps, parasitics placement estimate
   stage_timing: bgo_top placed shift setup SS 4485.8 ps (TNS 0.0), hold SS 8.5 ps, hold FF -10.8 ps, parasitics placement estimate
   stage_timing: bgo_top cts func setup SS 85.0 ps (TNS 0.0), hold SS 20.1 ps, hold FF 17.5 ps, parasitics placement estimate
   stage_timing: bgo_top cts shift setup SS 4373.0 ps (TNS 0.0), hold SS 46.6 ps, hold FF 19.0 ps, parasitics placement estimate
   stage_timing: bgo_top grt func setup SS 85.0 ps (TNS 0.0), hold SS 20.1 ps, hold FF 17.5 ps, parasitics placement estimate
   stage_timing: bgo_top grt shift setup SS 4373.0 ps (TNS 0.0), hold SS 46.6 ps, hold FF 19.0 ps, parasitics placement estimate
   stage_timing: bgo_top routed func setup SS 106.6 ps (TNS 0.0), hold SS -8.0 ps, hold FF -10.4 ps, parasitics eco_routed.spef
   stage_timing: bgo_top routed shift setup SS 4324.0 ps (TNS 0.0), hold SS 35.0 ps, hold FF 2.2 ps, parasitics eco_routed.spef
   stage_timing: bgo_top eco func setup SS 26.0 ps (TNS 0.0), hold SS 15.9 ps, hold FF 0.8 ps, parasitics eco2_routed.spef
   stage_timing: bgo_top eco shift setup SS 4302.1 ps (TNS 0.0), hold SS 22.1 ps, hold FF 0.9 ps, parasitics eco2_routed.spef
   stage_timing: bgo_top eco2 func setup SS 26.0 ps (TNS 0.0), hold SS 15.7 ps, hold FF 10.4 ps, parasitics ports_routed.spef
   stage_timing: bgo_top eco2 shift setup SS 4320.4 ps (TNS 0.0), hold SS 34.6 ps, hold FF 15.0 ps, parasitics ports_routed.spef
   stage_timing: bgo_top final func setup SS 26.0 ps (TNS 0.0), hold SS 15.7 ps, hold FF 10.4 ps, parasitics final.spef
   stage_timing: bgo_top final shift setup SS 4333.5 ps (TNS 0.0), hold SS 34.6 ps, hold FF 15.0 ps, parasitics final.spef

After the first ECO round the worst setup path runs from ``m_axis_tready``
through two hold buffers that the round put on that input to the clock gate
``u_qout/g_hold[1].u_gate/u_icg`` (+26.0 ps, against +53.6 ps in top-20). The
placed and routed figures of the top's flow mode, with ``scan_en`` free, differ
from these; the figures above are the sign-off modes'.

The second round left setup unchanged and lifted hold at FF from +0.8 to +10.4
ps in the functional mode, on the flow's extraction.

Own checks on the rebuild's databases
-------------------------------------

The own checks ran from the same make, beside the top's sign-off (``-j2``)::

   PASS flat_timing: worst setup_func 54.0, hold_func 9.2, regfile_read_setup 757.3, regfile_write_setup 459.1, regfile_read_hold 22.7, regfile_write_hold 18.2, setup_func_fast 270.7, setup_shift 4312.1, hold_shift 15.0, setup_shift_fast 4560.3 ps
   PASS clock_insertion: insertion delay at most 524.9 ps, at u_qout/g_skid[1].entry[62]$_DFF_P_/CLK, at slow, limit 595 ps
   PASS clock_insertion: insertion delay at most 326.9 ps, at u_factor/r_load_col[2]$_SDFF_PN0_/CLK, at fast, limit 595 ps
   PASS scan_shift: bgo_tile, a known pattern through chains of 625/624/624/624 flops, 1 of them inverting
   PASS fourstate: 618 clk cycles without X or Z on the control outputs, ID 0x42474f01
   PASS vt_share: SLVT 19.2%, LVT 26.5%, RVT 54.2% of 27847 cells in build/bgo_tile/final.odb, SLVT limit 25%
   PASS vt_share: SLVT 13.4%, LVT 24.3%, RVT 62.3% of 44518 cells in build/bgo_top/final.odb, SLVT limit 25%
   PASS tile_outline: tile 82.080 x 74.790 um, aspect 1.097, starting utilization 51.92% (3013.5 of 5804.6 um2), widest channel 8.016 um at the top
   FAIL ir_sum: [Errno 2] No such file or directory: 'build/signoff/bgo_top/report.json'

The IR sum failed because, under ``-j2``, the own checks ran beside the top's
sign-off and read its report before it was written. The ``signoff`` target
now runs the own checks only after both sign-offs. Run again after the sign-off, in the
same build folder::

   PASS ir_sum: VDD 0.139 + 1.786 = 1.925%, VSS 0.162 + 2.310 = 2.472%, limit 3.0% per rail

Flat timing's hold is +9.2 ps at FF (top-20: +4.2 ps). The worst hold path of
each class, at FF in the functional mode (``holdclass`` lines of the check)::

   holdclass func fast tile_to_top 9.2 ps from u_tile_4/res_data[26]$_DFF_P_/QN to res_q_data[154]$_DFF_P_/D
   holdclass func fast top_to_top 15.0 ps from u_stage_fabric/count[1]$_SDFF_PP0_/QN to u_ctrl/gram_start$_SDFF_PP0_/SI
   holdclass func fast tile_to_tile 15.3 ps from u_tile_4/g_lane[0].u_lane/u_fma/s3_exp_base[5]$_DFFE_PP_/QN to u_tile_4/g_lane[0].u_lane/u_fma/valid3$_SDFF_PP0_/SI
   holdclass func fast top_to_memory 16.0 ps from u_stage_spmm/g_skid[0].entry[28]$_DFF_P_/QN to u_mem_spmm_0/u_macro/wd_in[28]
   holdclass func fast port_to_top 21.4 ps from ahb_hwdata[16] to u_ahb/h_win_wdata[16]$_DFF_P_/D
   holdclass func fast top_to_port 73.4 ps from u_ahb/ahb_hrdata[3]$_SDFF_PN0_/QN to ahb_hrdata[3]

and in the shift mode::

   holdclass shift fast top_to_top 15.0 ps from u_stage_fabric/count[1]$_SDFF_PP0_/QN to u_ctrl/gram_start$_SDFF_PP0_/SI
   holdclass shift fast top_to_memory 18.7 ps from u_factor/mem_ce$_SDFF_PP0_/QN to u_mem_factor/u_macro/ce_in
   holdclass shift fast tile_to_tile 20.3 ps from u_tile_5/g_lane[1].u_lane/entry_pipe[3][1]$_DFF_P_/QN to u_tile_5/g_lane[1].u_lane/entry_pipe[4][1]$_DFF_P_/D
   holdclass shift fast port_to_top 36.2 ps from w_data[62] to u_stage_spmm/beat_data_q[62]$_DFF_P_/D
   holdclass shift fast tile_to_top 50.8 ps from u_tile_0/res_valid$_SDFF_PN0_/QN to res_q_valid$_SDFF_PP0_/D
   holdclass shift fast top_to_tile 83.0 ps from u_feed/g_lane[1].ctl_q[2]$_SDFF_PP0_/QN to u_tile_4/field_port[10]$_DFF_P_/D
   holdclass shift fast top_to_port 74.4 ps from u_ahb/ahb_hrdata[3]$_SDFF_PN0_/QN to ahb_hrdata[3]

A class without a line had no path under 100 ps. The tile outputs into the
top's ``res_q_data`` registers stay the worst class, as in top-20, so the
boundary is still where hold is thinnest.

Sign-off of the top
-------------------

``signoff run signoff/bgo_top.toml -j 8 --record`` gave SIGNOFF PASS with the
outline goal::

   PASS  electrical   13 of 13 items passed, 175 s
   PASS  slack        36 of 36 items passed, 176 s
   PASS  clocks       16 of 16 items passed, 631 s
   PASS  ir           2 of 2 items passed, 794 s
   PASS  lvs          7 of 7 items passed, 841 s
   PASS  mutants      2 of 2 items passed, 2231 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS bgo_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - top-20
     - top-21
   * - placed cells
     - 44,351
     - 44,518
   * - setup, SS
     - +53.6 ps
     - +29.1 ps
   * - hold, SS and FF
     - +18.4 and +7.4 ps
     - +15.7 and +10.4 ps
   * - flat timing, setup and hold at FF
     - +79.0 and +4.2 ps
     - +54.0 and +9.2 ps
   * - clock pin slew at TT
     - 39.8 ps
     - 43.3 ps
   * - port skew at SS
     - 51.9 ps
     - 40.1 ps
   * - insertion delay, latest at SS
     - 531.6 ps
     - 524.9 ps
   * - IR drop, VDD and VSS
     - 1.786 and 2.309%
     - 1.786 and 2.310%
   * - power at TT
     - 61.6 mW
     - 61.5 mW
   * - port nets given wider spacing
     - 13
     - 18

Setup is 24.5 ps lower than in top-20, through the hold buffers that the first
ECO round put on ``m_axis_tready``; hold at FF is 3 ps higher. The make's last
lines report the IR sum's failure, so the make as a whole ended with an error
although both sign-offs passed. The hand-off folders of this run were written
by the hand-off recipe of ``333900d``, whose per-mode SDC was written before
the SPEF was read (corrected in ``6fb06b0``).

Not run: ``make stage-timing`` as a make target for the top (the same script
ran by hand on each stage's database, with the same SPEF files); the lock
check, which compares with the lock beside the project and so reads ``N/A`` in
a clone elsewhere.
