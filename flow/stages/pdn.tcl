# Wasp-SSE power grid

# Supply connections
add_global_connection -net $power_net -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Strap pairs on M9
# Straps of 1 um and more need 1 um to the next, so they stay under it.
# Each logic column gets a pair for every 11 um of its width, spread evenly,
# so that its rails have via stacks of their own no more than about 5.5 um
# from any cell. Each macro column gets a pair on each side of its band,
# where the stacks reach the SRAM supply pins on M4 and stay clear of the
# band.
set strap_width 0.96
set strap_spacing 0.5
set strap_pairs {}
foreach {name kind width} $columns {
    lassign [dict get $column_box $name] x0 x1
    if {$kind eq "logic"} {
        set pairs [expr {max(1, int($width / 11.0))}]
        for {set pair 0} {$pair < $pairs} {incr pair} {
            lappend strap_pairs [expr {$x0 + $width * (2 * $pair + 1) / (2.0 * $pairs)}]
        }
    } else {
        set band [lsearch -index 0 -inline $bands $name]
        lassign $band band_name band_x0 band_x1
        lappend strap_pairs [expr {($x0 + $band_x0) / 2.0}] [expr {($band_x1 + $x1) / 2.0}]
    }
}

# Core grid with its M9 straps as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach centre $strap_pairs {
    set offset [expr {$centre - $strap_width - $strap_spacing / 2.0 - $core_margin}]
    add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch 50.0 -offset [format %.3f $offset] -number_of_straps 1 -starts_with POWER -extend_to_boundary
}

# Ties on M8 between core and die edge
# An M8 strap across a logic column would cut the via stacks of the other
# net's rails under it, so both nets are tied along the south margin,
# where there are no rows and no macro halos. VSS runs next to the core,
# whose first rail is VSS.
set tie_width 0.3
set power_offset [expr {0.2 - $core_y0}]
set ground_offset [expr {0.6 - $core_y0}]
add_pdn_stripe -grid core -layer M8 -width $tie_width -pitch 1000.0 -offset [format %.3f $power_offset] -nets $power_net -allow_out_of_core -number_of_straps 1
add_pdn_stripe -grid core -layer M8 -width $tie_width -pitch 1000.0 -offset [format %.3f $ground_offset] -nets $ground_net -allow_out_of_core -number_of_straps 1

# Vias
# The M8 to M9 cuts need a wider pitch than the default arrays give, and
# the V6 cuts of the stacks need 45 nm of spacing. M7 forbids a pad whose
# width across its direction is an even multiple of 32 nm, and a stack's M7
# pad is as wide as its cut array: seven cuts at 80 nm made 512 nm. At a
# pitch of 86 nm no number of cuts gives a multiple of 32 nm, and five
# columns keep the pads narrow, so the stacks block few tracks.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.086 0.08} -max_columns 5
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM supply pins reached from the M9 straps over them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_.*} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch {0.086 0.08} -max_columns 5

pdngen
