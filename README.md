# Moraine-RAST

Moraine-RAST is the 4x multisample rasterizer and tile sample buffer of one
shader core, hardened in ASAP7 as a macro that the GPU places eight times in
an abutted column. It takes triangles and state from the tiler, walks a
16 x 16 pixel tile in 2 x 2 quads, tests depth and stencil on eight samples a
cycle, sends surviving quads to the shader core, blends the returned colors
into the tile and resolves the tile to L2. The clock is 1.06 GHz (943 ps) at
SS, 0.63 V, 100 C. The sample buffer lives in eight 128 x 64 register-file
macros, with one flag flip-flop per word so that a new tile needs no clear.

<img src="runs/layout_m10.png" width="220" alt="Final layout of run M10 without the supply grid: the west column, the depth macro wall, the center slices, the color macro wall and the pin sides">

## Release 1.0

Release 1.0 is commit c2b9e73. Run M10, one `make signoff` at 8 threads from
a clean checkout of that commit, gave `SIGNOFF PASS` with an empty
`signoff/pending`, and every own check passed on its final database.
`signoff run --release` on the same database passed as well. The
block is signed off at the targets below. Later commits change only
documents and run records. What the release run covered, what it did not,
and which figures are estimates is set out in the release notes
(Moraine-RAST release 1.0, in `doc/`).

## Targets and results

Every figure below comes from run M10 on commit c2b9e73.

