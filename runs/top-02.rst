top-02: rails to the M9 mesh
============================

The plan joins the cell rails straight to the M8 and M9 mesh by via stacks.
pdngen could not build the M2 to M9 stacks and left every rail segment in the spine
unconnected::

   [WARNING PDN-0178] Remaining channel (53.5140, 82.3410) - (107.0820, 88.5690) on M2 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

The top grid now carries M5 straps (0.12 um at 5.4 um, as in the tile) that join
the rails with M2 to M5 stacks, the kit's usual connection, and reach M8 by
M5 to M8 stacks with the V6 cut pitch of 0.34 by 0.08 um. M8 joins M9 with a cut
pitch of 0.114 um. The memories' M4 pins join the M5 straps. With that, both nets
connect (PSM-0040 on VDD and VSS).

A second finding stands open: pdngen removes the core grid's M8 straps over a
block that has a grid of its own, so over the tiles the mesh is M9 alone, joined
to each tile's M6 straps by 112 (VDD) and 98 (VSS) stacks in ``u_tile_0``. A grid
for each tile with M8 straps in line with the core's left the north tiles' VDD
unconnected (PSM-0069), and was dropped. The drop over the tiles is not yet
analysed.

55 memory pin crossings got no M4 to M5 via (PDN-0110), at the memories' edges.
They are not yet looked at.
