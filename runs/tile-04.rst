tile-04: SLVT share
===================

With the second FMA (compound adder, slang frontend), synthesis left 35.1% of the
tile's cells in SLVT, and power recovery after placement brought that only to
27.5%, over the specification's 25% cap::

   cells: total                                      22397
   cells: LVT 3727, RVT 12517, SLVT 6153 (27.5%)

Power recovery stops at the slack it keeps in hand, and this tile had 107 ps
to spare. The global placement stage now ranks the SLVT cells by the worst slack
of their outputs and moves those with the most slack to the LVT cell of the same
footprint, until at most 22% of the cells are SLVT, then repairs setup once more.
The 3-point margin is left for the repairs after the clock tree.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - SLVT share
     - cells moved
   * - tile-04
     - +107.4
     - 0
     - 27.5%
     -
   * - tile-05
     - +112.1
     - 0
     - 22.0%
     - 1,214

Slack went up by 5 ps because the LVT cells load their drivers less. The share
is counted over placed standard cells without taps and end caps.
