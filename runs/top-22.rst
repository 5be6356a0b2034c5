top-22: the global router kept the north port nets off the tiles
==================================================================

The port stage of top-21 gave 18 north port nets a wider spacing after
routing, and ``ahb_hwdata[5]`` had 335.3 ps of slew at SS before it, over the
320 ps limit. Its wire was taken to cross the north tile on M7, some 83 um.
The routed database of top-21 shows otherwise.

Cause
-----

The DEF of top-21's final database gives each north port net's length by
layer. Of the 268 nets on the north edge, 19 run more than 70 um on M7, and the
rest go round the tiles::

   ahb_hsel          177.6 um: M2 1.2, M3 9.3, M4 30.7, M5 71.8, M6 60.4, M7 4.3
   s_axis_tdata[4]   167.9 um: M2 36.9, M3 70.2, M4 5.2, M5 14.3, M6 41.2, M7 0.1
   ahb_hwdata[0]     from its pin down to M2 in the 4 um strip above tile 3,
                     34 um east on M2, 80 um down the die's east edge on M3,
                     and back west in the spine to its buffer under the pin

The global route of top-21's ``cts`` database, written out as guides, takes
the same paths, so the detailed router only followed them. The router's own
congestion map after ``global_route`` shows why. Over every tile, M7 has a
capacity of 9 tracks a gcell and a usage of 9, that is, it is blocked, while
it has 9 and 3 (the 25% held back) over the channels and the spine. The
blockage stays when the tile's obstructions on M1 to M6 and its M6 supply pins
are deleted from the master, and when the supply grid is deleted. It goes
when the tiles are deleted, or when the master's class is changed from block
to core for the call::

   M7 at x = 322.5 um, y = 228 226 220 200 180 160 152 148 120 um
   as a block      9/4 9/3 9/9 9/9 9/9 9/9 9/9 9/3 9/3
   as a core cell  9/5 9/5 9/5 9/5 9/5 9/5 9/5 9/5 9/3

So this version of the global router blocks every routing layer over an
instance of a block, whatever its view says, and the north nets could only
reach the spine through the 8 um channels and the 4 um strips at the die's
edges, with about twice the wire on the thin lower layers. The analysis of
top-11, which put the missing capacity down to the supply via stacks, was
wrong.

Fix
---

``flow/scripts/route_globally.tcl`` takes the tile as a plain cell for each
global routing call (the ``grt`` stage, and the incremental routes of the ECO
and port stages) and makes it a block again at once, so that placement and
detailed routing see it as before. As a plain cell its obstructions on M1 to
M6 are still honoured; only M7 opens. The global router's resources on M7 rose
from 961,623 to 2,246,711 tracks and those of M2 to M6 stayed within 1%::

   M7  before   961623  648956  32.51%      after  2246711  1514872  32.57%
   M7  demand   5445 (0.84%)                after  31445 (2.08%)
   total wirelength  500948 um              after  491351 um, no overflow

Judged at global route
----------------------

The worst slew at each north port and the pins it drives, on global-route
parasitics of the ``grt`` database (the same estimate before and after)::

   before  235 north ports, over 272 ps: 27, worst m_axis_tdata[57] 367.6 ps
   after   235 north ports, over 272 ps: 0, worst hclk 168.1 ps

The ``grt`` stage's own report, in the flow's timing mode::

   before  worst slack max 4.41, worst slack min -10.01
   after   worst slack max 10.28, worst slack min 0.08

The port slew misses (``m_axis_tdata[57]`` 397.7 ps, ``ahb_hrdata[28]``
385.6 ps and nine more) have left the stage's slew report. The constant nets
into the tiles' unused address bits remain there, as in top-21; the ECO stage
gives them tie cells.

The change is a flow script, not the floorplan: pins, tiles, channels and the
supply grid are those of top-21, and the plan's route for the north nets (over
the north tiles on M7) is now the one taken.

Detailed route
--------------

