# Scan enable structure and timing checks

# Tie cell that drives a net, or an empty string
proc net_tie_driver {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Registers of the layout by kind
# Any cell with a CLK pin is a register: a scan flop has SE and SI, a clock
# gate ENA and SE. Spares keep their inputs tied until an ECO uses them,
# except a spare flop's clock. Fills the arrays scan_pins and
# scan_counts, and returns a list of failures.
proc scan_registers {block} {
    upvar #0 scan_pins pins scan_counts counts
    array unset pins
    array unset counts
    foreach kind {flop_enable gate_enable gate_function scan_input} {
        set pins($kind) {}
    }
    set counts(spares) 0
    set failures {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master findMTerm CLK] eq "NULL"} {
            continue
        }
        set name [$inst getName]
        set cell [$master getName]
        if {[string match spare_* $name]} {
            incr counts(spares)
            foreach iterm [$inst getITerms] {
                set type [[$iterm getMTerm] getSigType]
                if {[$iterm getIoType] ne "INPUT" || ($type ne "SIGNAL" && $type ne "CLOCK")} {
                    continue
                }
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "CLK" && [string match SDF* $cell]} {
                    continue
                }
                if {[net_tie_driver [$iterm getNet]] eq ""} {
                    lappend failures "spare $name/$pin is not tied"
                }
            }
            continue
        }
        if {[$master findMTerm SE] eq "NULL"} {
            lappend failures "register $name ($cell) is neither scan flop nor clock gate"
        } elseif {[$master findMTerm ENA] ne "NULL"} {
            lappend pins(gate_enable) $name/SE
            lappend pins(gate_function) $name/ENA
        } elseif {[$master findMTerm SI] ne "NULL"} {
            lappend pins(flop_enable) $name/SE
            lappend pins(scan_input) $name/SI
        } else {
            lappend failures "register $name ($cell) has SE but is neither scan flop nor clock gate"
        }
    }
    foreach kind [array names pins] {
        set pins($kind) [lsort $pins($kind)]
    }
    return $failures
}

# Pins that scan_en reaches through buffers
# Returns a list of failures, and fills scan_pins(reached) with every pin
# of a cell other than a buffer on the scan_en tree.
proc scan_enable_reach {block} {
    upvar #0 scan_pins pins scan_counts counts
    set pins(reached) {}
    set failures {}
    set nets [list [[$block findBTerm scan_en] getNet]]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB)} $cell]} {
                lappend nets [[$inst findITerm Y] getNet]
                continue
            }
            if {[string match INV* $cell]} {
                lappend failures "scan_en passes the inverter [$inst getName]"
                continue
            }
            lappend pins(reached) [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
    set counts(reached_flops) 0
    set counts(reached_gates) 0
    foreach pin $pins(reached) {
        if {[lsearch -exact -sorted $pins(flop_enable) $pin] >= 0} {
            incr counts(reached_flops)
        } elseif {[lsearch -exact -sorted $pins(gate_enable) $pin] >= 0} {
            incr counts(reached_gates)
        } else {
            lappend failures "scan_en reaches $pin, which is no scan enable"
        }
    }
    if {$counts(reached_flops) != [llength $pins(flop_enable)]} {
        lappend failures "scan_en reaches $counts(reached_flops) of [llength $pins(flop_enable)] scan flop enables"
    }
    if {$counts(reached_gates) != [llength $pins(gate_enable)]} {
        lappend failures "scan_en reaches $counts(reached_gates) of [llength $pins(gate_enable)] clock gate enables"
    }
    return $failures
}

# Structure of the scan enable: both checks above
proc scan_structure {block} {
    set failures [scan_registers $block]
    return [concat $failures [scan_enable_reach $block]]
}

# Pins of a list without both a setup and a hold check
proc untimed_pins {pins} {
    set untimed {}
    foreach pin $pins {
        set object [get_pins $pin]
        set setup [get_property $object slack_max]
        set hold [get_property $object slack_min]
        if {$setup eq "" || $hold eq "" || abs($setup) > 1e29 || abs($hold) > 1e29} {
            lappend untimed $pin
        }
    }
    return $untimed
}
