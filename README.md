# Moraine-RAST

Moraine-RAST is the 4x multisample rasterizer and tile sample buffer of one
shader core, hardened in ASAP7 as a macro that the GPU places eight times in
an abutted column. It takes triangles and state from the tiler, walks a
16 x 16 pixel tile in 2 x 2 quads, tests depth and stencil on eight samples a
cycle, sends surviving quads to the shader core, blends the returned colors
into the tile and resolves the tile to L2. The clock is 1.06 GHz (943 ps) at
SS, 0.63 V, 100 C. The sample buffer lives in eight 128 x 64 register-file
macros, with one flag flip-flop per word so that a new tile needs no clear.

<img src="runs/layout_f6.png" width="220" alt="Routed layout of run F6: west column, depth wall, center, color wall">

The block is routed to GDS and has had full sign-off runs in every mode (runs
F6 and R7). It is **not signed off**: the latest run, R7, gives `SIGNOFF FAIL`
on hold at FF (-3.1 ps on one input-port endpoint) and on 8 scan outputs
without a port buffer. Every other check passes, DRC and LVS included. The
open items are listed in `signoff/pending` and below.

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock | 943 ps at SS with OCV | setup WNS +21.9 ps, TNS 0, routed and extracted | R7 |
| Hold | no violation at FF (and SS) | -3.1 ps at FF (1 endpoint), +5.9 ps at TT, +8.3 ps at SS | R7 |
| Fully covered tile through depth | 128 cycles | 128 (`FIGURE depth_tile_cycles`) | bench, R7 |
| Cells | about 50,000, at most 100,000 | 69,113 placed, 58,954 logic cells, at 2 blend lanes | R7 |
| Insertion delay, skew | 350 ps, 80 ps at every corner | at most 290.4 ps and 64.7 ps skew at SS, 221.0 ps and 51.4 ps at TT, macros included (own report); FF 183.0 ps and 43.6 ps in F6 | R7, F6 |
| Port budgets | 470 ps west, 330 ps east and chain | setup met in every mode; port skew 13.9 ps | R7 |
| Outline | height 1.5 x width, from 56% | die 116.64 x 173.88 um (20,281 um2), core 114.48 x 171.72 um, frozen | R7 |
| Static IR drop | 2% per rail | 1.89% (13.2 mV), fed at the M9 pins | R7 |
| Vt mix | SLVT 32% of cells or less | 21.8% | R7 |
| Layers | signals M1 to M7 | M1 to M7, supply on M8 and M9 | R7 |
| Column of eight | chain connects by abutment | seven seams joined on M5 with no routing (own check), eight-instance RTL simulation passes | F6 |
| Port models within 10 ps | every port path | fails on 236 paths at SS, 63 at TT, 18 at FF (see below) | F6 |
| Power (workload) | | 83.5 mW, 66.8 mW of it the macros' estimate | R7 |

Run R7 is the flow of commit 83ecf5c (slew and hold repair after global
routing) on the RTL of commit 24ed05c; its record is `runs/r7_route_repair.rst`.
Run F6, the same design without that repair, has the first full record
(`runs/f6_first_signoff.rst`) and the full set of own checks
(`runs/f6_own_checks.rst`). The column, chain pin, simulation and model
checks ran on F6 only. All runs are in `runs/index.rst`.

The outline is frozen at 636 rows: core 114.48 x 171.72 um, die 116.64 x
173.88 um, 20,281.36 um2 of die area. At that outline the scan-inserted cells
and the eight macros fill 56.0% of the core.

## RTL freeze

The RTL is frozen at commit 24ed05c, the RTL that run F6 was built from.
Later RTL changes need a reason from a report, a review or a failing test.

## What is closed and what is open

Closed: the specification and interface description, the reference model, the
testbench (12 runs and two lane-count variants), RTL of every unit, the
constraints for `func`, `shift` and `capture`, and the flow to GDS. The bench
passes whole, and mutants and coverage run in CI (30 of 30 and 19 of 20
control mutants caught in the CI draw, 100% of lines and 99.1% of branches).
Sign-off passes placement, macros, grid, routing, DRC, LVS, equivalence, the
RTL comparison, gate simulation, crossings, clocks, SDC, exceptions, power and
IR drop.

Open:

- Hold at FF on one input-port path (`chain_in[9]` into `u_chain/passed[9]`,
  -3.1 ps). Its register is clocked later than the mean arrival that the port
  budgets count from, and the flow's repair, with both corners in one session,
  sees it met.
- No port buffer on 8 of the 16 scan outputs, because the chains are stitched
  after the flow buffers the ports. Adding them after global routing crashed
  the global router (signal 11 in `grt::GlobalRouter::addDirtyNet`), so they
  belong in the scan stitch before placement.
- A post-route ECO stage was tried (run E7). Detailed routing of the
  reloaded, repaired database reported over 720,000 violations in its first
  pass, so it was stopped and removed. The slew and hold repairs run in a hook
  after global routing (`flow/route_post_grt.tcl`) instead, which cleared the
  slew misses and all but one hold miss (run R7).
- The Liberty models differ from the block's extracted timing by more than
  10 ps on output hold (the model has only the latest clock-to-output delay)
  and on `rst_n`, whose path sign-off bounds with `set_max_delay
  -ignore_clock_latency` while the model's arc folds in the clock latency.
- Two mutants survive. One is the blend hazard against the op two steps ahead
  (`rtl/rast_blend.sv`, the `multiply_valid` term), which can only fire at 8
  lanes while mutants are drawn at the default 2. The other inverts bit 1 of
  a raster depth register whose four low bits never reach the depth (a Yosys
  SAT proof over all inputs found no difference). Both are listed, not
  removed.
- The clock tree uses SLVT buffers, against the plan's LVT, because the LVT
  tree reached 416 ps of insertion at SS (runs C1 and C2).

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

`make signoff` rebuilds everything from a clean checkout to GDS (about two
hours at 8 threads), writes the hand-off views, runs the whole `signoff run
signoff/moraine_rast.toml`, and then the project's own checks, each with the
demonstration that it fails on a damaged input:

| Target | Check |
|---|---|
| `scan-sim` | pattern shifted through all 16 chains of the final netlist |
| `xcheck` | four-state Icarus run, no control output unknown after reset |
| `column-sim` | eight instances in a chain, one held in reset |
| `elab-lanes` | `BLEND_LANES` of 2, 4 and 8 elaborate, 3, 5, 6 and 7 stop |
| `check-vt` | SLVT at most 32% of logic cells |
| `check-outline` | rectangle, core height 1.5 times width, fill |
| `check-chain-pins` | north and south chain pins at identical offsets |
| `check-column` | eight abutted instances join chain and M9 supply with no routing |
| `clock-report` | insertion and skew per corner over every sink, macros included |
| `compare-models` | Liberty models against the extracted block, 10 ps on every port path |

Other targets: `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`,
`final`, `views`, `bench`, `layout-picture`. Build output goes to `build/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `model/` | reference model |
| `tb/` | testbench and the macro's simulation model |
| `constraints/` | SDC for every mode |
| `flow/` | flow configuration, Tcl hooks and the pin-order file |
| `mk/` | make rules of the own checks and the hand-off views |
| `scripts/` | the project's own checks and the view scripts |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface description and design review |
| `runs/` | run table, run records and pictures |
