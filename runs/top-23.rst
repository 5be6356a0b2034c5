tile-15 and top-23: both levels rebuilt from an empty folder
===========================================================

A fresh clone of the repository at commit ``7920866``, with ``build/`` an empty
folder under the cache, ran ``make -j2 signoff SIGNOFF_FLAGS=--record``
(8 threads for every tool, ``signoff run -j 8``). It rebuilt the tile
(tile-15) from RTL to GDS and signed it off, and synthesized the top.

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
