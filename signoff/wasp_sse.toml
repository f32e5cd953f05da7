# Wasp-SSE sign-off at 1.0 GHz

include = ["signoff/wasp_sse.limits.toml", "signoff/wasp_sse_common.toml", "signoff/wasp_sse_faults.toml", "signoff/wasp_sse_layout.toml"]
design = "design.json"
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Power on the workload at the grade's clock
[power]
workload = "+test=workload +period_ns=1.0"

# Release 1.5 at 1.0 GHz: the layout of the 1.1 GHz grade, with the
# cell and area bounds of that grade
[[goal]]
figure = "placed_cells"
max = 72714

[[goal]]
figure = "cell_area_um2"
max = 9878

[[goal]]
figure = "power_mw"
max = 80.0

[[goal]]
figure = "clock_latency_ns"
max = 0.400

[[goal]]
figure = "clock_skew_ns"
max = 0.045

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.020

[[goal]]
figure = "hold_slack_ns"
min = 0.003
