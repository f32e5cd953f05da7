# Wasp-SSE sign-off parts that both products share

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

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "with test_mode high the reset synchronizers pass both pins straight to the registers, so that the tester controls the resets; it holds both high through shift and capture, and the shift constraints bound each pin by set_max_delay"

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

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "every register is a 32-bit word, so the APB byte-address bits 1:0 are ignored"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request_toggle", "u_apb_bridge.acknowledge_toggle", "u_csr.irq_level", "u_mem_init.core_ready"]
reason = "the toggle request and acknowledge of the APB handshake, the interrupt level and the core-ready level each cross through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.held_address", "u_apb_bridge.held_write", "u_apb_bridge.held_write_data"]
reason = "the pclk side holds the access stable while its request is open, and the clk side loads it only after the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.held_read_data", "u_apb_bridge.held_error"]
reason = "the clk side holds the answer stable from its acknowledge until the next request, and the pclk side loads it only after the synchronized acknowledge toggle"
