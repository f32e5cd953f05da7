# Tool hooks

# Source a hook of the flow's tools, if the hook folder has one
# A hook holds commands that only the tool of the stage knows. It runs at
# the global level, so it sees the variables of the stage script.
proc run_hook {name} {
    if {![info exists ::env(FLOW_HOOKS)]} {
        return
    }
    set file $::env(FLOW_HOOKS)/$name.tcl
    if {[file exists $file]} {
        puts "hook $name"
        uplevel #0 [list source $file]
    }
}
