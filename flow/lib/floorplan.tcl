# Floorplan procedures

# Instances of a master, each with the unit index found in its name
# The index is the first number after the unit's name, as in
# u_weight_bank_3/u_ram or g_bank[3].u_weight_bank/u_ram.
proc find_units {master_name unit} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} {
            continue
        }
        set name [$inst getName]
        if {![regexp "${unit}_(\\d+)" $name -> index] && ![regexp {\[(\d+)\\?\][^/]*} $name -> index]} {
            flow_error "no $unit index in macro name $name"
        }
        if {[dict exists $found $index]} {
            flow_error "two macros of $unit $index"
        }
        dict set found $index $inst
    }
    return $found
}

# Lowest y at or above a wanted one that puts the macro's pins on the
# tracks of the given layer
# The tracks come from the block's track grid, whose origin differs from
# the offset in the technology LEF, so the tracks must be made first.
proc pin_aligned_y {inst orient y_wanted layer_name} {
    set master [$inst getMaster]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    lassign [$grid getGridPatternY 0] origin count step
    set pitch [to_um $step]
    set offset [to_um $origin]
    set height [to_um [$master getHeight]]
    set centre ""
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] eq $layer_name} {
                    set centre [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
                    break
                }
            }
            break
        }
        if {$centre ne ""} {
            break
        }
    }
    if {$orient in {MX R180}} {
        set centre [expr {$height - $centre}]
    }
    set track_grid [expr {$offset - $centre}]
    set steps [expr {ceil(($y_wanted - $track_grid) / $pitch - 1e-9)}]
    return [format %.3f [expr {$track_grid + $steps * $pitch}]]
}

# Place one macro, fixed, at a corner position in microns
proc put_macro {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "placed %-32s %-4s at %9.3f %9.3f" [$inst getName] $orient $x $y]
}

# Remove the rows inside a box and keep the pieces of each row beside it
proc cut_rows_in_box {x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set box_x0 [to_dbu $x0]
    set box_y0 [to_dbu $y0]
    set box_x1 [to_dbu $x1]
    set box_y1 [to_dbu $y1]
    foreach row [$block getRows] {
        set bounds [$row getBBox]
        if {[$bounds xMax] <= $box_x0 || [$bounds xMin] >= $box_x1 || [$bounds yMax] <= $box_y0 || [$bounds yMin] >= $box_y1} {
            continue
        }
        set site [$row getSite]
        set site_width [$site getWidth]
        set name [$row getName]
        set orient [$row getOrient]
        set y [$bounds yMin]
        set left_sites [expr {([$bounds xMin] < $box_x0) ? ($box_x0 - [$bounds xMin]) / $site_width : 0}]
        set right_start [expr {[$bounds xMin] + int(ceil(double($box_x1 - [$bounds xMin]) / $site_width)) * $site_width}]
        set right_sites [expr {([$bounds xMax] > $right_start) ? ([$bounds xMax] - $right_start) / $site_width : 0}]
        set left_x [$bounds xMin]
        odb::dbRow_destroy $row
        if {$left_sites > 0} {
            odb::dbRow_create $block ${name}_west $site $left_x $y $orient HORIZONTAL $left_sites $site_width
        }
        if {$right_sites > 0} {
            odb::dbRow_create $block ${name}_east $site $right_start $y $orient HORIZONTAL $right_sites $site_width
        }
    }
}

# Put a tap at both ends of every row and at most a given distance apart
# between them. The kit's tap cell also serves as the end cap.
proc place_row_taps {master_name distance} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set tap_width [$master getWidth]
    set step [to_dbu $distance]
    set count 0
    foreach row [$block getRows] {
        set bounds [$row getBBox]
        set site_width [[$row getSite] getWidth]
        set x0 [$bounds xMin]
        set x1 [expr {[$bounds xMax] - $tap_width}]
        if {$x1 < $x0} {
            continue
        }
        set places [list $x0]
        set pieces [expr {int(ceil(double($x1 - $x0) / $step))}]
        for {set piece 1} {$piece < $pieces} {incr piece} {
            set x [expr {$x0 + ($x1 - $x0) * $piece / $pieces}]
            lappend places [expr {$x0 + (($x - $x0) / $site_width) * $site_width}]
        }
        if {$x1 > $x0} {
            lappend places [expr {$x0 + (($x1 - $x0) / $site_width) * $site_width}]
        }
        foreach x $places {
            set tap [odb::dbInst_create $block $master TAP_[incr count]]
            $tap setOrient [$row getOrient]
            $tap setLocation $x [$bounds yMin]
            $tap setPlacementStatus FIRM
        }
    }
    puts "placed $count taps, at most $distance um apart along every row"
}

