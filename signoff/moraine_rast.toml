include = "signoff/moraine_rast.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/moraine_rast/base/1_2_yosys.v"
odb = "build/flow/results/asap7/moraine_rast/base/6_final.odb"
gds = "build/flow/results/asap7/moraine_rast/base/6_final.gds"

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
model = ["tb/models/fakeregfile_128x64.sv"]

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
files = ["model/rast_model.sv", "tb/moraine_rast_tb.sv"]
defines = ["RAST_BLEND_LANES=4"]
plusargs = ["+test=blend_order"]

[[extra_bench]]
top = "moraine_rast_tb"
files = ["model/rast_model.sv", "tb/moraine_rast_tb.sv"]
defines = ["RAST_BLEND_LANES=8"]
plusargs = ["+test=blend_order"]
