# Forktail-BGO

Forktail-BGO is the block-Gram orthogonalization engine at the end of each SpMM
cluster of a sparse-solver accelerator. It accumulates the 8x8 Gram matrix
G = VᵀW of two streamed row blocks, factors it by Cholesky (G = RᵀR), inverts
R, and applies X = R⁻¹ to a third stream as Q = W X. All arithmetic is binary32
with fused multiply-add, round to nearest even and flush to zero, in a fixed
order, so results are bit-exact against the reference model. The design is
`bgo_top` with eight hardened tiles `bgo_tile` (two FMA lanes each, LANES = 2)
and seven SRAMs, on ASAP7 at 1.25 ns (800 MHz) at SS, 0.63 V, 100 C.

![placed top](doc/images/bgo_top_placed.png)

The design is **not signed off**. It is placed at both levels; clock trees,
routing, GDS and the full `signoff` runs are open.

## Targets and results

Figures come from commit `8729c62` and the runs named in the last column
(table `runs/runs.csv`, records in `runs/`; its WNS column is the flow's own figure with `scan_en` free). Placed timing is at SS with ideal clocks, 5% derate and
38 ps of setup uncertainty.

| target | limit | measured | run |
|---|---|---|---|
| Gram throughput | 4 cycles a row at 2 lanes | 4.000 | bench `workload` (`signoff --only bench`) |
| apply throughput | 4 cycles a row at 2 lanes | 4.000 | bench `workload` |
| factor step | 1,500 cycles | 982 (1,089 at one lane) | bench `workload`, `flow/checks/lanes1.sh` |
| bench runs | all pass | 11 of 11 (and 11 of 11 at LANES = 1) | `signoff --only bench`, `lanes1.sh` |
| mutants | 26 of 30, 14 of 20 control | pass | `signoff --only mutants` |
| coverage | 90% lines and branches | pass | `signoff --only coverage` |
| cells | about 241,000 (estimate) | 23,875 a tile, 31,926 at the top, 222,926 in all | tile-09, top-07 (`runs/cells.rst`) |
| tile outline | 1:1 to 1.2:1 at 52% | 82.08 x 74.79 um (1.097), 51.9% | tile-09, `flow/checks/tile_outline.tcl` |
| die | from the tile outline | 360.72 x 207.63 um, widest channel 8.02 um | top-07, `tile_outline.tcl` |
| placed WNS, tile | within 62 ps of zero | +228 ps (functional paths; +0.7 ps with the flow's free scan enable) | tile-09 |
| placed WNS, top | within 62 ps of zero | +221.7 ps | top-07 |
| SLVT share | at most 25% | tile 22.0%, top 16.8% | tile-09, top-07 |
| four-state reset | no unknown control output | pass | `flow/checks/fourstate.sh` |
| clock insertion | 595 ps | open (no tree yet) | |
| hold at SS and FF, routed timing | no violation | open | |
| static IR drop | 0.4% tile + 2.6% top | open | |
| DRC, LVS, antennas | clean | open | |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`), the interface (`doc/interface.rst`),
the review table (`doc/design_review.rst`), the reference model, the RTL at full
size, the self-checking bench with its mutants and coverage, the constraints by
level and mode, and the flow through detailed placement at both levels.

Open, with their rows in `signoff/pending`: scan stitching, clock tree
synthesis, routing, the ECO stage, GDS and the hand-off views, and every
sign-off check after placement. The project's own checks for insertion delay,
flat timing, scan shift and the IR sum are written and fail until those
databases exist.

## Known weaknesses

- Mutants pass their bars, with these survivors still owed a better test: a
  clock gate's test enable (visible only in scan mode), the Q buffer's
  skid-full compare, one leading-zero-counter node of a tile FMA, the SpMM
  staging macro's write enable stuck at 1 (it overwrites only words already
  read), the factor unit's pending-pivot flag, the crossing's held address
  and the window wait in the control unit.
- A CTRL or window access that the compute domain answered may complete with
  that answer up to 3 `hclk` cycles after the compute domain enters reset, and a
  window write that ends in ERROR because of that reset may have changed the
  factor memory (interface document, Resets).
- At the top's placement, `rd_addr[3]` and `rd_addr[4]` (one buffer to eight
  tiles) still break the slew limit, and the M8 straps are missing over the
  tiles, whose drop is not analysed (`runs/top-06.rst`, `runs/top-02.rst`).
- The top synthesizes to 30,994 cells, 1.8 times the statement's estimate of
  17,000 (`runs/cells.rst`).

## Use

Tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts
in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys with the slang
frontend, Verilator 5, Icarus Verilog and Python 3.

    make test          # model tests, unit benches, sign-off bench, coverage and mutants, own checks
    make ci            # test, then the tile through global placement and the early checks of both levels
    make place-tile    # synthesis to detailed placement of bgo_tile
    make place-top     # the same for bgo_top, on the tile's abstract views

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
