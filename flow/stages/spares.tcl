# Wasp-SSE spare cells

# Cells of a cluster, as name and master
# A control cluster adds a second flop and a clock gate. AO22 with an
# inverter on one input pair serves as the 2:1 multiplexer, which the
# cell library lacks.
set spare_mix {
    flop0 SDFHx1_ASAP7_75t_L
    inv0 INVx1_ASAP7_75t_L
    inv1 INVx1_ASAP7_75t_L
    inv2 INVx1_ASAP7_75t_L
    inv3 INVx1_ASAP7_75t_L
    inv4 INVx1_ASAP7_75t_L
    inv5 INVx1_ASAP7_75t_L
    nand0 NAND2x1_ASAP7_75t_L
    nand1 NAND2x1_ASAP7_75t_L
    nor0 NOR2x1_ASAP7_75t_L
    nor1 NOR2x1_ASAP7_75t_L
    and3 AND3x1_ASAP7_75t_L
    and4 AND4x1_ASAP7_75t_L
    ao21 AO21x1_ASAP7_75t_L
    oa21 OA21x2_ASAP7_75t_L
    mux AO22x1_ASAP7_75t_L
    ao22 AO22x1_ASAP7_75t_L
    oa22 OA22x2_ASAP7_75t_L
    ao32 AO32x1_ASAP7_75t_L
    oa33 OA33x2_ASAP7_75t_L
    xor XOR2x1_ASAP7_75t_L
    buf0 BUFx2_ASAP7_75t_L
    buf1 BUFx4_ASAP7_75t_L
}
set spare_control_mix {
    flop1 SDFHx1_ASAP7_75t_L
    gate ICGx1_ASAP7_75t_L
}
set spare_tie_cell TIELOx1_ASAP7_75t_L
set spare_high_cell TIEHIx1_ASAP7_75t_L

# Control units, as instance prefix and label
set spare_units {
    u_csr csr clk
    u_apb_slave apb pclk
    u_apb_bridge bridge clk
    u_sequencer sequencer clk
    u_framer framer clk
    u_stream_in stream clk
    u_mask_decode mask clk
    u_mem_init init clk
    u_state_port state clk
}
set spare_cells_per_cluster 300
set spare_unit_clusters 4
set spare_grid_pitch 30.0
set spare_grid_clear 15.0

# Centres of the standard cells of a unit, in microns
proc unit_points {prefix} {
    set points {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first "$prefix/" [$inst getName]] != 0 && [string first "$prefix\\" [$inst getName]] != 0} {
            continue
        }
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        lappend points [inst_centre $inst]
    }
    return $points
}

# Group centres of a point list by k-means from an even pick along y
proc group_centres {points count} {
    set sorted [lsort -real -index 1 $points]
    set centres {}
    for {set index 0} {$index < $count} {incr index} {
        lappend centres [lindex $sorted [expr {int(($index + 0.5) * [llength $sorted] / $count)}]]
    }
    for {set pass 0} {$pass < 12} {incr pass} {
        set sums [lrepeat $count {0.0 0.0 0}]
        foreach point $points {
            lassign $point x y
            set best 0
            set best_distance ""
            for {set index 0} {$index < $count} {incr index} {
                lassign [lindex $centres $index] cx cy
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
            }
            lassign [lindex $sums $best] sx sy n
            lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
        }
        set moved {}
        foreach sum $sums centre $centres {
            lassign $sum sx sy n
            lappend moved [expr {$n ? [list [expr {$sx / $n}] [expr {$sy / $n}]] : $centre}]
        }
        set centres $moved
    }
    return $centres
}

# Whether a point lies on the rows, clear of the macros by a margin
proc free_for_spares {x y margin} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    if {$x < [to_um [$core xMin]] + $margin || $x > [to_um [$core xMax]] - $margin ||
        $y < [to_um [$core yMin]] + $margin || $y > [to_um [$core yMax]] - $margin} {
        return 0
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {$x > [to_um [$box xMin]] - $margin && $x < [to_um [$box xMax]] + $margin &&
            $y > [to_um [$box yMin]] - $margin && $y < [to_um [$box yMax]] + $margin} {
            return 0
        }
    }
    return 1
}

