# Moraine-RAST

Moraine-RAST is the 4x multisample rasterizer and tile sample buffer of one
shader core, hardened in ASAP7 as a macro that the GPU places eight times in
an abutted column. It takes triangles and state from the tiler, walks a
16 x 16 pixel tile in 2 x 2 quads, tests depth and stencil on eight samples a
cycle, sends surviving quads to the shader core, blends the returned colors
into the tile and resolves the tile to L2. The clock is 1.06 GHz (943 ps) at
SS, 0.63 V, 100 C. The sample buffer lives in eight 128 x 64 register-file
macros, with one flag flip-flop per word so that a new tile needs no clear.

<img src="runs/layout_e121.png" width="220" alt="Final layout of the release 1.2.1 candidate (run E121) without the supply grid: the west column, the depth macro wall, the center slices, the color macro wall and the pin sides">

## Releases 1.2 and 1.2.1, in progress

Release 1.2 is release 1.1 with spare cells: 70 groups of NAND2, NOR2,
inverter, buffer, AOI22, OAI22, mux (AO22) and scan flip-flop with ties,
held buffers on the 17 reserved tiler pins and a group for their fix, at the
1.1 outline (Moraine-RAST specification, Spare cells). Its first candidate,
commit be0d90e, gave `SIGNOFF PASS` in run M14, one `make signoff` from a
clean checkout, but the own clock report measured 84.2 ps of skew at SS,
above the 80 ps target and 1.1's 77.2 ps, because two color macros' clock
taps came out 52 ps ahead of the flip-flops instead of 40. The ECO stage now
trims such taps by their buffer's Vt on the extracted wires (ce15e05). Run
M15, a clean `make signoff` of ce15e05, gave `SIGNOFF PASS` and 76.9 /
60.5 / 52.1 ps of skew at SS / TT / FF, but its own checks had not finished
when this was landed, so 1.2 is not yet released. `runs/signoff.csv` and
`runs/release_1_2/` hold M15's records (run record M14).

Release 1.2.1 makes a tiler beat with a reserved bit set raise the error
event, in metal only on 1.2's database, from the patches and scripts in
`eco/1.2.1/`. `make signoff` now rebuilds 1.2, checks the rebuild against
`runs/release_1_2/`, applies 1.2.1 and signs it off with
`signoff/moraine_rast_1_2_1.toml`. On the database of the 1.2 candidate
(run E121) the stage changed no cell (125,827 cells, none added, moved or
resized), only metal and via layers differ from 1.2's GDS, and the sign-off
command gave `SIGNOFF PASS` with 30 checks passed. It is a candidate too,
since its base is, and no `make signoff` of it from a clean checkout has
run yet.

Release 1.1 below is the signed-off release.

## Release 1.1

Release 1.1 is commit 62c07c8. It has the same function and targets as
release 1.0 in a die 15.8% smaller. The raster was redesigned for area, and
the outline was sized again so that the core, not the die, is 56% full. Run
M11, one `make signoff` at 8 threads from a clean checkout of that commit,
with an empty `build/` and the lock beside the checkout, gave `SIGNOFF PASS`,
and every own check passed on its final database. Later commits change only
documents, run records, `signoff/pending` (own rows for two surviving
mutants), a reporting script that the build does not run, and the ECO
stage's windowed routing (run E11), which passed M11's database through
unchanged. What the run
covered and what it did not is set out in the release notes (Moraine-RAST
release notes, in `doc/`).

The 1.1 commit lacked its sign-off record. Run M11's `--record` rewrote
`runs/signoff.csv` in its own checkout only, so the committed file still held
release 1.0's figures and a plain `signoff run` on a 1.1 database failed the
record check. Run R11 wrote the 1.1 record again on run M12's database, and
it was committed after c7a29e1. To check a rebuild of 1.1, take
`runs/signoff.csv` from that commit.

## Targets and results

Every figure below comes from run M11 on commit 62c07c8.