| Target | Required | Measured (M10) |
|---|---|---|
| Clock | 943 ps at SS with OCV | setup WNS +17.8 ps, TNS 0, extracted |
| Hold | no violation at FF, TT and SS | +2.3 ps at FF, +9.3 ps at TT, +19.7 ps at SS, in every mode |
| Fully covered tile through depth | 128 cycles | 128 (`FIGURE depth_tile_cycles`) |
| Cells | about 50,000, at most 100,000 | 67,310 placed, 58,954 logic cells, at 2 blend lanes |
| Insertion delay, skew | 350 ps, 80 ps at every corner | 287.8 ps and 67.5 ps at SS, 219.2 ps and 53.2 ps at TT, 183.3 ps and 46.7 ps at FF, macros included (own report) |
| Port budgets | 470 ps west, 330 ps east and chain | met in every mode, port skew 22.7 ps |
| Outline | die height 1.5 x width, from 56% | die 115.938 x 173.88 um (1.4998), 20,159.3 um2 |
| Static IR drop | 2% per rail | 1.90% (estimate), fed at the M9 pins |
| Vt mix | SLVT 32% of cells or less | 22.3% |
| Layers | signals M1 to M7 | M1 to M7, supply on M8 and M9 |
| DRC, LVS | clean, no class of error beyond a stock block's | 0 violations (the deck ran on 44 of the die's 216 windows, as the command checks on a die of this size; 24,919 markers in the 16 rules that stock blocks also break are not judged), LVS clean (metal traced to the cells' pins, since ASAP7 has no LVS deck) |
| Column of eight | chain connects by abutment | seven seams joined on M5 with no routing, M9 straps lined up (own check), eight-instance simulation passes |
| Port models within 10 ps | every port path | 1,393 paths a corner, worst 0.4 ps at SS, 0.3 ps at TT, 0.2 ps at FF |
| Power (workload, TT) | | 83.4 mW (estimate), 66.8 mW of it the macros' |

Figures on macro paths, power and IR drop rest on the SRAM macro's
typical-only view and are estimates.

The outline is frozen at 636 rows and 2,107 sites: die 115.938 x 173.88 um
(height/width 1.4998, 20,159.3 um2), core 113.778 x 171.72 um. The
scan-inserted cells and the eight macros fill 56.3% of the core.

## RTL freeze

The RTL is frozen at commit 24ed05c. Later RTL changes need a reason from a
report, a review or a failing test.

## What is closed and what is open

Closed: every check of `signoff run` and every own check with its fault
demonstration, in run M10. `signoff/pending` is empty. The ECO stage
inserted three hold buffers on the extracted database and routed six nets
with no violation. Hold buffers in all: 2,349 after the tree, 75 and 1,394
after global routing and 3 in the ECO (5,555 in run R7). The records are in
the run table in `runs/`, among them V8 (hold view), L8 (models), E8 (ECO stage),
M8 and M9 (the closure runs) and M10 (the release run).

Open, with nothing in `signoff/pending` because the sign-off command does not
fail on them:

- Mutant 96 survives. It removes the blend hazard against the op two steps
  ahead (`rtl/rast_blend.sv`, the `multiply_valid` term), which can only fire
  at 8 lanes while mutants are drawn at the default 2. Mutant 13 inverts bit
  1 of a raster depth register whose four low bits never reach the depth, and
  the sign-off command proved it equivalent. The command set mutant 105 (the
  raster walk's load held at 1) aside. All three are listed, not removed.
- The model comparison keeps the worst slack over rise and fall for each
  port, so an error on the other edge would not show, and the output tables
  are sampled from the same extracted timing that the comparison reads
  (run L8).
- The clock tree uses SLVT buffers, against the plan's LVT, because the LVT
  tree reached 416 ps of insertion at SS (runs C1 and C2).
- Hold at FF closes with only 2.3 ps of margin. Hold inside a block can
  read a few picoseconds worse when the column is timed flat, so the top
  level should time the block's FF hold flat with its own clock arrivals.

`moraine_rast` is the only level, so flat timing across a hierarchy does not
apply.

## Use

Tools that the project needs: `signoff` (the sign-off command of this
machine), OpenROAD-flow-scripts with OpenROAD and Yosys (with its built-in
slang front end), Verilator, Icarus Verilog and KLayout.

The test command, which CI runs:

    make ci

It runs `signoff run signoff/moraine_rast.toml --only
lock,design,bench,mutants,coverage`, the lane-count elaboration check, the
flow through global placement with its constraint, macro and supply checks in
every mode, `signoff run --early` on the placed database, and the floorplan
check on the detailed placement, which is also shown to fail on a damaged
copy.

`make signoff` rebuilds everything from a clean checkout to GDS (2 h 21 min
at 8 threads in run M10, the ECO stage at 4), writes the hand-off
views, runs the whole `signoff run signoff/moraine_rast.toml --record`, and
then the project's own checks, each with the demonstration that it fails on a
damaged input:

| Target | Check |
|---|---|
| `scan-sim` | pattern shifted through all 16 chains of the final netlist |
| `xcheck` | four-state Icarus run, no control output unknown after reset |
| `column-sim` | eight instances in a chain, one held in reset |
| `elab-lanes` | `BLEND_LANES` of 2, 4 and 8 elaborate, 3, 5, 6 and 7 stop |
| `check-vt` | SLVT at most 32% of logic cells |
| `check-outline` | rectangle, die height 1.5 times width, fill |
| `check-chain-pins` | north and south chain pins at identical offsets |
| `check-column` | eight abutted instances join chain and M9 supply with no routing |
| `clock-report` | insertion and skew per corner over every sink, macros included |
| `compare-models` | Liberty models against the extracted block, 10 ps on every port path |

Other targets: `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`,
`eco`, `final`, `views`, `bench`, `readme-picture`. Build output goes to
`build/`. The ECO stage (`make eco`) sits between detailed routing and fill.
It repairs what still fails on the extracted database, one corner a session,
legalizes only the cells that it changes and routes only their nets, and
passes the database through when nothing fails.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `model/` | reference model |
| `tb/` | testbench and the macro's simulation model |
| `constraints/` | SDC for every mode |
| `flow/` | flow configuration, Tcl hooks and the pin-order file |
| `mk/` | make rules of the ECO stage, the own checks, the views and the picture |
| `scripts/` | the project's own checks and the view scripts |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface description, integration notes, design review and release notes |
| `runs/` | run table, run records and pictures |
