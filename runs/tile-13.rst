tile-13 and tile-14: output hold budget judged at global route
===============================================================

The worst hold path across the hierarchy at FF is a tile output into the
top's Q assembly, in flat timing of the release build (``flat_timing``,
``func_fast.log``)::

   clock network delay (propagated)   239.7   u_tile_4/res_data[26]$_DFF_P_/CLK
   res_data[26]$_DFF_P_/QN             31.4
   u_tile_4/_391_/Y (INVx1)             8.5
   u_tile_4/output2994/Y (BUFx2)       19.6
   res_q_data[154]$_DFF_P_/D           14.2   arrival 313.4
   clock network delay (propagated)   299.4   res_q_data[154]$_DFF_P_/CLK
   uncertainty 10.0, pessimism -6.7, hold 1.5   required 304.3
   slack 9.2 (MET)

The top's capture register is clocked 59.7 ps after the tile's launch
register, and the tile's own output path (59.5 ps to its pin) covers that with
little to spare. Sign-off at the top, which reads the tile's timing view,
gives the same class +10.4 ps; its setup slack on the same registers is
912.1 ps at SS (``res_q_data[156]``), so the class can take delay.

The tile's budget of 20 ps (run tile-12) added nothing, because the outputs
already held it. Two larger budgets were run from the tile's floorplan to
global route, in a separate build folder, with nothing else changed. The
figures are on global-route parasitics, at the output pins, from the clock
source (hold at FF, setup at SS)::

   budget   hold buffers   FF arrival   FF hold slack   SS setup slack
   20 ps    2,716          181 ps       21.2 ps         193.1 ps       (tile-12 scripts)
   45 ps    2,686          206 ps       21.7 ps          97.1 ps       (tile-14)
   75 ps    2,734          243 ps       28.3 ps          16.6 ps       (tile-13)

The hold buffers that the tree stage adds are about 3.5 times slower at SS
than at FF, so every picosecond of delay gained at FF costs about 3.5 at SS
inside the tile. A budget of 75 ps leaves the outputs 16.6 ps of setup before
routing, too little. A budget of 45 ps moves the data at the tile's pins 25 ps
later at FF, which should take the class from +9.2 ps to about +34 ps in flat
timing, and leaves 97 ps of output setup in the tile. The flow's own figures
at global route were unchanged (hold 18.47 ps, setup -51.0 ps in the mode with
``scan_en`` free).

Not done: neither budget went on to routing or to the top, since a change of
the tile's constraints rebuilds both levels from the floorplan, which did not
fit beside the top-22 rebuild. A budget of 45 ps is the next change of the
tile's constraints.