# Cluster places: control clusters at the centres of the control units,
# then a grid over the rest of the rows, and three in each lane channel
proc spare_clusters {} {
    global spare_units spare_cells_per_cluster spare_unit_clusters spare_grid_pitch spare_grid_clear spare_cluster_count
    set clusters {}
    foreach {prefix label domain} $spare_units {
        set points [unit_points $prefix]
        if {![llength $points]} {
            flow_error "no cells of $prefix for its spare clusters"
        }
        set count [expr {min($spare_unit_clusters, max(1, int(ceil([llength $points] / double($spare_cells_per_cluster)))))}]
        set index 0
        foreach centre [group_centres $points $count] {
            lappend clusters [list $label$index control {*}$centre $domain]
            incr index
        }
    }

    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set lanes {}
    foreach span [logic_columns 1.0 2.0] name $::logic_column_names {
        if {[string match lane_* $name]} {
            lappend lanes $span
        }
    }
    set height [expr {[to_um [$core yMax]] - [to_um [$core yMin]]}]
    set lane_index 1
    foreach span $lanes {
        lassign $span x0 x1
        foreach part {south middle north} fraction {0.2 0.5 0.8} {
            set y [expr {[to_um [$core yMin]] + $fraction * $height}]
            lappend clusters [list lane${lane_index}_$part plain [expr {($x0 + $x1) / 2.0}] $y clk]
        }
        incr lane_index
    }

    # Grid points on free rows, each with its distance to the nearest
    # control or lane cluster
    set points {}
    for {set y [expr {[to_um [$core yMin]] + $spare_grid_pitch / 2.0}]} {$y < [to_um [$core yMax]]} {set y [expr {$y + $spare_grid_pitch}]} {
        for {set x [expr {[to_um [$core xMin]] + $spare_grid_pitch / 2.0}]} {$x < [to_um [$core xMax]]} {set x [expr {$x + $spare_grid_pitch}]} {
            if {![free_for_spares $x $y 1.5]} {
                continue
            }
            set nearest ""
            foreach cluster $clusters {
                lassign $cluster name kind cx cy domain
                set distance [expr {abs($cx - $x) + abs($cy - $y)}]
                if {$nearest eq "" || $distance < $nearest} {
                    set nearest $distance
                }
            }
            lappend points [list $x $y $nearest]
        }
    }

    # The grid fills the plan's count of clusters
    # The control clusters follow their units' cells, so the grid points
    # that they come near change from layout to layout: dropping those within
    # the clearance gave 11 grid clusters in release 1.2 and 10 in a first
    # layout of release 1.4. The grid takes the free points farthest from
    # the other clusters, as many as the count asks, and stops the flow if
    # the rows have too few. A point nearer than the clearance to another
    # cluster is noted; the legalizer sets the two clusters side by side.
    set wanted [expr {$spare_cluster_count - [llength $clusters]}]
    set chosen [lrange [lsort -real -decreasing -index 2 [lsort -real -index 0 [lsort -real -index 1 $points]]] 0 [expr {$wanted - 1}]]
    if {[llength $chosen] < $wanted} {
        flow_error "only [llength $chosen] free grid points for $wanted grid clusters"
    }
    foreach point $chosen {
        lassign $point x y nearest
        if {$nearest < $spare_grid_clear} {
            puts [format "grid cluster at %.1f %.1f stands %.1f um from the nearest cluster" $x $y $nearest]
        }
    }
    set index 0
    foreach point [lsort -real -index 0 [lsort -real -index 1 $chosen]] {
        lassign $point x y
        lappend clusters [list grid$index plain $x $y clk]
        incr index
    }
    return $clusters
}

