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

The final top of run top-25, cells coloured by module:
the eight tiles (grey) in two rows, and between them the spine with its seven
SRAMs (grey). From west to east the spine holds the SpMM staging unit (light orange,
with its two macros), the feeder (pink), the fabric staging unit (pale blue,
with its two macros), the factor unit (brown) around the Q macros and the Q
assembly (cyan), the AHB port (green) and crossings (red) in the north-east,
and the factor unit's macro at the east end. Routed pictures of both levels
are in `doc/images/`.

Both levels are signed off in runs tile-16 and top-25: `signoff run` gave
SIGNOFF PASS on `bgo_tile` (27 checks) and on `bgo_top` (29 checks), and every
own check passed (`runs/top-25.rst`). STATUS reads 0 while the `hclk` side
sees a compute reset from commit `1c7948a` on. Releases 1.0 and 1.1 read BUSY
1 for up to 3 `clk` cycles after that side had seen the reset, and the plan's
section Releases lists each release with its STATUS faults.

**Release 1.2** is commit `ee14421`, tagged `v1.2`, and both levels are signed
off there. A clean checkout of that commit ran `make signoff
SIGNOFF_FLAGS=--release` with the build folder of runs tile-16 and top-25,
which gave SIGNOFF PASS under the release bars on `bgo_tile` (28 checks) and
on `bgo_top` (30 checks) and passed every own check (`runs/release-1.2.rst`).
An ECO, another speed grade or a derivative starts from the newest release and
its scripts.

## Targets and results

The figures come from runs tile-16 and top-25 at commit `361ccff`, and the
release run of release 1.2 at commit `ee14421` gave the same. The tile
is that of the clean rebuild at commit `04807bf`, whose stage inputs have not
changed since, and the top was laid out again from synthesis after the STATUS
change (`runs/top-25.rst`). The table `runs/runs.csv` and the records in
`runs/` give each run. Timing is sign-off's: extracted parasitics, propagated
clocks, 5% derate, 38 ps of setup and 10 ps of hold uncertainty.

