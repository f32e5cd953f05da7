# Wasp-SSE 16 sign-off at 1.0 GHz

include = ["signoff/wasp_sse16.limits.toml", "signoff/wasp_sse_common.toml", "signoff/wasp_sse_faults.toml", "signoff/wasp_sse16_layout.toml"]
design = "design16.json"
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[power]
workload = "+test=workload +period_ns=1.0"

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.020

[[goal]]
figure = "hold_slack_ns"
min = 0.003

[[goal]]
figure = "clock_latency_ns"
max = 0.400

[[goal]]
figure = "clock_skew_ns"
max = 0.045

# The plan's estimates before layout, plus 5%
[[goal]]
figure = "placed_cells"
max = 54740

[[goal]]
figure = "cell_area_um2"
max = 8255

[[goal]]
figure = "power_mw"
max = 67.5

# Outline at RTL freeze: 242.352 x 171.180 um from 52% starting
# utilization and a width of 1.416 times the height
[[goal]]
figure = "die_area_um2"
min = 41071
max = 41900
