# Forktail-BGO

Forktail-BGO is the block-Gram orthogonalization engine at the end of each SpMM
cluster of a sparse-solver accelerator. It accumulates the 8x8 Gram matrix
G = VᵀW of two streamed row blocks, factors it by Cholesky (G = RᵀR), inverts
R, and applies X = R⁻¹ to a third stream as Q = W X. All arithmetic is binary32
with fused multiply-add, round to nearest even and flush to zero, in a fixed
order, so results are bit-exact against the reference model. The design is
`bgo_top` with eight hardened tiles `bgo_tile` (two FMA lanes each, LANES = 2)
and seven SRAMs, on ASAP7 at 1.25 ns (800 MHz) at SS, 0.63 V, 100 C.

![final top, cells coloured by module](doc/images/bgo_top_modules.png)

The final top of the clean rebuild (run top-23), cells coloured by module:
the eight tiles (grey) in two rows, and between them the spine with its seven
SRAMs (grey). From west to east the spine holds the SpMM staging unit (light orange,
with its two macros), the feeder (pink), the fabric staging unit (pale blue,
with its two macros), the factor unit (brown) around the Q macros and the Q
assembly (cyan), the AHB port (green) and crossings (red) in the north-east,
and the factor unit's macro at the east end. Routed pictures of both levels
are in `doc/images/`.

**Release 1.0** is commit `dbd2c94`, tagged `v1.0`, and both levels are signed
off there. A clean checkout of that commit ran `make signoff
SIGNOFF_FLAGS=--release`, which wrote the hand-off views of both levels, gave
SIGNOFF PASS under the release bars on `bgo_tile` (28 checks) and on `bgo_top`
(30 checks), and passed every own check (`runs/release-1.0.rst`). Its build
folder was that of the clean rebuild at commit `333900d` (runs tile-12 and
top-21, `runs/top-21.rst`), which had made both levels from RTL to GDS in an
empty folder; no stage input changed between the two commits. Later changes
(an ECO, another speed grade, a derivative) start from the release and its
scripts.

After the release, global routing passes over the tiles on M7 (run top-22),
so the north port wires cross the tiles as planned instead of going round
them, and the tile's outputs hold their data 45 ps past its mean clock
arrival. A `make signoff SIGNOFF_FLAGS=--record` from an empty build folder
with these changes (runs tile-15 and top-23, commit `507803d`,
`runs/top-23.rst`) gave SIGNOFF PASS on both levels and passed every own
check. `runs/signoff.csv` holds that run's figures. No release has been cut
from it yet.

## Targets and results

The figures come from the clean rebuild at commit `507803d` (runs tile-15
and top-23), one `make signoff` from an empty build folder; its tile stages
were built by the same command at commit `7920866`, whose stage inputs are
identical (`runs/top-23.rst`). The table `runs/runs.csv` and the records in
`runs/` give each run. Timing is sign-off's: extracted parasitics, propagated
clocks, 5% derate, 38 ps of setup and 10 ps of hold uncertainty.