# Inputs of an instance: its signal and clock pins that the master gives as
# inputs
proc input_iterms {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

# Spare cells of one cluster, placed in rows of at most 4 um around its
# place, each logic cell with a tie of its own beside it
# A metal-only change then cuts one cell's inputs without opening another
# spare. The flops join the free clock of their domain as sinks of the
# tree, and the cluster's TIEHI gives a change its constant 1.
proc add_spare_cluster {name kind x y domain} {
    global spare_mix spare_control_mix spare_tie_cell spare_high_cell
    set block [ord::get_db_block]
    set db [ord::get_db]
    set mix $spare_mix
    if {$kind eq "control"} {
        lappend mix {*}$spare_control_mix
    }
    set clock_net [[$block findBTerm $domain] getNet]

    # Cells and their ties
    set cells {}
    set entries {}
    foreach {cell master_name} $mix {
        lappend entries [list $cell $master_name]
        lappend entries [list ${cell}_tie $spare_tie_cell]
    }
    lappend entries [list high $spare_high_cell]
    foreach entry $entries {
        lassign $entry cell master_name
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            flow_error "no master $master_name for the spare cells"
        }
        lappend cells [odb::dbInst_create $block $master spare_${name}_$cell]
    }

    # Rows around the place
    set row_width 4.0
    set row_height 0.27
    set rows {}
    set row {}
    set width 0.0
    foreach inst $cells {
        set cell_width [to_um [[$inst getMaster] getWidth]]
        if {$width + $cell_width > $row_width && [llength $row]} {
            lappend rows $row
            set row {}
            set width 0.0
        }
        lappend row $inst
        set width [expr {$width + $cell_width}]
    }
    lappend rows $row
    set top [expr {$y + [llength $rows] * $row_height / 2.0}]
    foreach row $rows {
        set left [expr {$x - $row_width / 2.0}]
        foreach inst $row {
            $inst setLocation [to_dbu $left] [to_dbu [expr {$top - $row_height}]]
            $inst setPlacementStatus PLACED
            set left [expr {$left + [to_um [[$inst getMaster] getWidth]]}]
        }
        set top [expr {$top - $row_height}]
    }

    # Inputs on the cell's own tie, the flops' clock on the free clock
    foreach inst $cells {
        set master_name [[$inst getMaster] getName]
        if {[string match TIE* $master_name]} {
            continue
        }
        set tie [$block findInst [$inst getName]_tie]
        set net [odb::dbNet_create $block [$inst getName]_tie_net]
        [$tie findITerm L] connect $net
        foreach iterm [input_iterms $inst] {
            if {[string match SDF* $master_name] && [[$iterm getMTerm] getName] eq "CLK"} {
                $iterm connect $clock_net
            } else {
                $iterm connect $net
            }
        }
        $net setDoNotTouch 1
    }
    foreach inst $cells {
        $inst setDoNotTouch [expr {![string match SDF* [[$inst getMaster] getName]]}]
    }
    return $cells
}

# All spare clusters, with a table of them into a file
proc add_spares {file} {
    set channel [open $file w]
    puts $channel [format "%-16s %-8s %8s %8s %6s %9s %s" cluster kind x y cells "area um2" clock]
    set total 0
    set area 0.0
    foreach cluster [spare_clusters] {
        lassign $cluster name kind x y domain
        set cells [add_spare_cluster $name $kind $x $y $domain]
        set cluster_area 0.0
        foreach inst $cells {
            set master [$inst getMaster]
            set cluster_area [expr {$cluster_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
        }
        puts $channel [format "%-16s %-8s %8.2f %8.2f %6d %9.3f %s" $name $kind $x $y [llength $cells] $cluster_area $domain]
        incr total [llength $cells]
        set area [expr {$area + $cluster_area}]
    }
    puts $channel [format "spare cells %d, area %.2f um2" $total $area]
    close $channel
    puts [format "added %d spare cells, %.2f um2" $total $area]
}

# Spares fixed where the legalizer put them
proc fix_spares {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} {
            $inst setPlacementStatus FIRM
            incr count
        }
    }
    return $count
}
