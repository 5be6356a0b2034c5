tile-15 and top-23: both levels rebuilt from an empty folder
===========================================================

A fresh clone of the repository at commit ``7920866``, with ``build/`` an empty
folder under the cache, ran ``make -j2 signoff SIGNOFF_FLAGS=--record``
(8 threads for every tool, ``signoff run -j 8``). It rebuilt the tile
(tile-15) from RTL to GDS and signed it off, and synthesized the top. After
the stop described below, the same make at commit ``507803d``, in the same
build folder, built the top (top-23) from its floorplan to GDS, signed off
both levels with ``--record`` and ran the own checks. It ended with status 0.

Changes since tile-12 and top-21
--------------------------------

* Global routing passes over the tiles on M7 (commit ``971702b``, run top-22).
* The tile's outputs hold their data 45 ps past the tile's mean clock
  arrival, against 20 ps before (commit ``7920866``, judged at global route in
  run tile-14).
* Every stage after the tree loads with propagated clocks. The top's ``ports``
  and ``final`` stages had timed with ideal clocks in their own logs.

The make stopped at the tile's hand-off
---------------------------------------

After the tile's sign-off had passed, the make stopped in the tile's hand-off
step::

   handoff_manifest: commit 'v1.0-7-g7920866' is not a commit id as git describe --always --dirty gives it
   FAIL handoff_manifest: build/handoff/bgo_tile, 1 fault

Since the release tag exists, ``git describe`` names later commits after the
tag, and the manifest check refuses such a name. The Makefile now leaves tags
out of the name (commit ``507803d``), which changes no stage input. The clone
was moved to that commit and the same make was started again in the same
build folder. Every stage stamp matched, so no stage of the tile ran again.
The tile's sign-off ran once more at the new commit, beside the top's flow,
and gave the same figures. The top was built entirely by the second make.

Tile (tile-15)
--------------

Synthesis to the final database took 78 minutes, 56 of them in detailed
routing (8,075 violations after the first pass, 0 after the seventh). The
tile is 27,903 cells, 56 more than tile-12, and the tree stage added 2,686
hold buffers, as at global route in tile-14. At global route the flow's
figures equal tile-14's (hold 18.47 ps, area 3,584 um²), so the run repeats.

Sign-off passed::

   SIGNOFF PASS bgo_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=3556.9 wire_length_um=1.2107e+05 power_mw=2.4475 period_ns=1.25 setup_slack_ns=0.040679 hold_slack_ns=0.01735 ...

``lock`` compared the limits (2 of 2 items). Setup is 10.2 ps lower than in
tile-12; the worst path is still an input (``op_b[40]`` into its port
register, behind the hold buffers that the input's 0 ps minimum delay
calls for).

The outputs, timed on the final database with its extracted parasitics::

   corner  check   slack      at
   FF      hold     18.7 ps   res_data[10]
   SS      hold     89.5 ps   res_data[22]
   FF      setup   222.5 ps   res_data[5]
   SS      setup   101.2 ps   res_data[28]

At FF the worst output's data reaches the pin 73.6 ps after its register's
clock (``res_data[10]``: clock to QN 25.4 ps, two hold buffers, the inverter
and the port buffer). In the release's flat timing the worst output path took
59.5 ps from its register's clock to the pin (run tile-13's record).

Top (top-23)
------------

The top's flow ran in the second make, with the tile's views of this run:
floorplan to global route in 28 minutes, detailed routing in 59 (10,990
violations after the first pass, 0 after the seventh), then the two ECO rounds
and the port stage::

   stage   top-22                                        top-23
   eco     80 buffers, 289 hold buffers, 1011 nets       84 buffers, 724 hold buffers, 1873 nets
   eco2    1 buffer, 23 hold buffers, 47 nets, 0 left    1 buffer, 17 hold buffers, 36 nets, 0 left
   ports   0 port nets over 272 ps                       0 port nets over 272 ps

On the final database with its extracted parasitics, at SS, the worst slew at
any port or at a pin that a port's net drives is 186.8 ps
(``s_axis_tdata[58]``), and none of the 304 ports is over 272 ps, 85% of the
320 ps limit. The port stage therefore had nothing to do, and the worst port
slew is the same before and after it.

The top's placement and tree are new in this run, so the first ECO round had
more hold to repair than top-22, which reused the release's placement. The
``final`` stage's own report, now with propagated clocks, in the flow's
timing mode: setup +75.1 ps at SS, hold +25.7 ps at SS and +8.9 ps at FF.

Flat timing
-----------

``flow/checks/flat_timing.tcl`` (the script as of commit ``ddeb8e7``, which
prints the reference register) on the final databases of this run::

   PASS flat_timing: worst setup_func 94.7, hold_func 2.5, regfile_read_setup 750.5, regfile_write_setup 450.7, regfile_read_hold 21.4, regfile_write_hold 18.5, setup_func_fast 257.6, setup_shift 4425.5, hold_shift 15.2, setup_shift_fast 4662.1 ps

The worst hold path of each class at FF in the functional mode::

   holdclass func fast port_to_top 2.5 ps from s_axis_tdata[48] to u_stage_fabric/beat_data_q[48]$_DFF_P_/D
   holdclass func fast tile_to_top 10.5 ps from u_tile_7/res_data[22]$_DFF_P_/QN to res_q_data[246]$_DFF_P_/D
   holdclass func fast top_to_top 14.8 ps from u_factor/u_divsqrt/root[7]$_SDFFE_PP0P_/QN to u_factor/u_divsqrt/result[7]$_SDFFCE_PP0P_/D
   holdclass func fast top_to_memory 15.7 ps from u_stage_fabric/write_ptr[1]$_SDFFE_PP0P_/QN to u_mem_fabric_0/u_macro/addr_in[0]
   holdclass func fast tile_to_tile 17.0 ps from u_tile_4/g_lane[0].u_lane/u_fma/s3_exp_base[5]$_DFFE_PP_/QN to u_tile_4/g_lane[0].u_lane/u_fma/valid3$_SDFF_PP0_/SI
   holdclass func fast top_to_port 55.1 ps from u_ahb/ahb_hrdata[8]$_SDFF_PN0_/QN to ahb_hrdata[8]

