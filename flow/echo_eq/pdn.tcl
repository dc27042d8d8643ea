# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Metal1 rails join the TopMetal1 straps through via stacks. The straps are the block's supply pins and leave
# TopMetal2 to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
    -spacing [expr {$strap_pitch / 2 - $strap_width}] -offset [expr {$strap_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# memory grid
# The memories bring their supplies up on Metal4 columns. Metal5 straps cross every column and meet the
# TopMetal1 straps above. A strap pitch under the 38.8 um height of the short VDD! columns reaches all of them.
define_pdn_grid -name memory -macro -cells $macro_masters -grid_over_boundary
add_pdn_stripe -grid memory -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
    -spacing [expr {$macro_strap_pitch / 2 - $macro_strap_width}] -offset 4
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}

pdngen
