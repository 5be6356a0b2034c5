top-01: blocks outside the core
===============================

The first floorplan of ``bgo_top`` took a core 4 um inside the die, and the tiles,
4 um from the die edge, did not fit it once the core was snapped to the sites::

   [ERROR MPL-0034] Cannot place u_tile_0 at (4.032, 128.79) (85.68, 203.58), outside of the core (4.05, 4.05) (354.942, 203.58).

The macros stage now places every block through odb (orientation, location,
status FIRM) at positions that it computes itself: tiles on the M5 pitch, so that
their pins lie on the top's tracks, and memories on the M4 pitch. Its own check
then looks for blocks outside the die or over one another. The core was changed
again in top-03.
