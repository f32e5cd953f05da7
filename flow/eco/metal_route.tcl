# Metal-only change on spare cells: route the changed nets with every other wire held (release 1.3, built from its own commit)

source [file dirname [info script]]/../stages/setup.tcl
source $flow_root/lib/route.tcl

# Release 1.2's final DEF and the spare assignment
# The session starts from the DEF, since the router's scratch work below
# converts wiring that must never reach a database of the flow.
set start_dir $::env(ECO_START)
set patch_dir $::env(ECO_PATCH)
set eco_dir $build_dir/final
set route_dir $build_dir/route
file mkdir $eco_dir $route_dir
read_def $start_dir/$design.def
set block [ord::get_db_block]

proc find_or_fail {kind name} {
    set found [[ord::get_db_block] find$kind $name]
    if {$found eq "NULL"} {
        flow_error "no [string tolower $kind] $name in the start layout"
    }
    return $found
}

# Take each used spare off its tie, join its pins and move the start pins
# The tie cell stays, its output alone on its net, with no load and no
# wire.
set edits [open $patch_dir/edits.txt]
set used {}
while {[gets $edits line] >= 0} {
    set fields [split $line]
    switch [lindex $fields 0] {
        untie {
            lassign $fields - spare tie tie_net
            set inst [find_or_fail Inst $spare]
            set net [find_or_fail Net $tie_net]
            foreach iterm [$net getITerms] {
                if {[[$iterm getInst] getName] ne $tie} {
                    $iterm disconnect
                }
            }
            lappend used $spare
        }
        create {
            set net [odb::dbNet_create $block [lindex $fields 1]]
            $net setSigType SIGNAL
        }
        connect - move {
            lassign $fields - name pin net_name
            set iterm [[find_or_fail Inst $name] findITerm $pin]
            if {$iterm eq "NULL"} {
                flow_error "$name has no pin $pin"
            }
            if {[$iterm getNet] ne "NULL"} {
                if {[lindex $fields 0] eq "connect"} {
                    flow_error "$name/$pin is already on [[$iterm getNet] getName]"
                }
                $iterm disconnect
            }
            $iterm connect [find_or_fail Net $net_name]
        }
        default {
            flow_error "cannot read edit '$line'"
        }
    }
}
close $edits
puts "used [llength $used] spare cells: $used"

# The changed nets lose their wires
set changed {}
set channel [open $patch_dir/nets.txt]
while {[gets $channel name] >= 0} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    dict set changed $name 1
}
close $channel
puts "nets to route: [dict size $changed]"
write_def $route_dir/patched.def

# Hold every other wire
# The router loads the wires of the design but may move them to make way,
# so each other net becomes special here, with its wiring as special
# shapes, and only the changed nets stay for the router.
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        $walker begin $wire
        while {[$walker next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    flow_error "net [$net getName] has a generated via, which the hold does not copy"
                }
                set box [$via getBBox]
                odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "held $held nets as special wiring"

# Route the changed nets on M2 to M4
# Pins on M1 are reached from M2, so M1 and the vias up to V3 are the only
# other layers that the change draws on. The antenna cure is left out,
# because it may add cells; the final session checks antennas.
set_routing_layers -signal M2-M4
global_route -congestion_report_file $route_dir/congestion.rpt -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M4 -skip_antennas -output_drc $route_dir/violations.rpt -verbose 1
puts "router violations after the change: [count_violations $route_dir/violations.rpt]"
write_def $route_dir/routed.def
