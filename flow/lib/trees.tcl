# Buffer trees rebuilt by location
# Synthesis builds the buffer and inverter trees of large nets by their
# logic, before any cell has a place, so that one buffer may serve loads
# all over the die. After the first placement each such tree is taken apart
# and built again by location, as the scan enable tree is: the loads are
# grouped by place, a buffer or inverter stands in the middle of each
# group, and the cells are grouped again until the driver has no more than
# the fanout.

# Loads of a net through its tree of buffers and inverters, each with its
# polarity (0 where the load sees the net's own value, 1 where it sees the
# inverse), and the cells on the way, or an empty list where the tree holds
# a port or a clock pin
proc tree_of {net} {
    set loads {}
    set cells {}
    set nets [list [list $net 0]]
    while {[llength $nets]} {
        set next {}
        foreach entry $nets {
            lassign $entry current parity
            if {$current ne $net && [llength [$current getBTerms]]} {
                return {}
            }
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                    return {}
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set output [$inst findITerm Y]
                set passes [regexp {^(BUF|INV)} $master]
                if {$passes && ![$inst isDoNotTouch] && $output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend cells $inst
                    lappend next [list [$output getNet] [expr {[string match INV* $master] ? 1 - $parity : $parity}]]
                } else {
                    lappend loads [list $iterm $parity]
                }
            }
        }
        set nets $next
    }
    return [list $loads $cells]
}

# One level of a tree: pins in serpentine order, in stripes of a given
# width, cut into groups of the fanout, each group driven by a new cell of
# a master at its middle whose input joins the root. The new nets and cells
# take the given names with the group's index. Gives the new inputs.
proc build_level {root sinks master fanout net_name cell_name stripe} {
    set block [ord::get_db_block]
    set placed {}
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} {
            lassign [[$iterm getInst] getLocation] x y
        }
        lappend placed [list {*}[serpentine_key [to_um $x] [to_um $y] $stripe] $iterm $x $y]
    }
    set placed [lsort -index 0 -integer [lsort -index 1 -real $placed]]
    set inputs {}
    for {set first 0} {$first < [llength $placed]} {incr first $fanout} {
        set group [lrange $placed $first [expr {$first + $fanout - 1}]]
        set index [llength $inputs]
        set net [odb::dbNet_create $block "${net_name}_$index"]
        set cell [odb::dbInst_create $block $master "${cell_name}_$index"]
        set sum_x 0
        set sum_y 0
        foreach entry $group {
            set iterm [lindex $entry 2]
            $iterm disconnect
            $iterm connect $net
            set sum_x [expr {$sum_x + [lindex $entry 3]}]
            set sum_y [expr {$sum_y + [lindex $entry 4]}]
        }
        [$cell findITerm Y] connect $net
        [$cell findITerm A] connect $root
        $cell setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $cell setPlacementStatus PLACED
        lappend inputs [$cell findITerm A]
    }
    return $inputs
}

# Tree under a root net for loads of both polarities
# The loads that see the inverse get inverters at the first level, those
# that see the root's value buffers where they are more than the fanout.
# Buffers then group the first level until the root drives no more than
# the fanout. The stripes widen level by level with the spread of the
# groups. Gives the cells added.
proc build_location_tree {root loads buffer inverter fanout prefix stripe} {
    set true_sinks {}
    set inverse_sinks {}
    foreach entry $loads {
        lassign $entry iterm parity
        if {$parity} {
            lappend inverse_sinks $iterm
        } else {
            lappend true_sinks $iterm
        }
    }
    set added 0
    set sinks {}
    if {[llength $inverse_sinks]} {
        set inputs [build_level $root $inverse_sinks $inverter $fanout ${prefix}_inverse ${prefix}_inverter $stripe]
        incr added [llength $inputs]
        lappend sinks {*}$inputs
    }
    if {[llength $true_sinks] + [llength $sinks] > $fanout} {
        set inputs [build_level $root $true_sinks $buffer $fanout ${prefix}_1 ${prefix}_buffer_1 $stripe]
        incr added [llength $inputs]
        lappend sinks {*}$inputs
    } else {
        lappend sinks {*}$true_sinks
    }
    set level 1
    while {[llength $sinks] > $fanout} {
        incr level
        set stripe [expr {$stripe * 2.0}]
        set sinks [build_level $root $sinks $buffer $fanout ${prefix}_$level ${prefix}_buffer_$level $stripe]
        incr added [llength $sinks]
    }
    return $added
}

# Half-perimeter in um of the box round a tree's loads
proc loads_spread {loads} {
    set xs {}
    set ys {}
    foreach entry $loads {
        lassign [[lindex $entry 0] getAvgXY] ok x y
        if {$ok} {
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] < 2} {
        return 0.0
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    to_um [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

# Rebuild by location every tree of buffers and inverters of synthesis
# that serves at least a given number of loads over at least a given
# half-perimeter
# A tree's root is a net driven by a cell that is neither buffer nor
# inverter. The trees of ports, and those that reach a clock pin, stay as
# they are. Gives the trees, the cells removed and the cells added.
proc rebuild_buffer_trees {min_loads min_spread fanout buffer_name inverter_name prefix {stripe 20.0}} {
    set block [ord::get_db_block]
    set buffer [[ord::get_db] findMaster $buffer_name]
    set inverter [[ord::get_db] findMaster $inverter_name]
    set roots {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
            continue
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            continue
        }
        set tree [tree_of $net]
        if {[llength $tree] && [llength [lindex $tree 1]] && [llength [lindex $tree 0]] >= $min_loads && [loads_spread [lindex $tree 0]] >= $min_spread} {
            lappend roots $net $tree
        }
    }
    set trees 0
    set removed 0
    set added 0
    foreach {root tree} $roots {
        lassign $tree loads cells
        foreach entry $loads {
            set iterm [lindex $entry 0]
            if {[$iterm getNet] ne $root} {
                $iterm disconnect
                $iterm connect $root
            }
        }
        set nets {}
        foreach cell $cells {
            lappend nets [[$cell findITerm Y] getNet]
            odb::dbInst_destroy $cell
            incr removed
        }
        foreach net $nets {
            if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
        incr added [build_location_tree $root $loads $buffer $inverter $fanout ${prefix}_$trees $stripe]
        incr trees
    }
    puts "rebuilt $trees buffer and inverter trees by location: $removed cells of synthesis removed, $added placed"
    return [list $trees $removed $added]
}