# Group the instances whose names match any of the regular expressions
# into a region made of the given boxes in microns, leaving out those that
# an earlier region took
proc make_region {name boxes patterns} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
    }
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst isFixed] || [$inst getGroup] ne "NULL"} {
            continue
        }
        set inst_name [$inst getName]
        foreach pattern $patterns {
            if {[regexp $pattern $inst_name]} {
                $group addInst $inst
                incr count
                break
            }
        }
    }
    if {$count == 0} {
        flow_error "region $name holds no cells"
    }
    puts "region $name holds $count cells"
}

# Put each cell of no region into the region that most of its neighbours
# are in, over nets of at most a given fanout, leaving out the cells whose
# names match a pattern
proc join_neighbours {free_pattern max_fanout} {
    set block [ord::get_db_block]
    set joined 0
    for {set pass 0} {$pass < 4} {incr pass} {
        set changed 0
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
                continue
            }
            if {[regexp $free_pattern [$inst getName]]} {
                continue
            }
            set votes {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                set others [$net getITerms]
                if {[llength $others] > $max_fanout} {
                    continue
                }
                foreach other $others {
                    set group [[$other getInst] getGroup]
                    if {$group ne "NULL"} {
                        dict incr votes [$group getName]
                    }
                }
            }
            if {![dict size $votes]} {
                continue
            }
            set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
            [$block findGroup $best] addInst $inst
            incr joined
            incr changed
        }
        if {!$changed} {
            break
        }
    }
    puts "joined $joined cells of no unit to the region of their neighbours"
}

# Side of a band, a column or the core, from a list such as
# {band w0 east}, {column west east} or {core east}, moved east by an
# offset in microns where one follows, as in {core west 3.024}
proc region_edge {spec} {
    global bands column_box core_margin core_x1
    if {[lindex $spec 0] eq "core"} {
        lassign $spec kind side offset
        set x0 $core_margin
        set x1 $core_x1
    } else {
        lassign $spec kind name side offset
        switch $kind {
            band {
                lassign [lsearch -index 0 -inline $bands $name] band_name x0 x1
            }
            column {
                lassign [dict get $column_box $name] x0 x1
            }
            default {
                flow_error "unknown region edge $spec"
            }
        }
    }
    set edge [expr {$side eq "west" ? $x0 : $x1}]
    if {$offset ne ""} {
        set edge [expr {$edge + $offset}]
    }
    return $edge
}

# Top of the strip of rows under the macros between two x places: the
# lowest halo edge of a macro over them, or the core's top
proc strip_top {x0 x1} {
    global weight_banks state_banks core_y1 halo
    set top $core_y1
    foreach inst [concat [dict values $weight_banks] [dict values $state_banks]] {
        set box [$inst getBBox]
        if {[to_um [$box xMax]] + $halo > $x0 + 1e-6 && [to_um [$box xMin]] - $halo < $x1 - 1e-6} {
            set top [expr {min($top, [to_um [$box yMin]] - $halo)}]
        }
    }
    return $top
}

