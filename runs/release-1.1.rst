Release 1.1
===========

Release 1.1 is commit ``4c9cb5d``, tagged ``v1.1``. In a clean checkout of that
commit, with the build folder of the clean rebuild at commit ``04807bf`` (runs
tile-16 and top-24), ``SIGNOFF_RUN_JOBS=6 make -j2 signoff
SIGNOFF_FLAGS=--release HANDOFF_RUN=release-1.1`` (8 threads for every flow
tool, ``signoff run -j 6``) wrote the hand-off views of both levels, ran
``signoff run --release`` on the tile and on the top, and then the own checks.
Every step passed and the make ended with status 0. CI (``.ci/run`` on a fresh
clone of the same commit, with an empty HOME and neither ``FLOW_HOME`` nor
``PYTHON_EXE`` set) ran beside it and passed in about 19 minutes.

Build folder
------------

No stage input changed between ``04807bf`` and ``4c9cb5d``, so every stage
stamp matched and no stage ran again. The make rewrote the hand-off folders of
both levels, whose manifests name commit ``4c9cb5d`` and run release-1.1, and
ran both sign-offs and all own checks.

Sign-off
--------

::

   SIGNOFF PASS bgo_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS bgo_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``lock`` compared both levels with the locked limits (2 of 2 items each), the
``goals`` check held the outlines, the Gram and apply lane cycles and the
factor step, and ``record`` found every main figure within 2% of
``runs/signoff.csv`` (18 of 18 items at the tile, 21 of 21 at the top). The
figures equal those of tile-16 and top-24::

   bgo_tile: setup_slack_ns=0.040679 hold_slack_ns=0.01735 power_mw=2.4475 die_area_um2=6138.8
   bgo_top:  setup_slack_ns=0.015025 hold_slack_ns=0.00383 power_mw=61.5 die_area_um2=82883

With ``--release`` only the design's own bench counts for the mutants, so the
tile's own bench does not: the tile stays at 29 of 30 and 16 of 20 (bars 85%
and 70%), and the top at 29 of 30 and 18 of 20 with its three survivors
(``runs/mutants.rst``). Coverage: top 99.618% of lines and 99.299% of branches,
tile 100% and 100%.

Own checks
----------

::

   check_floorplan: every check passed on build/bgo_tile/placed.odb
   check_floorplan: every check passed on build/bgo_top/placed.odb
   PASS flat_timing: worst setup_func 38.6, hold_func 3.8, regfile_read_setup 750.5, regfile_write_setup 450.8, regfile_read_hold 21.4, regfile_write_hold 18.5, setup_func_fast 237.0, setup_shift 4375.7, hold_shift 15.0, setup_shift_fast 4630.6 ps
   PASS clock_insertion: insertion delay at most 521.5 ps, at u_factor/pivot_pending$_SDFFE_PP0P_/CLK, at slow, limit 595 ps
   PASS clock_insertion: insertion delay at most 330.3 ps, at u_factor/pivot_pending$_SDFFE_PP0P_/CLK, at fast, limit 595 ps
   PASS scan_shift: bgo_tile, a known pattern through chains of 625/624/624/624 flops, 1 of them inverting
   PASS scan_shift: bgo_top, a known pattern through chains of 6225/6225/6225/6225/286 flops, 4 of them inverting
   PASS fourstate: 618 clk cycles without X or Z on the control outputs, ID 0x42474f01
   PASS vt_share: SLVT 19.2%, LVT 26.5%, RVT 54.3% of 27903 cells in build/bgo_tile/final.odb, SLVT limit 25%
   PASS vt_share: SLVT 12.9%, LVT 24.0%, RVT 63.1% of 44240 cells in build/bgo_top/final.odb, SLVT limit 25%
   PASS tile_outline: tile 82.080 x 74.790 um, aspect 1.097, starting utilization 51.92% (3013.5 of 5804.6 um2), widest channel 8.016 um at the top
   PASS ir_sum: VDD 0.152 + 1.785 = 1.937%, VSS 0.163 + 2.298 = 2.462%, limit 3.0% per rail

Not in this run
---------------

The databases were not rebuilt from RTL here; the rebuild from an empty
folder is runs tile-16 and top-24 (``runs/top-24.rst``). ``make stage-timing``
was not run.
