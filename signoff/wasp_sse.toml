# Wasp-SSE sign-off at 1.0 GHz

include = ["signoff/wasp_sse.limits.toml", "signoff/wasp_sse_common.toml", "signoff/wasp_sse_layout.toml"]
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

# Faults in the STATUS write-1-to-clear of release 1.3, each of which the
# bench must find
[[fault]]
name = "status_release_1_2_register_block"
patch = "tests/faults/status_release_1_2_register_block.patch"
fails = "bench"

[[fault]]
name = "status_clear_other_bit"
patch = "tests/faults/status_clear_other_bit.patch"
fails = "bench"

[[fault]]
name = "status_clear_wins_same_edge"
patch = "tests/faults/status_clear_wins_same_edge.patch"
fails = "bench"

[[fault]]
name = "status_clear_resets_count"
patch = "tests/faults/status_clear_resets_count.patch"
fails = "bench"

[[fault]]
name = "status_ecc_clear_drops_error"
patch = "tests/faults/status_ecc_clear_drops_error.patch"
fails = "bench"

[[fault]]
name = "status_read_clears"
patch = "tests/faults/status_read_clears.patch"
fails = "bench"

[[fault]]
name = "status_any_register_clears"
patch = "tests/faults/status_any_register_clears.patch"
fails = "bench"

[[fault]]
name = "status_bits_swapped"
patch = "tests/faults/status_bits_swapped.patch"
fails = "bench"

# Fault in the lane adder's high-half select, which the bench must find
# as the adder proof does
[[fault]]
name = "adder_neighbours_swapped"
patch = "tests/faults/adder_neighbours_swapped.patch"
fails = "bench"
