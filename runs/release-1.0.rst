Release 1.0
===========

Release 1.0 is commit ``dbd2c94``, tagged ``v1.0``. A fresh clone of that
commit ran ``make -j2 signoff SIGNOFF_FLAGS=--release HANDOFF_RUN=release-1.0``
(8 threads for every tool, ``signoff run -j 8``). It wrote the hand-off views
of both levels, ran ``signoff run --release`` on the tile and then on the top,
and then the own checks. Every step passed and the make ended with status 0.

Build folder
------------

The run used a copy of the build folder of the clean rebuild at commit
``333900d`` (runs tile-12 and top-21). No stage input changed between the two
commits, so the stage stamps matched and no stage ran again. Commit
``3a33c02`` moved the views, GDS, bumps and hand-off from date to content
stamps. Those new stamps were written once into the copied folder from the
scripts as they stood at ``333900d``, so that the changed view script counted
as a change. The run then redid exactly what that commit changed:

* the tile's views at SS, TT and FF and its interface view, each in a session
  of its own, which came out byte for byte as before (checksums in the stamp);
* the top's views, now written without the driving cell of the top's SDC
  (``ahb_hwdata[5]`` in the FF view: first table values 9.29 and 12.41 ps,
  against 16.40 and 19.37 ps with the driving cell);
* the hand-off folders of both levels, whose manifests name commit ``dbd2c94``
  and run release-1.0;
* both sign-offs and all own checks.

Sign-off
--------

::

   SIGNOFF PASS bgo_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS bgo_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``lock`` compared both levels with the locked limits (2 of 2 items each), the
``goals`` check held the outlines, and ``record`` found every main figure
within 2% of ``runs/signoff.csv`` (21 of 21 items at the top). The figures
equal those of tile-12 and top-21::

   bgo_tile: setup_slack_ns=0.050881 hold_slack_ns=0.017562 power_mw=2.4451 die_area_um2=6138.8
   bgo_top:  setup_slack_ns=0.029114 hold_slack_ns=0.010443 power_mw=61.451 die_area_um2=82883

With ``--release`` only the design's own bench counts for the mutants, so the
tile's own bench does not: the tile stays at 29 of 30 and 16 of 20 (bars 85%
and 70%), with the five survivors listed in ``runs/mutants.rst``, and the top
at 29 of 30 and 18 of 20 with its three. The top's ``drc`` check ran on 171 of
the die's 851 windows, as in every sign-off of the top.

Own checks
----------

::

   PASS flat_timing: worst setup_func 54.0, hold_func 9.2, regfile_read_setup 757.3, regfile_write_setup 459.1, ...
   PASS clock_insertion: insertion delay at most 524.9 ps, at u_qout/g_skid[1].entry[62]$_DFF_P_/CLK, at slow, limit 595 ps
   PASS clock_insertion: insertion delay at most 326.9 ps, at u_factor/r_load_col[2]$_SDFF_PN0_/CLK, at fast, limit 595 ps
   PASS scan_shift: bgo_top, a known pattern through chains of 6224/6224/6224/6223/286 flops, 1 of them inverting
   PASS fourstate: 618 clk cycles without X or Z on the control outputs, ID 0x42474f01
   PASS vt_share: SLVT 13.4%, LVT 24.3%, RVT 62.3% of 44518 cells in build/bgo_top/final.odb, SLVT limit 25%
   PASS tile_outline: tile 82.080 x 74.790 um, aspect 1.097, starting utilization 51.92% (3013.5 of 5804.6 um2), widest channel 8.016 um at the top
   PASS ir_sum: VDD 0.139 + 1.786 = 1.925%, VSS 0.162 + 2.310 = 2.472%, limit 3.0% per rail

The own checks now run after both sign-offs, and the IR sum read the top's
report as it should (in top-21 it ran beside the top's sign-off and failed).

Not in this run
---------------

The databases were not rebuilt from RTL here; the rebuild from an empty
folder is runs tile-12 and top-21 at ``333900d``. ``make stage-timing`` and
the routed pictures were not run again, since they read the same databases.
