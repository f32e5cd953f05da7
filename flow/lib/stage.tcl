# Stage input and output

# Save the design of a stage as database and DEF
proc save_stage {stage} {
    global build_dir design
    set folder $build_dir/$stage
    file mkdir $folder
    write_db $folder/$design.odb
    write_def $folder/$design.def
    puts "saved $stage to $folder"
}

# Load the design saved by an earlier stage
proc load_stage {stage} {
    global build_dir design
    read_db $build_dir/$stage/$design.odb
    puts "loaded $stage from $build_dir/$stage"
}

# Snap a length in microns to a grid, down or up
proc snap_down {value grid} {
    expr {floor($value / $grid + 1e-9) * $grid}
}

proc snap_up {value grid} {
    expr {ceil($value / $grid - 1e-9) * $grid}
}

# Microns to database units and back
proc to_dbu {value} {
    expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc to_um {value} {
    expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}