The worst port input is lower than in top-22 (+4.8 ps), for the reason given
in top-22's record. Here the reference register is
``u_tile_1/g_lane[1].u_lane/u_fma/s5_round_up`` at 223.0 ps, the mean over
all registers 241.0 ps and over the top's own 256.8 ps.

The tile-to-top class did not gain what the budget gave the tile. The worst
such path now reads (FF, flat)::

   launch clock at u_tile_7/res_data[22]       213.1 ps
   clock to QN, two hold buffers, inverter, port buffer   70.2 ps to the tile's pin
   wire to res_q_data[246]                       0.7 ps, arrival 284.0 ps
   capture clock 267.3, uncertainty 10.0, pessimism -8.9, hold 5.2   required 273.6 ps
   slack 10.5 ps

In the release the same class had 59.5 ps inside the tile and 14.2 ps of wire
in the top, with the capture clock 59.7 ps after the launch. Now the tile
adds 11 ps, but the top, placed anew, put the capture registers next to the
tile's pins, and the wire delay there fell by 13.5 ps. The margin on this
class is now held inside the tile, where no reroute at the top can move it,
but its size is about what it was (+9.2 ps in the release, +10.4 ps in
top-22, +10.5 ps here).

Sign-off
--------

::

   SIGNOFF PASS bgo_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bgo_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... cell_area_um2=5483.2 wire_length_um=4.2465e+05 power_mw=61.526 period_ns=1.25 setup_slack_ns=0.06711 hold_slack_ns=0.014999 ...

``lock`` compared both levels with the locked limits, and ``goals`` held the
outlines (4 of 4 at the top). ``record`` wrote ``runs/signoff.csv`` from this
run. The worst hold at FF at the top is a scan path inside the top
(``res_q_data[17]`` to ``u_stage_fabric/beat_data_q[56]``, +15.0 ps), and the
top's ``drc`` check ran on 171 of the die's 851 windows, as in every sign-off
of the top.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (tile-12, top-21)
     - tile-15, top-23
   * - tile setup at SS, hold at SS and FF
     - +50.9, +44.7, +17.6 ps
     - +40.7, +44.0, +17.4 ps
   * - top setup at SS
     - +29.1 ps
     - +67.1 ps
   * - top hold at SS and FF
     - +15.7 and +10.4 ps
     - +27.7 and +15.0 ps
   * - clock pin slew at TT, tile and top
     - 26.5 and 43.3 ps
     - 26.6 and 41.0 ps
   * - port skew, tile and top
     - 23.0 and 40.1 ps
     - 22.6 and 47.7 ps (limit 62.5)
   * - IR drop summed, VDD and VSS
     - 1.925% and 2.472%
     - 1.938% and 2.473%
   * - placed cells, tile and top
     - 27,847 and 44,518
     - 27,903 and 44,142
   * - top wire length
     - 423,458 um (top-22)
     - 424,652 um
   * - flat timing, setup and hold at FF
     - +54.0 and +9.2 ps
     - +94.7 and +2.5 ps
   * - clock insertion at SS and FF
     - 524.9 and 326.9 ps
     - 517.1 and 328.3 ps

Own checks
----------

::

   PASS flat_timing: worst setup_func 94.7, hold_func 2.5, regfile_read_setup 750.5, regfile_write_setup 450.7, regfile_read_hold 21.4, regfile_write_hold 18.5, ...
   PASS clock_insertion: insertion delay at most 517.1 ps, at u_factor/u_fma/s3_magnitude[64]$_DFFE_PP_/CLK, at slow, limit 595 ps
   PASS clock_insertion: insertion delay at most 328.3 ps, at u_factor/d2_bsrc[1]$_DFF_P_/CLK, at fast, limit 595 ps
   PASS scan_shift: bgo_tile, a known pattern through chains of 625/624/624/624 flops, 1 of them inverting
   PASS scan_shift: bgo_top, a known pattern through chains of 6224/6224/6224/6223/286 flops, 1 of them inverting
   PASS fourstate: 618 clk cycles without X or Z on the control outputs, ID 0x42474f01
   PASS vt_share: SLVT 19.2%, LVT 26.5%, RVT 54.3% of 27903 cells in build/bgo_tile/final.odb, SLVT limit 25%
   PASS vt_share: SLVT 13.5%, LVT 24.2%, RVT 62.3% of 44142 cells in build/bgo_top/final.odb, SLVT limit 25%
   PASS tile_outline: tile 82.080 x 74.790 um, aspect 1.097, starting utilization 51.92% (3013.5 of 5804.6 um2), widest channel 8.016 um at the top
   PASS ir_sum: VDD 0.152 + 1.786 = 1.938%, VSS 0.163 + 2.309 = 2.473%, limit 3.0% per rail

The own checks ran at ``507803d``, whose flat timing script is the one that
prints the reference register; the flat figures above equal those of the
separate run of the same script.

Not run or not changed
----------------------

* No release was cut from this run. Release 1.0 stays at ``dbd2c94``.
* The flat port hold (+2.5 ps) is the most pessimistic reading of the port
  budget (see top-22's record); sign-off's port hold at FF is not the binding
  path and reads above +15.0 ps.
* The first make's tile stages ran at ``7920866``; the second make found their
  stamps matching at ``507803d`` and did not rerun them.

