# Moraine-RAST

Moraine-RAST is the 4x multisample rasterizer and tile sample buffer of one
shader core, hardened in ASAP7 as a macro that the GPU places eight times in
an abutted column. It takes triangles and state from the tiler, walks a
16 x 16 pixel tile in 2 x 2 quads, tests depth and stencil on eight samples a
cycle, sends surviving quads to the shader core, blends the returned colors
into the tile and resolves the tile to L2. The clock is 1.06 GHz (943 ps) at
SS, 0.63 V, 100 C. The sample buffer lives in eight 128 x 64 register-file
macros, with one flag flip-flop per word so that a new tile needs no clear.

<img src="runs/layout_m26.png" width="220" alt="Final layout of release 1.3 (run M26) without the supply grid: the west column, the depth macro wall, the center slices, the color macro wall and the pin sides">

## Releases

| Release | Commit | Signed off by | What it is |
|---|---|---|---|
| 1.3 | dca687b, records from the next commit | run M26 | 1.2.1's function in the RTL with two mends, on new base layers with margins for the top level |
| 1.2.1 | b9ee594, records from the next commit | run M17 | 1.2 with one functional change made in metal only |
| 1.2 | ce15e05, records from e11e9d3 | run M15, again in M17 | 1.1 with spare cells |
| 1.1 | 62c07c8, record from 05628c1 | run M11 | 1.0 in a die 15.8% smaller |
| 1.0 | c2b9e73 | run M10 | the first release |

Release 1.3 is the current one. It carries 1.2.1's function in its RTL and
is laid out again at 1.1's outline, pins, pin order, chain pin offsets and
M9 straps, so that a 1.3 instance drops into the column in place of 1.2.1.
It leaves the top level at least 6 ps of hold at FF inside the block and a
static IR drop of 1.10%, and it mends two RTL faults (`l2_last` high for a
cycle at reset entry, and a type-4 triangle of one quad taking four cycles)
and two holes in the constraints (no register behind a clock gate timed in
shift, and no derate on the macros' setup and hold checks). Run M26, one
`make signoff` at 8 threads from a clean checkout of dca687b with an empty
`build/` and the lock beside it, gave `SIGNOFF PASS` (28 checks passed),
wrote the release record (`runs/release_1_3/`) and passed every own check
with its fault. Release 1.3 is dca687b. M26's record (the `moraine_rast` rows of
`runs/signoff.csv` and `runs/release_1_3/`) and these documents came in the
commits after it, which change only records and documents.

Release 1.2.1 is b9ee594: release 1.2 with a tiler beat accepted with any
reserved bit set (`tiler_data[255:239]`) raising the error event, made in
metal and vias only on 1.2's final database with 21 of its spare cells.
Run M17, one `make signoff` of b9ee594 from a clean checkout, rebuilt 1.2,
found it equal to 1.2's record, made 1.2.1 and gave `SIGNOFF PASS` with
`signoff/moraine_rast_1_2_1.toml` (30 checks passed), and of the GDS layers
only M1 to M7 and V1 to V6 differ from 1.2's. The stage, its patches, its
make rules (`eco/1.2.1/fix_reserved.mk`, which is `mk/fix_reserved.mk` at
that commit), its configuration and its fault script stay in the tree,
outside the build and CI, and run at b9ee594.

Release 1.2 is commit ce15e05: release 1.1 with 70 groups of spare cells
(NAND2, NOR2, inverter, buffer, AOI22, OAI22, AO22 as a mux, scan
flip-flop and ties) and a 30-cell group, at 1.1's RTL, outline, pins and
targets. Run M15, one `make signoff` of ce15e05 from a clean checkout, gave
`SIGNOFF PASS` (28 passed), and its record was committed at e11e9d3.

Each release still rebuilds from its commit. Check out the commit into a
folder beside the lock, make `build/` an empty folder and run `make
signoff`. For 1.2, take `runs/signoff.csv` and `runs/release_1_2/` from
e11e9d3 first, and for 1.1 take `runs/signoff.csv` from 05628c1. The `make
signoff` of b9ee594 checks the rebuild of 1.2 against 1.2's record before it
makes 1.2.1.

## Targets and results

Every figure below is release 1.3's, from run M26.

