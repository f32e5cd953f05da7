# Planted faults that the bench of each product must find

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

# Faults in the error counters, which the weights run must find: one error
# of each kind a cycle however many banks find one, a wrap at 0xFFFF, and
# saturation only once a counter reads 0xFFFF
[[fault]]
name = "ecc_count_one_bank"
patch = "tests/faults/ecc_count_one_bank.patch"
fails = "bench"

[[fault]]
name = "ecc_count_wraps"
patch = "tests/faults/ecc_count_wraps.patch"
fails = "bench"

[[fault]]
name = "ecc_count_saturates_at_top"
patch = "tests/faults/ecc_count_saturates_at_top.patch"
fails = "bench"