| Target | Required | Measured (M11) |
|---|---|---|
| Clock | 943 ps at SS with OCV | setup WNS +11.0 ps, TNS 0, extracted |
| Hold | no violation at FF, TT and SS | +2.6 ps at FF, +11.3 ps at TT, +24.7 ps at SS, in every mode |
| Fully covered tile through depth | 128 cycles | 128 (`FIGURE depth_tile_cycles`) |
| Cells | about 50,000, at most 100,000 | 50,928 synthesized, 54,557 placed, 47,591 logic cells, at 2 blend lanes |
| Insertion delay, skew | 350 ps, 80 ps at every corner | 288.5 ps and 77.2 ps at SS, 219.1 ps and 59.6 ps at TT, 181.9 ps and 50.8 ps at FF, macros included (own report) |
| Port budgets | 470 ps west, 330 ps east and chain | met in every mode, port skew 34.5 ps |
| Outline | die height 1.5 x width, from 56% | die 106.38 x 159.57 um (1.5000), 16,975.1 um2, core 55.9% full with the frozen netlist |
| Static IR drop | 2% per rail | 1.78% (estimate), fed at the M9 pins |
| Vt mix | SLVT 32% of cells or less | 27.6% |
| Layers | signals M1 to M7 | M1 to M7, supply on M8 and M9 |
| DRC, LVS | clean, no class of error beyond a stock block's | 0 violations (the deck ran on part of the die, as the command checks on a die of this size; 21,367 markers in the rules that stock blocks also break are not judged), LVS clean (metal traced to the cells' pins, since ASAP7 has no LVS deck) |
| Column of eight | chain connects by abutment | seven seams joined on M5 with no routing, M9 straps lined up (own check), eight-instance simulation passes |
| Port models within 10 ps | every port path | 1,393 paths a corner, worst 0.5 ps at SS, 0.3 ps at TT, 0.2 ps at FF |
| Power (workload, TT) | | 81.1 mW (estimate), 66.8 mW of it the macros' |

Figures on macro paths, power and IR drop rest on the SRAM macro's
typical-only view and are estimates.

## Release 1.0 against release 1.1

| Item | 1.0 (run M10) | 1.1 (run M11) |
|---|---|---|
| Synthesized cells | 63,186 | 50,928 |
| Raster cells, synthesized | 29,659 | 17,401 |
| Placed logic cells | 58,954 | 47,591 |
| Hold buffers | 3,821 | 1,903 |
| Core fill, frozen netlist with scan twins and macros | 56.3% | 55.9% |
| Die | 115.938 x 173.88 um, 20,159.3 um2 | 106.38 x 159.57 um, 16,975.1 um2 |
| Power (workload, TT, estimate) | 83.4 mW | 81.1 mW |
| Static IR drop (estimate) | 1.90% | 1.78% |
| Setup WNS at SS | +17.8 ps | +11.0 ps |
| Hold WNS at FF / TT / SS | +2.3 / +9.3 / +19.7 ps | +2.6 / +11.3 / +24.7 ps |
| Insertion, SS / TT / FF | 287.8 / 219.2 / 183.3 ps | 288.5 / 219.1 / 181.9 ps |
| Skew, SS / TT / FF | 67.5 / 53.2 / 46.7 ps | 77.2 / 59.6 / 50.8 ps |
| SLVT share | 22.3% | 27.6% |

Release 1.0 still rebuilds from its own commit: check out c2b9e73 (or
1791fd5, which adds only documents) into a folder beside the lock, make
`build/` an empty folder, and run `make signoff`. A rebuild of 1791fd5 on
this machine through detailed routing, for the area table and the ECO
study, gave the same 63,186 synthesized cells as run M10.

The ports, the pin-order file and the chain pin offsets' rule are unchanged
for the integrator. The outline, the pin positions along each edge, the
column pitch and the M9 strap positions changed, and are in the integration
notes.

## RTL freeze

The RTL is frozen at commit 155e26d, the raster redesign of release 1.1.
Later RTL changes need a reason from a report, a review or a failing test.

## What is closed and what is open

Closed: every check of `signoff run` and every own check with its fault
demonstration, in run M11. The ECO stage found nothing to repair on the
extracted database (setup +11.0 ps at SS, hold +2.6 ps at FF) and passed it
through. Hold buffers: 1,903, by class 265 functional, 146 shift within a
clock group, 197 shift between clock groups and 1,295 at ports (run H11).

Open:

