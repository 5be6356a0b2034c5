cells: first synthesis and the choice of LANES
==============================================

The first full synthesis of both levels at LANES = 2 (ORFS, slang frontend,
LVT RVT SLVT, ``synth_stat.txt`` and the placed stage's own count) gave:

.. list-table::
   :header-rows: 1

   * - level
     - synthesized cells
     - placed cells (tile-05, top-06)
     - plan
   * - ``bgo_tile``
     - 23,530
     - 23,875
     - 28,000
   * - ``bgo_top`` (tiles as blocks)
     - 31,001
     - 31,145
     - 17,000
   * - whole die, eight tiles
     - 219,241
     - 222,145
     - 241,000

Inside the placed tile the two FMAs take 8,471 and 8,614 cells and the register
file 5,105. At the top the factor unit (its own FMA and divider included) and
the feeder are the largest units, 5,820 cells for the feeder alone, most of it
the V and W row registers.

At LANES = 1 the tile loses one FMA lane and the register file's lane 1 ports,
about 10,000 cells, which would give about 137,000 cells for the die. LANES = 2
comes nearest to the planned 241,000, so LANES stays at 2, the planned value.
The design was neither padded nor cut to reach the estimate. The one-lane build
is kept as a bench configuration (``flow/checks/lanes1.sh``).