# Boxes of a region: the strip under the macros between two x places,
# where it holds rows, and its columns above the strip, cut where limits
# are given to the heights between them (um above the core's bottom, the
# upper one empty for the core's top)
proc region_boxes {region_columns west_edge east_edge {limits {}}} {
    global column_box core_y0 core_y1
    set top [strip_top $west_edge $east_edge]
    set boxes {}
    if {$top > $core_y0} {
        lappend boxes [list $west_edge $core_y0 $east_edge $top]
    } else {
        set top $core_y0
    }
    foreach name $region_columns {
        lassign [dict get $column_box $name] x0 x1
        lappend boxes [list $x0 $top $x1 $core_y1]
    }
    if {![llength $limits]} {
        return $boxes
    }
    lassign $limits low high
    set low [expr {$core_y0 + $low}]
    set high [expr {$high eq "" ? $core_y1 : $core_y0 + $high}]
    set cut {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set y0 [expr {max($y0, $low)}]
        set y1 [expr {min($y1, $high)}]
        if {$y1 > $y0} {
            lappend cut [list $x0 $y0 $x1 $y1]
        }
    }
    return $cut
}

# Remove every region and group, so that later cells may go anywhere
proc remove_regions {} {
    set block [ord::get_db_block]
    foreach group [$block getGroups] {
        foreach inst [$group getInsts] {
            $group removeInst $inst
        }
        odb::dbGroup_destroy $group
    }
    foreach region [$block getRegions] {
        odb::dbRegion_destroy $region
    }
    puts "removed the placement regions"
}

# Place every signal pin as a footprint DEF gives it: layer, shape, place
# and status
# The supply pins come from the power grid and are left to it.
proc place_pins_from_def {file} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> body]} {
        flow_error "no PINS section in $file"
    }
    set placed {}
    foreach statement [regexp -all -inline -- {-\s+\S+[^;]*;} $body] {
        set name [lindex $statement 1]
        if {[regexp {\+ USE (POWER|GROUND)} $statement]} {
            continue
        }
        if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $statement -> layer_name x0 y0 x1 y1] ||
            ![regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $statement -> status x y orient]} {
            flow_error "pin $name in $file has no layer shape or place"
        }
        if {$orient ne "N" || [regexp -all {\+ LAYER} $statement] != 1} {
            flow_error "pin $name in $file is not a single shape in orientation N"
        }
        set bterm [$block findBTerm $name]
        set layer [$tech findLayer $layer_name]
        if {$bterm eq "NULL" || $layer eq "NULL"} {
            flow_error "pin $name or its layer $layer_name in $file is not in the design"
        }
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
        $bpin setPlacementStatus [dict get {PLACED PLACED FIXED FIRM} $status]
        dict set placed $name 1
    }
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] ni {POWER GROUND} && ![dict exists $placed [$bterm getName]]} {
            flow_error "pin [$bterm getName] is not in $file"
        }
    }
    return [dict size $placed]
}

# Place the signal pins on the sides of the plan: the stream ports on the
# west edge beside the rows under the westmost macros, APB and the
# interrupt on the south edge between two edges of the plan, the test
# ports on the north edge over the pin column, and clk and rst_n at its
# middle on the south edge
proc place_pins_by_side {} {
    global column_box pin_column apb_pin_span core_margin core_y0
    lassign [dict get $column_box $pin_column] x0 x1
    set middle [expr {($x0 + $x1) / 2.0}]
    set west_top [strip_top $core_margin [expr {$core_margin + 1.0}]]
    set apb_x0 [region_edge [lindex $apb_pin_span 0]]
    set apb_x1 [region_edge [lindex $apb_pin_span 1]]
    set_io_pin_constraint -pin_names [get_ports {in_* out_*}] -region left:[format %.3f-%.3f $core_y0 $west_top]
    set_io_pin_constraint -pin_names [get_ports {pclk presetn psel penable pwrite paddr[*] pwdata[*] prdata[*] pready pslverr irq}] -region bottom:[format %.3f-%.3f $apb_x0 $apb_x1]
    set_io_pin_constraint -pin_names [get_ports {test_mode scan_en scan_in[*] scan_out[*]}] -region top:[format %.3f-%.3f $x0 $x1]
    place_pin -pin_name clk -layer M5 -location [list [format %.3f [expr {$middle - 0.48}]] 0] -force_to_die_boundary
    place_pin -pin_name rst_n -layer M5 -location [list [format %.3f [expr {$middle + 0.48}]] 0] -force_to_die_boundary
    place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
    puts "placed the pins by side, the south and north ones over $pin_column"
}
