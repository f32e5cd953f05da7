# Wasp-SSE sign-off at 1.1 GHz

include = ["signoff/wasp_sse_fast.limits.toml", "signoff/wasp_sse_common.toml", "signoff/wasp_sse_layout.toml"]
design = "design.json"
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Power on the workload at the grade's clock
[power]
workload = "+test=workload +period_ns=0.909"

# Release 1.5: release 1.2's cells and area at 1.0 GHz, and its power at
# the faster clock
[[goal]]
figure = "placed_cells"
max = 72714

[[goal]]
figure = "cell_area_um2"
max = 9878

[[goal]]
figure = "power_mw"
max = 88.0

[[goal]]
figure = "clock_latency_ns"
max = 0.400

[[goal]]
figure = "clock_skew_ns"
max = 0.045

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.003
