# release 3.0
# The compact outline of the specification's section Release 3.0: release 2.0's netlist, clock gates and spares
# in an outline sized for 62% utilization.
source [file join [file dirname [info script]] release2.tcl]

# floorplan
# 4,712 sites and 397 rows inside the block's margins, 2,284.80 by 1,523.34 um.
set core_sites 4712
set core_rows 397
set die_width [expr {$core_sites * $site_width + 2 * $margin_x}]
set die_height [expr {$core_rows * $row_height + 2 * $margin_y}]

# No pins face the gap between the lower buffer pair and the banks, so it is closed to the macro gap. The tap
# memory stands on the south edge of the core, and every south pin, the clock pins and gates with them, lies west
# of its halo, the last one 20 um from it.
set bank_gap $macro_gap
set tap_on_core_edge 1
set south_pins_west_of_tap 20

# clock tree
# Balancing measures each leaf tree at its registers, through the leaf buffers and the inferred gates.
set balance_through {sg13g2_buf_* sg13g2_slgcp_*}

# routing
# After detailed routing, nets above 90% of an antenna limit get a diode and are routed again.
set antenna_route_margin 10
