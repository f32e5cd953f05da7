# Lane adder against the plain sum

# The reference and the adder are read as two tops. The adder's kept
# hierarchy is dropped so that the miter can be flattened into one
# problem for the solver.
read_slang --top mac_lane_adder_reference --top mac_lane_adder tests/formal/mac_lane_adder_reference.sv rtl/mac_lane_adder.sv
proc
opt_clean

# Prove every output bit equal for every input
miter -equiv -make_assert mac_lane_adder_reference mac_lane_adder miter
hierarchy -top miter
setattr -mod -unset keep_hierarchy mac_lane_adder
flatten
opt_clean
sat -verify -prove-asserts -show-inputs miter
