# Power grid of jtp

# Connect every supply pin
# The SRAMs' array supply joins VDD, as the block has one supply.
add_global_connection -net VDD -power -pin_pattern {^VDD$}
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -ground -pin_pattern {^VSS$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# TopMetal1 carries the block's supply pins. TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
# Centre the Metal5 straps on rows, between rails. A strap over a rail, or wider than 1.4 um, leaves the rails beside it no room for their vias to TopMetal1.
# The offset places the strap's centre line, not its edge, and a strap set half its width off centre comes within 0.18 um of the rail vias' Metal5 pads.
add_pdn_stripe -grid core -layer Metal5 -width $core_strap_width -pitch $core_strap_pitch \
    -offset [expr {2.5 * $row_height}]
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch \
    -offset [expr {$top_strap_pitch / 4.0}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid
# Cross the Metal4 supply pins with Metal5 straps. A pitch under the 38.8 um band of the periphery pins puts at least one VDD strap over it in either orientation.
# Keep the macro grid's halo inside the row cut, or the first rail beside a macro loses its vias.
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -halo [expr {$macro_halo / 2.0}]
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
    -offset [expr {$macro_strap_pitch / 4.0}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Check every supply pin and the grid
check_supplies -floorplanning
