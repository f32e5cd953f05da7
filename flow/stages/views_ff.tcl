# Wasp-SSE timing model at the fast corner

# One session, fast corner alone
# The model for hold must carry no slow delay, so it is written apart from
# the other views. The constraints take the fast corner's role, which
# keeps the OCV and SRAM derates and leaves the aging factor out.
set timing_corners fast
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/model_arcs.tcl

# Role of the constraints
# A script that sources this file may set ff_model_role and ff_model_file
# first. Only the failing case of the model check does, to write a copy in
# the slow role into a folder of its own. Neither is read from the
# environment, so the hand-off model always takes the fast role.
if {![info exists ff_model_role]} {
    set ff_model_role fast
}
set ::env(SIGNOFF_ROLE) $ff_model_role

load_stage final
set views_dir $build_dir/views

# Parasitics of the final layout, then the constraints of the views
# The slow views session wrote these constraints without the driving
# cells.
source $platform/setRC.tcl
read_spef $build_dir/final/$design.spef
set ::clock_tree_built 1
read_sdc $views_dir/constraints.sdc

# Timing model at the fast corner
set model $views_dir/${design}_ff.lib
if {[info exists ff_model_file]} {
    set model $ff_model_file
}
if {$ff_model_role ne "fast" && [file normalize $model] eq [file normalize $views_dir/${design}_ff.lib]} {
    flow_error "the model of the views must take the fast role, not $ff_model_role"
}
write_timing_model -library_name ${design}_ff -cell_name $design $model

# Derates on the clock-to-output arcs and clock tree paths
# The writer leaves the early derate off the early clock-to-output arcs,
# which then came out about 5% long and would hide hold misses at the
# SoC's registers. The tables are timed again in this session, at the fast
# corner.
derate_model_arcs $model

# Setup and hold arcs of the inputs, aligned with the block's paths
align_input_arcs $model
