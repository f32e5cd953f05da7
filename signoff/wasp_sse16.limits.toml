# Wasp-SSE 16 sign-off limits, from the specification
# The 16-lane derivative: LANES = 16, four weight banks, four state banks,
# the specification's clocks, modes, ports, layers and outline rule.
# The cell bound is twice the derivative's estimate of about 39,000 cells.

kind = "block"
kit = "asap7"
cells = 78000

[limits]
ir_drop_pct = 3.0
clock_slew_ps = 50

[timing]
max_slew_ns = 0.080

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["in_*", "out_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["p*", "irq"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_2048x39 = 3.0
fakeram7_256x256 = 5.0

[[goal]]
figure = "bench_cycles_per_frame"
max = 2048

# Outline: width about 1.4 x height; the area follows from the 52%
# starting utilization at the derivative's first synthesis
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.35
max = 1.45
