# Options of the router's own for the flow's stages

# Bound the skew of each leaf tree, and aim its slew well under the limit
# of 50 ps, since extraction adds to the estimate
set cts_tool_args {-max_skew 25 -max_slew 35}

# Pad only the ends that miss hold, not those that meet it narrowly
set hold_tool_args {-hold_missed_only}
