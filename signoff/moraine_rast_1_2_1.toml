# Release 1.2.1: the reserved-bit error, made in metal on the database of release 1.2
include = "signoff/moraine_rast.limits.toml"
name = "moraine_rast-1.2.1"
design = "build/release_1_2_1/design.json"

[files]
synth = "build/flow/results/asap7/moraine_rast/release_1_2_1/1_2_yosys.v"
odb = "build/flow/results/asap7/moraine_rast/release_1_2_1/6_final.odb"
gds = "build/flow/results/asap7/moraine_rast/release_1_2_1/6_final.gds"

# Timing modes, one SDC selected by SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/moraine_rast.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/moraine_rast.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/moraine_rast.sdc"]

# Register-file macro
[[macro]]
name = "fakeregfile_128x64"
model = ["build/release_1_2_1/tree/tb/models/fakeregfile_128x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after global placement, and the RTL ties scan_out low"

# Reset input
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
reason = "rst_n is asynchronous to clk and enters the two-stage reset synchronizer"

# The other legal lane counts, 4 and 8
[[extra_bench]]
top = "moraine_rast_tb"
files = ["build/release_1_2_1/tree/model/rast_model.sv", "build/release_1_2_1/tree/tb/moraine_rast_tb.sv"]
defines = ["RAST_BLEND_LANES=4"]
plusargs = ["+test=blend_order"]

[[extra_bench]]
top = "moraine_rast_tb"
files = ["build/release_1_2_1/tree/model/rast_model.sv", "build/release_1_2_1/tree/tb/moraine_rast_tb.sv"]
defines = ["RAST_BLEND_LANES=8"]
plusargs = ["+test=blend_order"]

# Ports that the interface description reserves or passes out of the column.
# Release 1.2.1 reads tiler_data[255:239], so they have no entry here.
[[allow]]
what = "unread_input"
names = ["color_data[151]", "color_data[152]", "color_data[153]", "color_data[154]", "color_data[155]", "color_data[156]", "color_data[157]", "color_data[158]", "color_data[159]"]
reason = "the color echo uses bits 150:128, bits 159:151 are reserved"

[[allow]]
what = "unread_input"
names = ["chain_in[28]", "chain_in[29]", "chain_in[30]", "chain_in[31]"]
reason = "chain_out takes chain_in[27:0], so the four event bits of the core eight places north leave the column here"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the block has one clock, no asynchronous reset and clock gates whose test enable is scan_en, so no logic needs test_mode"

[[allow]]
what = "constant_output"
names = ["quad_data[55]", "quad_data[56]", "quad_data[57]", "quad_data[58]", "quad_data[59]", "quad_data[60]", "quad_data[61]", "quad_data[62]", "quad_data[63]"]
reason = "bits 63:55 of a quad beat are reserved and driven low"

# Metal only: the base layers, pins, outline and clock tree of release 1.2
[frozen]
start = "build/flow/results/asap7/moraine_rast/base/6_final.odb"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
reason = "release 1.2.1 changes only wires and vias, on spare cells placed in release 1.2"

# A reserved pin left off the fix must fail
[[fault]]
name = "reserved_pin_open"
build = "openroad -no_init -no_splash -exit scripts/fault_reserved_open.tcl"
fails = "structure"

# Mutants are drawn in the changed input unit and the top level, which the
# command does not let us keep. Every other unit is the RTL of release 1.2,
# whose own run drew them over all modules.
[[mutants.keep]]
module = "rast_blend"
reason = "unchanged from release 1.2, with the modules inside it"

[[mutants.keep]]
module = "rast_chain"
reason = "unchanged from release 1.2, with the modules inside it"

[[mutants.keep]]
module = "rast_clock_gate"
reason = "unchanged from release 1.2, with the modules inside it"

[[mutants.keep]]
module = "rast_depth"
reason = "unchanged from release 1.2, with the modules inside it"

[[mutants.keep]]
module = "rast_quad_out"
reason = "unchanged from release 1.2, with the modules inside it"

[[mutants.keep]]
module = "rast_raster"
reason = "unchanged from release 1.2, with the modules inside it"

[[mutants.keep]]
module = "rast_reset_sync"
reason = "unchanged from release 1.2, with the modules inside it"

[[mutants.keep]]
module = "rast_resolve"
reason = "unchanged from release 1.2, with the modules inside it"

[[mutants.keep]]
module = "rast_tile_ctrl"
reason = "unchanged from release 1.2, with the modules inside it"