| Target | Required | Measured (M26) |
|---|---|---|
| Clock | 943 ps at SS with OCV | setup WNS +12.2 ps, TNS 0, extracted |
| Hold | no violation at FF, TT and SS | +6.7 ps at FF, +14.0 ps at TT, +19.6 ps at SS, in every mode, with every register behind a clock gate timed in shift |
| Fully covered tile through depth | 128 cycles | 128 (`FIGURE depth_tile_cycles`) |
| Triangle of one quad | three cycles, type 3 or 4 | 177 cycles for 60 of either type (`FIGURE flat_triangle_cycles`, `plane_triangle_cycles`) |
| Cells | about 50,000, at most 100,000 | 51,148 synthesized (the sign-off count), 54,617 placed (spares included), at 2 blend lanes |
| Insertion delay, skew | 350 ps, 80 ps at every corner | 293.3 ps and 70.9 ps at SS, 225.4 ps and 57.7 ps at TT, 188.5 ps and 51.3 ps at FF, macros included (own report) |
| Port budgets | 470 ps west, 330 ps east and chain | met in every mode, port skew 31.3 ps |
| Outline | die height 1.5 x width, from 56% | die 106.38 x 159.57 um (1.5000), 16,975.1 um2, core 55.97% full with the frozen netlist |
| Static IR drop | 2% per rail | 1.10% on VSS, 0.88% on VDD (estimate), fed at the M9 pins |
| Vt mix | SLVT 32% of cells or less | 25.58% |
| Layers | signals M1 to M7 | M1 to M7, supply on M8 and M9 |
| DRC, LVS | clean, no class of error beyond a stock block's | 0 violations (the deck ran on 36 of the die's 176 windows, as the command checks on a die of this size; 26,418 markers in 16 rules that stock blocks also break are not judged), routing check clean, LVS clean (metal traced to the cells' pins, since ASAP7 has no LVS deck) |
| Column of eight | chain connects by abutment | seven seams joined on M5 with no routing, M9 straps lined up (own check), eight-instance simulation passes |
| Port models within 10 ps | every port path | 1,427 paths a corner, worst 0.5 ps at SS, 0.3 ps at TT, 0.2 ps at FF, rise and fall each |
| Power (workload, TT) | | 81.4 mW (estimate), 66.8 mW of it the macros' |

Figures on macro paths, power and IR drop rest on the SRAM macro's
typical-only view and are estimates.

## Releases 1.2.1 and 1.3 compared

| Item | 1.2.1 (M17) | 1.3 (M26) |
|---|---|---|
| Synthesized cells, fill of the core with the frozen netlist | 51,484 (1.1's netlist frozen at 55.9%) | 51,148, 55.97% |
| Placed cells, placed fill (own outline check) | 55,514, 59.1% | 54,617, 58.6% |
| Setup WNS at SS (goal +10 ps) | +14.9 ps | +12.2 ps |
| Hold WNS at FF / TT / SS, every mode (goal +6 ps at FF) | +1.0 / +12.0 / +24.7 ps | +6.7 / +14.0 / +19.6 ps |
| Macro input setup and hold checks | 50 ps, typical | 55 ps, derated by 10% |
| Hold buffers at global routing: functional, shift in a clock group, shift across groups, ports | 259, 190, 265, 1,337 (2,051, 149.6 um2) | 263, 173, 323, 736 (1,495, 109.0 um2) |
| Hold cells added by the ECO stage | 5 | 64 new or resized |
| Insertion, SS / TT / FF | 284.3 / 215.2 / 178.2 ps | 293.3 / 225.4 / 188.5 ps |
| Skew, SS / TT / FF (target 78 ps at SS) | 76.9 / 60.6 / 52.2 ps | 70.9 / 57.7 / 51.3 ps |
| Port skew at SS | 31.7 ps | 31.3 ps |
| Worst clock slew at TT (limit 60 ps) | 57.3 ps | 36.8 ps |
| Static IR drop, VSS / VDD (target 1.5%) | 1.95% / 1.45% | 1.10% / 0.88% |
| Worst VSS rail at the wall edges: depth west, depth east, color west, color east | 6.0, 13.7, 9.6, 11.8 mV | 3.22, 4.70, 4.33, 6.05 mV |
| SLVT share | 27.25% | 25.58% |
| Power (workload, TT, estimate) | 81.6 mW | 81.4 mW |
| Port models, worst error at SS / TT / FF (rise, fall) | 0.4 / 0.3 / 0.2 ps (worst of both) | 0.5, 0.3 / 0.3, 0.3 / 0.2, 0.2 ps |
| One-quad triangles, type 3 / type 4 (60 of each) | 177 / 236 cycles | 177 / 177 cycles |

The walls' rail figures come from `scripts/ir_walls.py` on the sign-off
command's voltage files.

## Releases 1.1, 1.2 and 1.2.1 compared

| Item | 1.1 (M11) | 1.2 (M15) | 1.2.1 (M17) |
|---|---|---|---|
| Synthesized cells | 50,928 | 50,928 | 51,484 (the sign-off netlist of the new RTL) |
| Placed cells | 54,557 | 55,514 | 55,514, 21 spares in use |
| Spare cells | none | 700 in 70 groups, 30 for the fix, 17 reserved pin buffers | 21 in the fix, 709 unused |
| Placed fill of the core (own outline check) | 58.4% | 59.1% | 59.1% |
| Setup WNS at SS | +11.0 ps | +14.8 ps | +14.9 ps |
| Hold WNS at FF / TT / SS | +2.6 / +11.3 / +24.7 ps | +1.0 / +12.0 / +24.7 ps | +1.0 / +12.0 / +24.7 ps |
| Insertion, SS / TT / FF | 288.5 / 219.1 / 181.9 ps | 284.3 / 215.2 / 178.2 ps | 284.3 / 215.2 / 178.2 ps |
| Skew, SS / TT / FF | 77.2 / 59.6 / 50.8 ps | 76.9 / 60.5 / 52.1 ps | 76.9 / 60.6 / 52.2 ps |
| Port skew at SS | 34.5 ps | 31.7 ps | 31.7 ps |
| Hold buffers at global routing | 1,903 | 2,051 | 2,051 |
| SLVT share | 27.6% | 27.25% | 27.25% |
| Power (workload, TT, estimate) | 81.1 mW | 81.6 mW | 81.6 mW |
| Static IR drop (estimate) | 1.78% | 1.95% | 1.95% |
| Reserved-bit error paths, SS setup / FF hold | none | none | +87.8 / +49.8 ps |
| GDS layers changed | | every layer against 1.1 | M1 to M7, V1 to V6 against 1.2 |

## RTL freeze

The RTL is frozen at commit 155e26d, the raster redesign of release 1.1.
Later RTL changes need a reason from a report, a review or a failing test.

Release 1.3 changes the RTL after the freeze for three reasons, each with a
bench check that fails on the RTL before it:

- The released function is 1.2.1's, so a beat with any of
  `tiler_data[255:239]` set raises the input error in the RTL, exactly as
  the metal fix of 1.2.1 did. The check sits in a module of its own
  (`rast_input_reserved`).
- `l2_last` is gated with the synchronized reset like `l2_valid`, because
  it must read 0 whenever `l2_valid` is low.
- The input unit loads a type-4 triangle's edges and plane in one cycle, so
  that a triangle of one quad takes three cycles of either type.

The netlist's size depends on how ABC happens to map units that did not
change. The same input-unit logic written with its take condition in a
named wire took the raster's sample stage from 734 to 863 um2 and the frozen
netlist to 56.37% of the core; written inline it gives 51,156 cells and
55.97%, 5.4 um2 under the limit (run S14).

## What is closed and what is open

Closed for release 1.3: every check of `signoff run` and every own check
with its fault demonstration, in run M26.

Open:

- Mutants 96 and 103 survive 1.3's draw, as they did 1.2's, and are listed
  in `signoff/pending` with their causes. Mutant 103 cannot change any
  port, and mutant 96 only acts at 8 lanes, while mutants are drawn at 2.
  Mutant 10 of 1.2.1's draw (the stencil read mask's reset value) is not in
  1.3's draw, and the weakness it showed stands, since no port can show
  that reset value. It is listed too.
- The outline has 5.4 um2 left under 56% with the 1.3 netlist, and any RTL
  change can move the fill by a few tenths of a percent either way through
  ABC's mapping of unchanged units.
- The raster setup's operand select (`second_pass`) still ends in one
  buffer with 63 to 67 loads. With its register clocked early it is the
  worst setup path at +12.2 ps (M26), and its slack moved by 6 ps
  between runs P21 and P22, whose trees differ only at the sample stage.
- The ECO stage routes in windows, and once the hold round puts cells
  across the die, the windows cover the whole die. In run M26's fast
  round, 64 hold cells took 535 nets to route, and after the full check
  three held nets were routed again with them in a second session.
- The router's full checker, which the ECO stage runs on each routing
  session's result, is stricter than the sign-off command's routing check
  (648 markers on M25's final ECO database, against one), so the stage acts
  only on its markers between a changed net and another net, and counts
  those that name a changed net alone. In the session's routing copy it did
  not find M25's error (run P24), and why is not known.
- The new bench checks sample `l2_last` at the falling clock edge like the
  other outputs, and the rate check times fully covered quads only, each on
  a quad of its own. While the case with the quad-63 beat refused holds
  `l2_ready` low into the reset, that one case does not show that nothing
  transfers in reset with `l2_ready` high; the other reset cases do.
- The model comparison checks the rising and the falling edge of every port
  path separately, but the output tables are sampled from the same extracted
  timing that the comparison reads (run L8).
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

`make signoff` builds the block from a clean checkout to GDS at 8 threads
(`NUM_CORES`, which the ECO stage follows), runs `signoff run
signoff/moraine_rast.toml --record`, writes the hand-off views and the
release record (`runs/release_1_3/`), and runs the project's own checks,
each with the demonstration that it fails on a damaged input. Every step
runs even when one before it failed, and the target ends with the list of
the steps that failed. Run M26 (release 1.3) took 2 h 53 min. The own checks:

| Target | Check |
|---|---|
| `scan-sim` | pattern shifted through all 16 chains of the final netlist |
| `xcheck` | four-state Icarus run, no control output unknown after reset |
| `column-sim` | eight instances in a chain, one held in reset |
| `elab-lanes` | `BLEND_LANES` of 2, 4 and 8 elaborate, 3, 5, 6 and 7 stop |
| `check-vt` | SLVT at most 32% of logic cells |
| `check-outline` | rectangle, die height 1.5 times width, frozen netlist fills at most 56% of the core |
| `check-chain-pins` | north and south chain pins at identical offsets |
| `check-column` | eight abutted instances join chain and M9 supply with no routing |
| `clock-report` | insertion and skew per corner over every sink, macros included |
| `compare-models` | Liberty models against the extracted block, 10 ps on the rising and the falling edge of every port path |
| `check-spares` | every spare group complete, as placed, held and tied, within 15 um of every flip-flop, and each reserved tiler pin on a port buffer of its own |
| `check-base-fault` | the base check (`check-base`, against the release record) fails on a copy with one cell moved a site, and names it |
| `mask-diff-fault` | the mask comparison lists an added M4 wire alone, and fails on a moved cell |

Other targets: `make ir-estimate` and `hold-classes` (floorplan estimates),
`make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final`,
`views`, `bench` and `readme-picture`. Build output goes to `build/`. The
ECO stage (`make eco`) sits between detailed routing and fill. It trims the
macro clock taps at SS, repairs what still fails on the extracted database
(setup at SS to 11 ps, with SLVT swaps beyond what `repair_timing` reaches,
and hold at FF to 7 ps, so that at least 10 and 6 ps remain), one corner a
session, legalizes only the cells that it changes and routes only their nets, and passes the database through
when nothing fails. After each routing session the router's full checker
reads the written result around the changed nets, and a marker between a
changed net and a held one sends the held net back to the router in a new
session, at most twice a round. It ends with a check of its result on the extracted
wires, setup at SS against 10 ps and hold at FF against 6 ps, and fails
below either. `python3 scripts/ir_walls.py` prints the drop of each rail
along both walls' edges from a voltage file of the sign-off command or of
`make ir-estimate`.

A release from which a metal-only revision will be made keeps a record of
its base. `make release-record` writes it from the final database and GDS
into `runs/release_1_3/`, in three files. `instances.txt.gz` lists every
instance with fill, taps and macros, sorted by name, as name, master, x and
y in dbu (1,000 per um, the lower-left corner as in DEF), orientation and
placement status. `base_layers.txt` holds a digest of every GDS layer as
placed and one digest over the base layers, and `summary.txt` counts the
instances by kind. Before the revision is applied, `make check-base`
compares a rebuild of the base against the record and lists every moved,
added, removed, re-oriented or swapped instance and every base layer that
differs. Between the base GDS and the revised one, `make mask-diff
MASK_OLD=...` lists the layers that differ, and each base layer among them
is a violation. Which layers are base and which are metal or via is set in
`scripts/gds_layers.py` (V0 goes with the vias, the local interconnect with
the base). `check-base-fault` moves one logic cell by a site in a copy of the
database, streams it out with the flow's own merge step and must see
`check-base` fail on it, and `mask-diff-fault` must see a short M4 wire
listed and passed and a moved cell fail.

| Variable | Default | Used by |
|---|---|---|
| `RELEASE_RECORD` | `runs/release_1_3` | all but `mask-diff` |
| `RELEASE_DB` | `$(RESULTS)/6_final.odb` | `release-record`, `check-base`, `check-base-fault` |
| `RELEASE_GDS` | `$(RESULTS)/6_final.gds` | `release-record`, `check-base`, `mask-diff-fault` |
| `MASK_OLD`, `MASK_NEW` | none, `$(RELEASE_GDS)` | `mask-diff` |
| `RELEASE_WORK` | `build/release_record` | scratch lists, logs and damaged copies |
| `RELEASE_THREADS` | 4 | OpenROAD and the fault's stream-out |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `model/` | reference model |
| `tb/` | testbench and the macro's simulation model |
| `constraints/` | SDC for every mode |
| `flow/` | flow configuration, Tcl hooks and the pin-order file |
| `mk/` | make rules of the ECO stage, the estimates, the own checks, the views, the picture and the release record |
| `scripts/` | the project's own checks and the view scripts |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface description, integration notes, design review and release notes |
| `runs/` | run table, run records and pictures |
