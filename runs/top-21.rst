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

After the first ECO round the worst setup path runs from ``m_axis_tready``
through two hold buffers that the round put on that input to the clock gate
``u_qout/g_hold[1].u_gate/u_icg`` (+26.0 ps, against +53.6 ps in top-20). The
placed and routed figures of the top's flow mode, with ``scan_en`` free, differ
from these; the figures above are the sign-off modes'.

The run was still in its port stage when this record was written.