| target | limit | measured | run |
|---|---|---|---|
| Gram throughput | 4 cycles a row at 2 lanes | 4.000 | bench `workload` |
| apply throughput | 4 cycles a row at 2 lanes | 4.000; Q rows leave `m_axis_` at 4.031 cycles a row over 256 rows, longest interval 12 | bench `workload` |
| factor step | 1,500 cycles | 982 (1,089 at one lane) | bench `workload`, `flow/checks/lanes1.sh` |
| bench runs | all pass | pass at both levels (16 items at the top, 15 at the tile) | `signoff` bench, top-25, tile-16 |
| mutants | 85% of 30, 70% of 20 control | top 29 of 30 and 18 of 20; tile 30 of 30 and 20 of 20 with its own bench, 29 and 16 by the design's bench alone, which is what `--release` counts | `signoff` mutants, top-25, tile-16, `runs/mutants.rst` |
| coverage | 90% lines and branches | top 99.6% and 99.3%, tile 100% and 100%, also by the design's own bench alone | `signoff` coverage, top-25, tile-16 |
| cells | about 241,000 (estimate) | 27,903 a tile, 44,353 at the top, 267,577 in all, placed and routed | tile-16, top-25, `runs/cells.rst` |
| tile outline | 1:1 to 1.2:1 at 52% | 82.08 x 74.79 um (1.097), 51.9% | `flow/checks/tile_outline.tcl` |
| die | at most 83,500 um² (goal) | 360.72 x 229.77 um (82,883 um²), 8.016 um channels; tile 6,139 um² (goal 6,200) | top-25, tile-16, `tile_outline.tcl` |
| floorplan and scan targets | as planned | pass at both levels on the placed databases (spine 72.19 um, macros, halos, pin sides, chains, layers) | `flow/scripts/check_floorplan.tcl`, top-25, tile-16 |
| setup, SS | no violation | tile +40.7 ps, top +26.5 ps | tile-16, top-25 |
| hold, SS and FF | no violation | tile +44.0 and +17.4 ps, top +18.5 and +15.0 ps | tile-16, top-25 |
| clock insertion, `clk` to every flop | at most 595 ps | 547.8 ps at SS (at `u_qout/g_skid[1].entry[6]`), 336.0 ps at FF, per tile in `runs/tiles.rst` | `flow/checks/clock_insertion.tcl`, top-25 |
| clock pin slew at TT | at most 60 ps | tile 26.6 ps, top 53.8 ps | tile-16, top-25 |
| port skew | 5% of the period | tile 22.6 ps, top 45.3 ps at SS (limit 62.5) | tile-16, top-25 |
| slew, capacitance, fanout | within Liberty and SDC | pass at both levels, every corner and mode | tile-16, top-25 |
| flat timing across the hierarchy | no violation | pass: setup +54.0 ps, hold +9.8 ps at FF (a tile's result register to the top), register files +450.8 ps setup and +18.5 ps hold | `flow/checks/flat_timing.tcl`, top-25 |
| IR drop | 3% per rail, tile and top summed | tile VDD 0.152%, VSS 0.163%, top VDD 1.785%, VSS 2.308% (of 2.6%), sum VDD 1.937%, VSS 2.471% | tile-16, top-25, `flow/checks/ir_sum.py` |
| power | none | tile 2.45 mW, top 61.5 mW at TT in the sustained workload, of which the SRAMs' estimates are 36.0 mW and the tiles 19.6 mW | tile-16, top-25 |
| DRC, LVS, routing | clean | clean at both levels, 0 router markers | tile-16, top-25 |
| four-state reset | no unknown control output | pass, 618 cycles | `flow/checks/fourstate.sh` |
| scan shift | every chain | pass: tile 625/624/624/624, top 6225/6225/6225/6225/286 flops | `flow/checks/scan_shift.sh`, top-25 |
| SLVT share, final | at most 25% | tile 19.2%, top 12.7% | `flow/checks/vt_share.tcl`, top-25 |

## What is closed and what is open

Closed: the specification, interface, review table, reference model, bench
with mutants and coverage in CI, the flow from synthesis to GDS at both levels,
both sign-offs, the own checks (flat timing, clock insertion, IR sum, scan
shift, four-state reset, SLVT share, tile outline and channels, and the
floorplan and scan targets of both placed levels), the per-tile record of
insertion delay and register-file slack (`runs/tiles.rst`), stage timing in
both sign-off modes (`make stage-timing`), and the hand-off scripts (`make
handoff`: GDS, LEF, Liberty at SS, TT and FF each written in a session of its
own, netlist, SPEF, an SDC per mode written from the final database with every
number resolved, and a manifest). The RTL changes since its freeze are listed
in the plan, section RTL freeze.

STATUS: the first read that shows BUSY 0 after a command shows that command's
final NOT_PD, FAILED and X_VALID, and STATUS reads 0 while the `hclk` side sees
the compute domain in reset. The assertion `status_bits_settled` in
`rtl/bgo_ctrl.sv` and the bench's check of every STATUS read after a compute
reset hold these rules in every bench run.

The last stages of the top act on what the earlier ones leave, and none is
written for one layout: `ports` widens the spacing of port nets near the slew
limit, `fix` routes again the nets that the last detailed route left with a
violation and clock nets near the clock pin slew limit, and `swap` gives the
cells of paths within 10 ps of a setup miss their SLVT twins. In top-25
`ports` and `fix` found nothing to do, and `swap` changed 7 cells.

Open:

- `hresetn` is specified to be asserted and released in step with `hclk`;
  whether the `hclk` logic takes an asynchronous assertion was not simulated.

## Known weaknesses

- Three mutant survivors of the top are equivalent, with an argument each in
  `runs/mutants.rst`: the SpMM staging macro's write enable stuck at 1, the
  factor unit's pending-pivot flag, and the window wait. The test that
  catches the clock gate's lost test enable depends on the timing of a
  `test_mode` pulse (one entry of one tile), and a functional run with
  `test_mode` held high fails, as expected with every gate open, and is kept
  as a listed miss.
- A mutant that made the reported BUSY fall one cycle early (a register of the
  STATUS order stuck) would survive: the mutants run without assertions, and
  the benches' synchronizers always resolve in two edges. None was drawn.
- A CTRL or window access that the compute domain answered may complete with
  that answer up to 3 `hclk` cycles after the compute domain enters reset, and a
  window write that ends in ERROR because of that reset may have changed the
  factor memory (interface document, Resets).
- The flow's own timing mode times the scan enable at 875 ps to every SE pin,
  which neither sign-off mode does, so its setup figure reads about -50 ps on
  the tile. `make stage-timing` reports every stage in the two sign-off modes
  (`runs/top-21.rst`).
- The second ECO round's detailed route can end with a violation and the flow
  goes on; the stage `fix` takes such nets from its report, and stops if any
  violation is left after its own route.
- The stages from CTS to the second ECO round read the constraints before any
  parasitics, so the register from whose clock arrival the port budgets count
  is another than sign-off's, and they time the inputs at SS about 29 ps more
  leniently than sign-off (run top-25). The stage `swap` times as sign-off
  does. Setup at the top is +26.5 ps and hold +15.0 ps at FF, and flat hold
  from a tile's result register to the top is +9.8 ps.
- Flat timing counts the top's port budgets from the mean clock arrival over
  every register of the die, earlier at FF than sign-off's mean over the top's
  own registers, so a port input's hold can read worse there (`runs/top-22.rst`).
- The top synthesizes to 30,855 cells, 1.8 times the statement's estimate of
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