The rebuild from the ``grt`` stage routed with 0 violations. By the DEF of
its ``routed`` database, 190 of the 269 north nets now run more than 70 um on
M7 (9 in top-21's ``routed`` database), the median north net is 83.8 um long
(121.3 um) and the longest 124.9 um (165.3 um)::

   top-21  north nets 269 with >70um M7 9 median length 121.314
   top-22  north nets 269 with >70um M7 190 median length 83.846

ECO rounds, port stage and sign-off
-----------------------------------

The stages after global routing ran from the ``grt`` database in a copy of the
release's build folder, at commit ``971702b``, with the flow's stage commands
(8 threads each). The tile, whose global routing and ECO scripts changed too,
was rebuilt from its ``grt`` stage by ``make`` and came out byte for byte as
in the release (same checksum of ``final.def``, same views). The top's
``grt`` stage ran twice with the same inputs, once by hand to judge it and
once by ``make``, with identical logs and databases; the later stages were run
from the first, and their files were then dated after the second so that make
takes them as up to date.

::

   stage   top-21                                        top-22
   eco     139 buffers, 490 hold buffers, 1486 nets      80 buffers, 289 hold buffers, 1011 nets
           73 router violations left                     70 router violations left
   eco2    44 buffers, 16 hold buffers, 114 nets, 0 left 1 buffer, 23 hold buffers, 47 nets, 0 left
   ports   18 port nets over 272 ps                      0 port nets over 272 ps

``signoff run signoff/bgo_top.toml --record`` on the result::

   figures: ... cell_area_um2=5494.7 wire_length_um=4.2346e+05 power_mw=61.423 period_ns=1.25 setup_slack_ns=0.033724 hold_slack_ns=0.01502 ...
   SIGNOFF PASS bgo_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``signoff run signoff/bgo_tile.toml`` on the rebuilt tile gave SIGNOFF PASS
(28 passed), with the release's figures.

.. list-table::
   :header-rows: 1

   * - figure
     - top-21 (release 1.0)
     - top-22
   * - setup at SS
     - +29.1 ps
     - +33.7 ps
   * - hold at SS and FF
     - +15.7 and +10.4 ps
     - +18.7 and +15.0 ps
   * - clock pin slew at TT
     - 43.3 ps
     - 38.1 ps
   * - port skew
     - 40.1 ps
     - 43.6 ps
   * - IR drop, VSS
     - 2.310%
     - 2.309%
   * - placed cells
     - 44,518
     - 44,213
   * - wire length
     - 433,629 um
     - 423,458 um
   * - port nets spaced by the port stage
     - 18
     - 0

Own checks on the same databases all pass::

   PASS flat_timing: worst setup_func 58.6, hold_func 4.8, regfile_read_setup 757.3, regfile_write_setup 459.1, ...
   PASS clock_insertion: insertion delay at most 518.8 ps, at u_qout/g_hold[1].entry[59]$_DFF_P_/CLK, at slow, limit 595 ps
   PASS clock_insertion: insertion delay at most 324.8 ps, at u_factor/tag_row[12]$_DFF_P_/CLK, at fast, limit 595 ps
   PASS scan_shift: bgo_top, a known pattern through chains of 6224/6224/6224/6223/286 flops, 1 of them inverting
   PASS fourstate: 618 clk cycles without X or Z on the control outputs, ID 0x42474f01
   PASS vt_share: SLVT 13.5%, LVT 24.2%, RVT 62.3% of 44213 cells in build/bgo_top/final.odb, SLVT limit 25%
   PASS tile_outline: tile 82.080 x 74.790 um, ...
   PASS ir_sum: VDD 0.139 + 1.786 = 1.925%, VSS 0.162 + 2.309 = 2.471%, limit 3.0% per rail

Flat hold fell from +9.2 to +4.8 ps at FF, and its worst path is now a port
input, not a tile output::

   holdclass func fast port_to_top 4.8 ps from s_axis_tdata[35] to u_stage_fabric/beat_data_q[35]$_DFF_P_/D
   holdclass func fast tile_to_top 10.4 ps from u_tile_6/res_data[6]$_DFF_P_/QN to res_q_data[198]$_DFF_P_/D

The input wires are now about half as long, so they add less delay, and
sign-off, which times the top with the tile's views, reads +15.0 ps there.

The difference on this path, which lies wholly in the top, comes from the
port budgets' reference. The SDC counts each port delay from the register
whose clock arrival is nearest the mean over the registers that the session
sees. Sign-off at the top sees the top's registers only, since the tiles are
blocks there. Flat timing sees the tiles' registers too, which are clocked
earlier. A flat session at FF on the top-22 databases (func mode, the SDC's
own procedure) gave::

   mean clock arrival, all 24,902 registers     245.8 ps
   top's own 4,926 registers                    259.3 ps
   tiles' 19,976 registers                      242.4 ps
   reference register chosen                    u_tile_4/u_regfile/g_entry[18].value[25]$_DFF_P_/CLK, 228.4 ps

So in flat timing the port's data is launched from a reference 13.5 ps
earlier on average than in sign-off, and the port hold reads correspondingly
worse. The flat figure is the more pessimistic one and is kept as it is. The
flat check now prints the reference register of each session.

Not run: one ``make signoff`` from an empty build folder at this commit; the
release 1.0 figures stay those of the README's table until it has run.
