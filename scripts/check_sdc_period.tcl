# Period check of the functional constraints

# The constraints are read twice without a design: once with
# CORE_PERIOD_PS set, where they must read to the end, and once without it,
# where they must stop at the period. Design commands answer nothing and the
# sourced procedures are skipped, so only the script's own Tcl runs.
if {[llength $argv] != 1} {
    puts "usage: tclsh check_sdc_period.tcl CONSTRAINTS"
    exit 2
}
set sdc [lindex $argv 0]
if {![file readable $sdc]} {
    puts "sdc period: FAIL, cannot read $sdc"
    exit 1
}

# Read the constraints in a fresh interpreter
# Returns {ok ""} or {error MESSAGE}.
proc read_constraints {sdc period} {
    set reader [interp create]
    $reader eval {
        proc unknown {args} {return {}}
        rename source tcl_source
        proc source {args} {return {}}
    }
    $reader eval [list array unset ::env CORE_PERIOD_PS]
    if {$period ne ""} {
        $reader eval [list set ::env(CORE_PERIOD_PS) $period]
    }
    set failed [catch {$reader eval [list tcl_source $sdc]} message]
    interp delete $reader
    if {$failed} {
        return [list error $message]
    }
    return [list ok ""]
}

# Reads to the end with the period set
lassign [read_constraints $sdc 1000] status message
if {$status ne "ok"} {
    puts "sdc period: FAIL, $sdc stops even with CORE_PERIOD_PS set: $message"
    exit 1
}
puts "sdc period: $sdc reads to the end with CORE_PERIOD_PS = 1000"

# Stops at the period without it
lassign [read_constraints $sdc ""] status message
if {$status eq "ok"} {
    puts "sdc period: FAIL, $sdc reads to the end without CORE_PERIOD_PS"
    exit 1
}
if {![string match *CORE_PERIOD_PS* $message]} {
    puts "sdc period: FAIL, $sdc stops without CORE_PERIOD_PS, but for another reason: $message"
    exit 1
}
puts "sdc period: $sdc stops without CORE_PERIOD_PS ($message)"
puts "sdc period: PASS"
