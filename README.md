# Moraine-RAST

Moraine-RAST is the 4x multisample rasterizer and tile sample buffer of one
shader core, hardened in ASAP7 as a macro that the GPU places eight times in
an abutted column. It takes triangles and state from the tiler, walks a
16 x 16 pixel tile in 2 x 2 quads, tests depth and stencil on eight samples a
cycle, sends surviving quads to the shader core, blends the returned colors
into the tile and resolves the tile to L2. The clock is 1.06 GHz (943 ps) at
SS, 0.63 V, 100 C. The sample buffer lives in eight 128 x 64 register-file
macros, with one flag flip-flop per word so that a new tile needs no clear.

<img src="runs/place_p2.png" width="220" alt="Placement of run P2: west column, depth wall, center, color wall">

The block is not signed off. It has reached placement at 943 ps. Clock tree,
routing and GDS are not built yet.

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock | 943 ps at SS with OCV | setup WNS +2.7 ps, TNS 0 after placement, ideal clocks | P2 |
| Hold (FF) | no violation | -11.6 ps before hold repair | P2 |
| Fully covered tile through depth | 128 cycles | 128 (`FIGURE depth_tile_cycles`) | bench in P2 |
| Cells | about 50,000, at most 100,000 | 62,176 placed at 2 lanes (71,345 synthesized at 4) | P2, S1 |
| SLVT share | 32% or less | 21.5% after placement | P2 |
| Outline | 1.5 x width, 56% fill | die 116.64 x 173.88 um, core 114.48 x 171.72 um (1.5000) at 56% | P2 |
| Clock insertion and skew | 350 ps, 80 ps | not built | |
| Static IR drop | 2% per rail | not analyzed | |
| Port models within 10 ps | every port path | not built | |
| Column of eight | chain connects by abutment | chain pins checked at equal x, column not simulated | P2 |

Runs are recorded in [runs/index.rst](runs/index.rst). P2 is `make ci` on a
clean checkout of commit 4a64dd6 (2 blend lanes), 18 minutes 25 seconds. The
outline is not frozen yet.

## What is closed and what is open

Closed: the specification and interface description, the reference model,
the testbench with eleven runs and two lane-count variants, RTL of every unit,
constraints for `func`, `shift` and `capture`, and the flow through detailed
placement with scan flip-flops and 16 stitched chains. The bench passes 12 of
its 14 items on the RTL, and `signoff run --early` passes on the placed
database.

Open, each in `signoff/pending` or listed here:

- The credit run: the block holds issue at 63 outstanding quads, one short of
  the 64 that the bench expects.
- The divide run: 90 of the 65,026 dividends are not reached by its stimulus.
- With 4 blend lanes, the workload run printed `depth_tile_cycles` 996, which
  is not understood yet. The chosen 2 lanes give 128.
- Mutants and coverage do not run in CI yet, because the bench does not pass
  whole.
- Clock tree, routing, GDS, hand-off views and the project's own scripts for
  the later sign-off items (scan shift simulation, four-state simulation,
  insertion and skew per corner, column of eight) are not written yet.

`moraine_rast` is the only level, so flat timing across a hierarchy does not
apply.

## Use

Tools that the project needs: `signoff` (the sign-off command of this
machine), OpenROAD-flow-scripts with OpenROAD and Yosys (with its built-in
slang front end), Verilator, Icarus Verilog and KLayout.

The test command, which CI runs:

    make ci

It runs `signoff run signoff/moraine_rast.toml --only lock,design,bench`, the
flow through global placement with its constraint, macro and supply checks,
`signoff run --early` on the placed database, and the floorplan check on the
detailed placement, which is also shown to fail on a damaged copy.

Other targets: `make synth`, `make floorplan`, `make place`, `make bench`.
Build output goes to `build/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `model/` | reference model |
| `tb/` | testbench and the macro's simulation model |
| `constraints/` | SDC for every mode |
| `flow/` | flow configuration, Tcl scripts and the pin-order file |
| `scripts/` | floorplan and scan target check |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface description and design review |
| `runs/` | run table, run records and pictures |
