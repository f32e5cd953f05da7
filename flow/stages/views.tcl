# Wasp-SSE hand-off views

# One session, slow corner alone
# With several corners loaded, a timing model can take the clock-to-output
# of the slow corner into a faster view, so the view of each corner gets a
# session of its own. The constraints give the slow corner its aging
# derate, whatever role the caller's environment names.
set timing_corners slow
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/model_arcs.tcl
set ::env(SIGNOFF_ROLE) slow

load_stage final
set views_dir $build_dir/views
file mkdir $views_dir

# Constraints without the driving cells
# The timing model would count the clock port's driving cell into every
# arc, so the views are written from a copy of the constraints without
# set_driving_cell. The SoC has its own drivers.
set channel [open $::env(FLOW_SDC)]
set lines [split [read $channel] \n]
close $channel
set channel [open $views_dir/constraints.sdc w]
foreach line $lines {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
        puts $channel $line
    }
}
close $channel

# Parasitics of the final layout, then the constraints
# The port budgets count from the register nearest the mean clock arrival,
# which the extracted wires decide.
source $platform/setRC.tcl
read_spef $build_dir/final/$design.spef
set ::clock_tree_built 1
read_sdc $views_dir/constraints.sdc

# Timing model at the slow corner with aging
set model $views_dir/${design}_ss_aged.lib
write_timing_model -library_name ${design}_ss_aged -cell_name $design $model

# Netlist without fillers and taps, constraints and parasitics
write_verilog -remove_cells [list {*}$filler_cells TAPCELL_ASAP7_75t_L] $views_dir/$design.v
write_sdc -digits 6 $views_dir/$design.sdc
file copy -force $build_dir/final/$design.spef $views_dir/$design.spef

# Abstract with one obstruction a layer over the whole block, whose
# reserved bands the make step opens
write_abstract_lef -bloat_occupied_layers $views_dir/${design}_closed.lef

# Derates on the clock-to-output arcs and clock tree paths
# The model writer takes the derates into the setup and hold arcs of the
# inputs, but leaves them off the clock-to-output arcs and the clock tree
# paths, so a late clock-to-output arc came out over 50 ps short. Those
# tables are timed again here, last, because the retiming changes the
# clock transitions and the output loads of this session.
derate_model_arcs $model

# Setup and hold arcs of the inputs, aligned with the block's paths
align_input_arcs $model
