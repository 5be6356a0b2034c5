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

The final top of the clean rebuild (run top-24), cells coloured by module:
the eight tiles (grey) in two rows, and between them the spine with its seven
SRAMs (grey). From west to east the spine holds the SpMM staging unit (light orange,
with its two macros), the feeder (pink), the fabric staging unit (pale blue,
with its two macros), the factor unit (brown) around the Q macros and the Q
assembly (cyan), the AHB port (green) and crossings (red) in the north-east,
and the factor unit's macro at the east end. Routed pictures of both levels
are in `doc/images/`.

**Release 1.1** is commit `4c9cb5d`, tagged `v1.1`, and both levels are signed
off there. A clean checkout of that commit ran `make signoff
SIGNOFF_FLAGS=--release`, which wrote the hand-off views of both levels, gave
SIGNOFF PASS under the release bars on `bgo_tile` (28 checks) and on `bgo_top`
(30 checks), and passed every own check (`runs/release-1.1.rst`). Its build
folder was that of the clean rebuild at commit `04807bf` (runs tile-16 and
top-24, `runs/top-24.rst`), which had made both levels from RTL to GDS in an
empty folder; no stage input changed between the two commits. Later changes
(an ECO, another speed grade, a derivative) start from the release and its
scripts.

Release 1.1 mends a fault of release 1.0 (commit `dbd2c94`, tag `v1.0`,
`runs/release-1.0.rst`): a host polling STATUS could, for one `hclk` cycle,
read BUSY 0 with the ended command's old NOT_PD, FAILED or X_VALID, because the
four STATUS bits cross to `hclk` in independent synchronizers and could change
on the edge at which BUSY fell. The BUSY that STATUS reports now falls two
`clk` cycles after the other bits have settled (commit `367aa31`, interface
document, section STATUS).

Since release 1.0, global routing also passes over the tiles on M7 (run
top-22), so the north port wires cross the tiles as planned instead of going
round them, the tile's outputs hold their data 45 ps past its mean clock
arrival, and a stage after the port stage routes again the nets that the last
detailed route left with a violation and the clock nets near the slew limit
(run top-24).

## Targets and results

The figures come from the clean rebuild at commit `04807bf` (runs tile-16
and top-24), one `make signoff` from an empty build folder; its tile stages
were built at commit `367aa31` and its top stages up to the port stage at
`b649d9b`, whose stage inputs are identical (`runs/top-24.rst`). The table `runs/runs.csv` and the records in
`runs/` give each run. Timing is sign-off's: extracted parasitics, propagated
clocks, 5% derate, 38 ps of setup and 10 ps of hold uncertainty.

