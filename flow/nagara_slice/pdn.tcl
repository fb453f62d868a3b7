# ==============================================================================
# pdn.tcl : slice power grid on Metal5 and TopMetal1
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
# The TopMetal1 straps are the slice's supply pins, where the top's TopMetal2
# grid lands on them. One VDD and VSS pair runs down the gap between the rings
# to feed the rows there. Metal5 stays off the core rows, because straps there
# block the rail vias up to TopMetal1 in whole bands of rows.
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $core_stripe_width \
    -spacing $core_stripe_spacing -pitch $core_stripe_pitch -offset $core_stripe_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ------------------------------------------------------------------------------
# Ring grid
# ------------------------------------------------------------------------------
# The SRAMs bring VDD!, VDDARRAY! and VSS! up as vertical Metal4 pins, which
# horizontal Metal5 stripes cross and the TopMetal1 straps above pick up. The
# stripes span the supply pins only, since over the whole outline they would
# reach the die edge and become Metal5 supply pins of the slice.
define_pdn_grid -name rings -macro -cells [string map {* .*} $ring_master] \
    -grid_over_pg_pins
add_pdn_stripe -grid rings -layer Metal5 -width $ram_stripe_width \
    -pitch $ram_stripe_pitch -offset $ram_stripe_offset
add_pdn_connect -grid rings -layers {Metal4 Metal5}
add_pdn_connect -grid rings -layers {Metal5 TopMetal1}

pdngen

# The row rails end on the west die edge, where the grid generator also makes
# them pins. Supply pins stay on TopMetal1 alone.
foreach net {VDD VSS} {
    foreach bterm [[[ord::get_db_block] findNet $net] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne $grid_pin_layer} {
                    odb::dbBox_destroy $box
                }
            }
            if {[llength [$bpin getBoxes]] == 0} { odb::dbBPin_destroy $bpin }
        }
    }
}
