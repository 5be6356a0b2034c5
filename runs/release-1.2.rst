Release 1.2
===========

Release 1.2 is commit ``ee14421``, tagged ``v1.2``. In a clean checkout of that
commit, with the build folder of runs tile-16 and top-25,
``SIGNOFF_RUN_JOBS=6 make -j2 signoff SIGNOFF_FLAGS=--release
HANDOFF_RUN=release-1.2`` (8 threads for every flow tool, ``signoff run -j 6``)
ran ``signoff run --release`` on the tile and on the top, and then the own
checks. Every step passed and the make ended with status 0. CI (``.ci/run`` on a fresh clone of the same commit, with an empty
HOME and neither ``FLOW_HOME`` nor ``PYTHON_EXE`` set) passed in 16 minutes.

Build folder
------------

``flow/scripts/swap.tcl`` changed after the sign-off of top-25 (a comment, the
``BUILD_DIR`` setting and a stop on a listed cell that is not in the design),
so its stamp differed. A first try of the same make, in a checkout under
``/tmp``, ran the stages ``swap`` and ``final``, the GDS, the views and the
hand-off of the top again. The stage swapped the same 7 cells, with the same
slacks before (-16.2 and -5.4 ps) and the same hold at FF through them
(+66.4 ps). In that checkout the sign-off found no locked limits to compare,
so ``lock`` was not applicable on the tile, and the try was stopped during the
top's sign-off. The run recorded here is the second, in another checkout of
the same commit, where ``lock`` compared both levels: every stamp matched, and
it ran both sign-offs and the own checks. The hand-off manifests of both levels name commit ``ee14421`` and run
release-1.2.

Sign-off
--------

::

   SIGNOFF PASS bgo_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS bgo_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``lock`` compared both levels with the locked limits (2 of 2 items each), the
``goals`` check held the outlines, the Gram and apply lane cycles and the
factor step, and ``record`` found every main figure within 2% of
``runs/signoff.csv`` (18 of 18 items at the tile, 21 of 21 at the top). The
figures equal those of tile-16 and top-25::

   bgo_tile: setup_slack_ns=0.040679 hold_slack_ns=0.01735 power_mw=2.4475 die_area_um2=6138.8
   bgo_top:  setup_slack_ns=0.026472 hold_slack_ns=0.015003 power_mw=61.538 die_area_um2=82883

With ``--release`` only the design's own bench counts for the mutants: the
tile stays at 29 of 30 and 16 of 20 (bars 85% and 70%), and the top at 29 of
30 and 18 of 20 with its three survivors (``runs/mutants.rst``). Coverage: top
99.618% of lines and 99.299% of branches, tile 100% and 100%.

Own checks
----------

::

   check_floorplan: every check passed on build/bgo_tile/placed.odb
   check_floorplan: every check passed on build/bgo_top/placed.odb
   PASS flat_timing: worst setup_func 54.0, hold_func 9.8, regfile_read_setup 750.5, regfile_write_setup 450.8, regfile_read_hold 21.4, regfile_write_hold 18.5, setup_func_fast 291.4, setup_shift 4405.5, hold_shift 15.1, setup_shift_fast 4642.5 ps
   PASS clock_insertion: insertion delay at most 547.8 ps, at u_qout/g_skid[1].entry[6]$_DFF_P_/CLK, at slow, limit 595 ps
   PASS clock_insertion: insertion delay at most 336.0 ps, at u_factor/rd_en$_SDFF_PP0_/CLK, at fast, limit 595 ps
   PASS scan_shift: bgo_tile, a known pattern through chains of 625/624/624/624 flops, 1 of them inverting
   PASS scan_shift: bgo_top, a known pattern through chains of 6225/6225/6225/6225/286 flops, 4 of them inverting
   PASS fourstate: 618 clk cycles without X or Z on the control outputs, ID 0x42474f01
   PASS vt_share: SLVT 19.2%, LVT 26.5%, RVT 54.3% of 27903 cells in build/bgo_tile/final.odb, SLVT limit 25%
   PASS vt_share: SLVT 12.7%, LVT 24.1%, RVT 63.2% of 44353 cells in build/bgo_top/final.odb, SLVT limit 25%
   PASS tile_outline: tile 82.080 x 74.790 um, aspect 1.097, starting utilization 51.92% (3013.5 of 5804.6 um2), widest channel 8.016 um at the top
   PASS ir_sum: VDD 0.152 + 1.785 = 1.937%, VSS 0.163 + 2.308 = 2.471%, limit 3.0% per rail

Not in this run
---------------

The layout stages before ``swap`` were not run again here; they are those of
runs tile-16 and top-25 (``runs/top-25.rst``). ``make stage-timing`` was not
run.