- The raster has 17,401 cells. The specification first planned 12,000,
  an estimate made before its arithmetic was known. Three redesigns (runs
  A1 to A3) came no lower, so the specification now plans the measured
  size, with that reason (Moraine-RAST specification, Size).
- Skew at SS is 77.2 ps against 80 ps, and setup at SS has 11.0 ps of
  margin, both less than in 1.0. Hold at FF closes with 2.6 ps of margin.
  The top level should time the block's FF hold flat with its own clock
  arrivals.
- Mutants 96 and 103 survive, and are listed in `signoff/pending` with
  their causes. Mutant 103 cannot change any port, and mutant 96 only acts
  at 8 lanes, while mutants are drawn at 2.
- The model comparison keeps the worst slack over rise and fall for each
  port, so an error on the other edge would not show, and the output tables
  are sampled from the same extracted timing that the comparison reads
  (run L8).
- The clock tree uses SLVT buffers, against the plan's LVT, because the LVT
  tree reached 416 ps of insertion at SS (runs C1 and C2).
- The ECO stage now routes only a window around the changed nets (run E11:
  47 min 48 s to 7 min 40 s on the 1.0 database, the same 3 cells and 6
  nets with 0 violations). It came after M11. On M11's database it found
  nothing to repair and passed it through, as the released stage did. Run
  M12, a whole `make signoff` of commit 632b969 with it, repeated M11
  exactly and passed, but it too had nothing to repair.

`moraine_rast` is the only level, so flat timing across a hierarchy does not
apply.

## Use

Tools that the project needs: `signoff` (the sign-off command of this
machine), OpenROAD-flow-scripts with OpenROAD and Yosys (with its built-in
slang front end), Verilator, Icarus Verilog and KLayout, with `rsync` and
`patch` to build release 1.2.1's patched copy.

The test command, which CI runs:

    make ci

It runs `signoff run signoff/moraine_rast.toml --only
lock,design,bench,mutants,coverage`, the lane-count elaboration check, the
flow through global placement with its constraint, macro and supply checks in
every mode, `signoff run --early` on the placed database, and the floorplan
check on the detailed placement, which is also shown to fail on a damaged
copy.

`make signoff` rebuilds release 1.2 from a clean checkout to GDS (about
1 h 30 min at 8 threads in run M14, the ECO stage at 4), checks the rebuild
against `runs/release_1_2/` (`make check-base`), makes release 1.2.1 on it
in metal (`make fix-eco`), writes the hand-off views of 1.2.1, runs the
whole `signoff run signoff/moraine_rast_1_2_1.toml --record`, and then the
project's own checks on 1.2.1 in a patched copy of the project, each with
the demonstration that it fails on a damaged input, and the mask comparison
of the two GDS files. Release 1.2 alone is rebuilt and signed off from its
own commit, whose `make signoff` runs `signoff/moraine_rast.toml` and
writes the release record. The own checks:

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
| `compare-models` | Liberty models against the extracted block, 10 ps on every port path |
| `check-spares` | every spare group complete, as placed, held and tied, within 15 um of every flip-flop, and each reserved tiler pin on a held buffer |
| `check-base-fault` | the base check (`check-base`, against the release record) fails on a copy with one cell moved a site, and names it |
| `mask-diff-fault` | the mask comparison lists an added M4 wire alone, and fails on a moved cell |

Other targets: `make ir-estimate` and `hold-classes` (floorplan estimates),
`make synth`, `floorplan`, `place`, `cts`, `grt`, `route`,
`eco`, `final`, `views`, `bench`, `readme-picture`. Build output goes to
`build/`. The ECO stage (`make eco`) sits between detailed routing and fill.
It repairs what still fails on the extracted database, one corner a session,
legalizes only the cells that it changes and routes only their nets, and
passes the database through when nothing fails.

A release from which a metal-only revision will be made keeps a record of
its base. `make release-record` writes it from the final database and GDS
into `runs/release_1_2/`, in three files. `instances.txt.gz` lists every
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
| `RELEASE_RECORD` | `runs/release_1_2` | all but `mask-diff` |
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
| `mk/` | make rules of the ECO stage, the own checks, the views, the picture and the release record |
| `scripts/` | the project's own checks and the view scripts |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface description, integration notes, design review and release notes |
| `runs/` | run table, run records and pictures |
