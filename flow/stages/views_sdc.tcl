# Wasp-SSE constraints of one mode, standing alone

# Slow corner, as the other views
# The mode's constraints are read as sign-off reads them, driving cells
# included, and written back with every port budget against its reference
# register, so the written file needs none of the procedures that the
# constraints source.
set timing_corners slow
source [file dirname [info script]]/setup.tcl

load_stage final
set mode $::env(VIEWS_MODE)
set views_dir $build_dir/views
file mkdir $views_dir

# Parasitics of the final layout, then the mode's constraints
source $platform/setRC.tcl
read_spef $build_dir/final/$design.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Constraints as read
write_sdc -digits 6 $views_dir/${design}_$mode.sdc
puts "wrote the $mode constraints to $views_dir/${design}_$mode.sdc"
