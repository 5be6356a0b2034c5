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

The top's flow from the floorplan to the second ECO round ran in the second
make, with the tile's views of this run. Its sign-off and the own checks had
not finished when this part of the record was written, so the top's figures
are not yet recorded here.
