# Planted faults of the scan enable structure

# Each fault is made in the loaded final layout, checked, and taken back,
# so that the next starts from the layout as built. The check must pass
# before the first fault and after each one is taken back.
set timing_corners fast
set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/stages/setup.tcl
source $script_dir/scan_checks.tcl

load_stage final
set block [ord::get_db_block]
set db [ord::get_db]
set status 0

# Check the structure and compare with the expected failure
proc expect_structure {label expected} {
    global block status
    set failures [scan_structure $block]
    if {$expected eq ""} {
        if {[llength $failures] > 0} {
            puts "scan structure: FAIL, $label: [lindex $failures 0]"
            set status 1
        } else {
            puts "scan structure: $label passes"
        }
        return
    }
    foreach failure $failures {
        if {[string match *$expected* $failure]} {
            puts "scan structure: $label caught: $failure"
            return
        }
    }
    puts "scan structure: FAIL, $label not caught ([llength $failures] other failures)"
    set status 1
}

# Nets and instances to plant the faults on
set enable_net [[$block findBTerm scan_en] getNet]
set tree_buffer ""
foreach iterm [$enable_net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set tree_buffer [$iterm getInst]
        break
    }
}
set spare_nand [$block findInst [lindex [lsort [lmap inst [$block getInsts] {expr {[string match spare_*_nand0 [$inst getName]] ? [$inst getName] : [continue]}}]] 0]]
set spare_flop [$block findInst [lindex [lsort [lmap inst [$block getInsts] {expr {[string match spare_*_flop0 [$inst getName]] ? [$inst getName] : [continue]}}]] 0]]
set scan_flop ""
set functional_net ""
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
        set scan_flop $inst
        set functional_net [[$inst findITerm QN] getNet]
        break
    }
}
foreach object [list $tree_buffer $spare_nand $spare_flop $scan_flop] label {tree_buffer spare_nand spare_flop scan_flop} {
    if {$object eq "" || $object eq "NULL"} {
        flow_error "no $label to plant a fault on"
    }
}
set tie_net [[$spare_nand findITerm A] getNet]

# Spares and their tie nets are dont_touch, which would refuse the changes
foreach inst [list $spare_nand $spare_flop] {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 0
        }
    }
}

expect_structure "the layout as built" ""

# An inverter in the scan_en tree
set buffer_master [$tree_buffer getMaster]
$tree_buffer swapMaster [$db findMaster INVx2_ASAP7_75t_L]
expect_structure "inverter [$tree_buffer getName] in the tree" "passes the inverter"
$tree_buffer swapMaster $buffer_master

# scan_en on a spare gate's input
set pin [$spare_nand findITerm A]
$pin disconnect
$pin connect $enable_net
expect_structure "scan_en on [$spare_nand getName]/A" "which is no scan enable"
$pin disconnect
$pin connect $tie_net

# A spare flop's data on a functional net
set pin [$spare_flop findITerm D]
set old_net [$pin getNet]
$pin disconnect
$pin connect $functional_net
expect_structure "[$spare_flop getName]/D on a functional net" "/D is not tied"
$pin disconnect
$pin connect $old_net

# A scan flop's enable off scan_en
set pin [$scan_flop findITerm SE]
set old_net [$pin getNet]
$pin disconnect
$pin connect $tie_net
expect_structure "[$scan_flop getName]/SE on a tie" "scan flop enables"
$pin disconnect
$pin connect $old_net

# A flop without scan
set extra [odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_L] scan_check_extra_flop]
expect_structure "an added plain flop" "is neither scan flop nor clock gate"
odb::dbInst_destroy $extra

expect_structure "the layout with every fault taken back" ""
if {$status} {
    flow_error "scan structure: a planted fault was not caught"
}
puts "scan structure: every planted fault caught"
