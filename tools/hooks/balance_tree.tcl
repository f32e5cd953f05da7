# Balance the leaf trees of the taps against each other
estimate_parasitics -placement
repair_clock_tree -max_skew 30 -rounds 4