| target | limit | measured | run |
|---|---|---|---|
| Gram throughput | 4 cycles a row at 2 lanes | 4.000 | bench `workload` |
| apply throughput | 4 cycles a row at 2 lanes | 4.000; Q rows leave `m_axis_` at 4.031 cycles a row over 256 rows, longest interval 12 | bench `workload` |
| factor step | 1,500 cycles | 982 (1,089 at one lane) | bench `workload`, `flow/checks/lanes1.sh` |
| bench runs | all pass | pass at both levels (16 items at the top, 15 at the tile) | `signoff` bench, top-24, tile-16 |
| mutants | 85% of 30, 70% of 20 control | top 29 of 30 and 18 of 20; tile 30 of 30 and 20 of 20 with its own bench, 29 and 16 by the design's bench alone, which is what `--release` counts | `signoff` mutants, top-24, tile-16, `runs/mutants.rst` |
| coverage | 90% lines and branches | top 99.6% and 99.3%, tile 100% and 100%, also by the design's own bench alone | `signoff` coverage, top-24, tile-16 |
| cells | about 241,000 (estimate) | 27,903 a tile, 44,240 at the top, 267,464 in all, placed and routed | tile-16, top-24, `runs/cells.rst` |
| tile outline | 1:1 to 1.2:1 at 52% | 82.08 x 74.79 um (1.097), 51.9% | `flow/checks/tile_outline.tcl` |
| die | at most 83,500 um² (goal) | 360.72 x 229.77 um (82,883 um²), 8.016 um channels; tile 6,139 um² (goal 6,200) | top-24, tile-16, `tile_outline.tcl` |
| floorplan and scan targets | as planned | pass at both levels on the placed databases (spine 72.19 um, macros, halos, pin sides, chains, layers) | `flow/scripts/check_floorplan.tcl`, top-24, tile-16 |
| setup, SS | no violation | tile +40.7 ps, top +15.0 ps | tile-16, top-24 |
| hold, SS and FF | no violation | tile +44.0 and +17.4 ps, top +12.8 and +3.8 ps | tile-16, top-24 |
| clock insertion, `clk` to every flop | at most 595 ps | 521.5 ps at SS (at `u_factor/pivot_pending`), 330.3 ps at FF; per tile in `runs/tiles.rst` | `flow/checks/clock_insertion.tcl`, top-24 |
| clock pin slew at TT | at most 60 ps | tile 26.6 ps, top 49.3 ps | tile-16, top-24 |
| port skew | 5% of the period | tile 22.6 ps, top 51.0 ps at SS (limit 62.5) | tile-16, top-24 |
| slew, capacitance, fanout | within Liberty and SDC | pass at both levels, every corner and mode | tile-16, top-24 |
| flat timing across the hierarchy | no violation | pass: setup +38.6 ps, hold +3.8 ps at FF (the input `ahb_hwdata[16]`); register files +450.8 ps setup, +18.5 ps hold | `flow/checks/flat_timing.tcl`, top-24 |
| IR drop | 3% per rail, tile and top summed | tile VDD 0.152%, VSS 0.163%; top VDD 1.785%, VSS 2.298% (of 2.6%); sum VDD 1.937%, VSS 2.462% | tile-16, top-24, `flow/checks/ir_sum.py` |
| power | none | tile 2.45 mW, top 61.5 mW (55.6 mW of it the SRAMs' Liberty figures) at TT in the sustained workload | tile-16, top-24 |
| DRC, LVS, routing | clean | clean at both levels, 0 router markers | tile-16, top-24 |
| four-state reset | no unknown control output | pass, 618 cycles | `flow/checks/fourstate.sh` |
| scan shift | every chain | pass: tile 625/624/624/624, top 6225/6225/6225/6225/286 flops | `flow/checks/scan_shift.sh`, top-24 |
| SLVT share, final | at most 25% | tile 19.2%, top 12.9% | `flow/checks/vt_share.tcl`, top-24 |

## What is closed and what is open

Closed: the specification, interface, review table, reference model, bench
with mutants and coverage in CI, the flow from synthesis to GDS at both levels,
both sign-offs from one clean checkout, the own checks (flat timing, clock
insertion, IR sum, scan shift, four-state reset, SLVT share, tile outline and
channels, and the floorplan and scan targets of both placed levels, each
passing on the rebuild), the per-tile record of insertion delay and
register-file slack (`runs/tiles.rst`), stage timing in both sign-off modes
(`make stage-timing`), and the hand-off scripts (`make handoff`: GDS, LEF,
Liberty at SS, TT and FF each written in a session of its own, netlist, SPEF,
an SDC per mode written from the final database with every number resolved,
and a manifest). The RTL changed twice after its freeze: commit `25eb617`
(`doc/plan.rst`), and the STATUS order (commits `367aa31` and `b649d9b`,
`runs/top-24.rst`). Make kept deleting the synthesis stamps on exit, so each
new make rebuilt everything; the stamps are now kept (`runs/top-21.rst`). The
views, GDS and hand-off follow their scripts' content rather than their dates,
the top's timing views are written without the driving cell that the top's
SDC sets on every input (commit `3a33c02`), and synthesis replaces its netlist
only when the content changes.

STATUS: the first read that shows BUSY 0 after a command shows that command's
final NOT_PD, FAILED and X_VALID. The assertion `status_bits_settled` in
`rtl/bgo_ctrl.sv` holds the order in every bench run; with the old STATUS it
fails 4 of the 12 runs (`runs/top-24.rst`).

The clean rebuild with the changes since release 1.0 (tile-16 and top-24)
signed off both levels and passed every own check, as the table shows. Its
first sign-off of the top had failed on one routing short and a clock pin slew
of 60.8 ps, which the stage `fix` was written for.

Open:

- The STATUS change of commit `1c7948a` (STATUS reads 0 while the `hclk` side
  sees a compute reset) is not yet laid out or signed off; the table's
  figures are from commit `04807bf`, before it.
- Hold at the top is +3.8 ps at FF, in sign-off and in flat timing, on the
  input `ahb_hwdata[16]`, whose wire the stage `fix` rerouted while it repaired
  a neighbouring violation; no hold repair runs after that stage.
- Setup at the top is +15.0 ps at SS, from `m_axis_tready` to the clock gate
  of the Q hold registers (+67.1 ps in top-23).
- The tile-to-top hold class is +11.0 ps at FF in flat timing (top-24), about
  what it was before the tile's 45 ps output budget.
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
- The second ECO round's detailed route can end with a violation and the flow
  goes on; the stage `fix` takes such nets from its report, and stops if any
  violation is left after its own route.
- Flat timing counts the top's port budgets from the mean clock arrival over
  every register of the die, earlier at FF than sign-off's mean over the top's
  own registers, so a port input's hold can read worse there (`runs/top-22.rst`).
- The top synthesizes to 30,779 cells, 1.8 times the statement's estimate of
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
