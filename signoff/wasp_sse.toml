# Wasp-SSE sign-off configuration

include = "signoff/wasp_sse.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/wasp_sse.v"
def = "build/flow/final/wasp_sse.def"
gds = "build/flow/final/wasp_sse.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow, and the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both resets are asynchronous pins, taken by a two-flop synchronizer in each clock domain"

[power]
workload = "test=workload"

# The first scan flop's scan input and each scan output are timed paths in
# func too. Chain 15 is in the pclk domain, the others in the clk domain.
[[timing.port]]
name = ["scan_in[15]", "scan_out[15]"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.400]