| target | limit | measured | run |
|---|---|---|---|
| Gram throughput | 4 cycles a row at 2 lanes | 4.000 | bench `workload` |
| apply throughput | 4 cycles a row at 2 lanes | 4.000 | bench `workload` |
| factor step | 1,500 cycles | 982 (1,089 at one lane) | bench `workload`, `flow/checks/lanes1.sh` |
| bench runs | all pass | pass at both levels (16 items at the top, 15 at the tile) | `signoff` bench, top-23, tile-15 |
| mutants | 85% of 30, 70% of 20 control | top 29 of 30 and 18 of 20; tile 30 of 30 and 20 of 20 with its own bench, 29 and 16 by the design's bench alone, which is what `--release` counts | `signoff --only mutants` at commit `3f7a7ae`, `runs/mutants.rst` |
| coverage | 90% lines and branches | top 99.6% and 99.3%, tile 100% and 100% with its own bench (91.3% branches through the top's bench) | `signoff` coverage at commit `3f7a7ae` |
| cells | about 241,000 (estimate) | 27,903 a tile, 44,142 at the top, 267,366 in all, placed and routed | tile-15, top-23, `runs/cells.rst` |
| tile outline | 1:1 to 1.2:1 at 52% | 82.08 x 74.79 um (1.097), 51.9% | `flow/checks/tile_outline.tcl` |
| die | at most 83,500 um² (goal) | 360.72 x 229.77 um (82,883 um²), 8.016 um channels; tile 6,139 um² (goal 6,200) | top-23, tile-15, `tile_outline.tcl` |
| setup, SS | no violation | tile +40.7 ps, top +67.1 ps | tile-15, top-23 |
| hold, SS and FF | no violation | tile +44.0 and +17.4 ps, top +27.7 and +15.0 ps | tile-15, top-23 |
| clock insertion, `clk` to every flop | at most 595 ps | 517.1 ps at SS (at `u_factor/u_fma/s3_magnitude[64]`), 328.3 ps at FF; per tile in `runs/tiles.rst` | `flow/checks/clock_insertion.tcl`, top-23 |
| clock pin slew at TT | at most 60 ps | tile 26.6 ps, top 41.0 ps | tile-15, top-23 |
| port skew | 5% of the period | tile 22.6 ps, top 47.7 ps at SS (limit 62.5) | tile-15, top-23 |
| slew, capacitance, fanout | within Liberty and SDC | pass at both levels, every corner and mode | tile-15, top-23 |
| flat timing across the hierarchy | no violation | pass: setup +94.7 ps, hold +2.5 ps at FF (a port input, counted from the die's mean clock arrival); register files +450.7 ps setup, +18.5 ps hold | `flow/checks/flat_timing.tcl`, top-23 |
| IR drop | 3% per rail, tile and top summed | tile VDD 0.152%, VSS 0.163%; top VDD 1.786%, VSS 2.309% (of 2.6%); sum VDD 1.938%, VSS 2.473% | tile-15, top-23, `flow/checks/ir_sum.py` |
| power | none | tile 2.45 mW, top 61.5 mW (55.6 mW of it the SRAMs' Liberty figures) at TT in the sustained workload | tile-15, top-23 |
| DRC, LVS, routing | clean | clean at both levels, 0 router markers | tile-15, top-23 |
| four-state reset | no unknown control output | pass, 618 cycles | `flow/checks/fourstate.sh` |
| scan shift | every chain | pass: tile 625/624/624/624, top 6224/6224/6224/6223/286 flops | `flow/checks/scan_shift.sh`, top-23 |
| SLVT share, final | at most 25% | tile 19.2%, top 13.5% | `flow/checks/vt_share.tcl`, top-23 |

## What is closed and what is open

Closed: the specification, interface, review table, reference model, bench
with mutants and coverage in CI, the flow from synthesis to GDS at both levels,
both sign-offs from one clean checkout at one commit, the own checks (flat
timing, clock insertion, IR sum, scan shift, four-state reset, SLVT share, tile
outline and channels, each passing on the rebuild), the per-tile record of
insertion delay and register-file slack (`runs/tiles.rst`), stage timing in both sign-off modes
(`make stage-timing`), and the hand-off scripts (`make handoff`: GDS, LEF,
Liberty at SS, TT and FF each written in a session of its own, netlist, SPEF,
an SDC per mode written from the final database with every number resolved,
and a manifest). The RTL changed once after its freeze (commit `25eb617`,
`doc/plan.rst`). Make kept deleting the synthesis stamps on exit, so each new
make rebuilt everything; the stamps are now kept (`runs/top-21.rst`). The
views, GDS and hand-off now also follow their scripts' content rather than
their dates, and the top's timing views are written without the driving cell
that the top's SDC sets on every input (commit `3a33c02`).

Since release 1.0, global routing passes over the tiles, the tile's outputs
hold their data 45 ps past its mean clock arrival (20 ps before), and every
stage after the clock tree times with propagated clocks. The clean rebuild
with these changes (tile-15 and top-23) signed off both levels and passed
every own check, as the table shows. The port stage found no port net near
the slew limit (18 in release 1.0).

Open:

- No release has been cut from the rebuild at `507803d`; release 1.0 at
  `dbd2c94` stays the hand-off release.
- The tile's 45 ps budget gave its outputs 11 ps more delay, but the top,
  placed anew, put the capture registers next to the tile's pins, so the
  tile-to-top hold class stays at about +10 ps at FF in flat timing (+10.5
  ps, against +9.2 ps in release 1.0, `runs/top-23.rst`).

## Known weaknesses

- Three mutant survivors of the top are equivalent, with an argument each in
  `runs/mutants.rst`: the SpMM staging macro's write enable stuck at 1, the
  factor unit's pending-pivot flag, and the window wait. The test that
  catches the clock gate's lost test enable depends on the timing of a
  `test_mode` pulse (one entry of one tile), and a functional run with
  `test_mode` held high fails, as expected with every gate open, and is kept
  as a listed miss.
- A CTRL or window access that the compute domain answered may complete with
  that answer up to 3 `hclk` cycles after the compute domain enters reset, and a
  window write that ends in ERROR because of that reset may have changed the
  factor memory (interface document, Resets).
- In release 1.0 the global router treated M7 over the tiles as blocked (run
  top-22), so most north port wires run round the north tiles, up to 178 um,
  and the top's last stage widened the spacing of the 18 that came within 15%
  of the slew limit (`runs/top-21.rst`). The earlier reading, that the supply
  via stacks cut M7's capacity there (`runs/top-10.rst`, `runs/top-11.rst`),
  was wrong.
- The flow's own timing mode times the scan enable at 875 ps to every SE pin,
  which neither sign-off mode does, so its setup figure reads about -50 ps on
  the tile. `make stage-timing` reports every stage in the two sign-off modes
  (`runs/top-21.rst`).
- Hold at the top is thin at FF: +15.0 ps in sign-off (a scan path inside
  the top), and +10.5 ps in flat timing on tile outputs into the top's
  `res_q_data` registers (top-23).
- Flat timing counts the top's port budgets from the mean clock arrival over
  every register of the die, 13.5 ps earlier at FF than sign-off's mean over
  the top's own registers, so a port input's hold reads about 10 ps worse
  there (+4.8 ps against +15.0 ps on `s_axis_tdata[35]` in top-22,
  `runs/top-22.rst`; +2.5 ps on `s_axis_tdata[48]` in top-23, where the two
  means are 15.8 ps apart).
- The top synthesizes to 30,773 cells, 1.8 times the statement's estimate of
  17,000 (`runs/cells.rst`).

## Use

Tools: the `signoff` command (the project's sign-off, needed for `make test` and `make signoff`), OpenROAD-flow-scripts
in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys with the slang
frontend, Verilator 5, Icarus Verilog, KLayout with its Python module, and Python 3.

    make test          # model tests, unit benches, sign-off bench, coverage and mutants, own checks
    make ci            # test, then the tile through stitching and the early checks of both levels
    make signoff       # every level from its netlist to GDS, signoff run on each, then the own checks
    make handoff       # GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC per mode and manifest of both levels
    make stage-timing  # timing of each stage from placement on, in the modes func and shift
    make routed-images # routed pictures of both levels and the module picture of the final top

`make signoff SIGNOFF_FLAGS=--record` writes the run's figures to
`runs/signoff.csv`, which later sign-off runs compare with.

`build/` holds every result and can be a link to a cache folder. `.ci/run`
runs `make ci`.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level bench, unit benches and SRAM models |
| `model/` | the reference model and the case generator |
| `tests/cases/` | bench cases written by the model and unit vectors |
| `flow/` | synthesis settings, constraints, stage scripts and own checks |
| `signoff/` | sign-off configurations, the specification's limits, pending rows |
| `doc/` | specification, interface, review table, images |
| `runs/` | run table and records |
