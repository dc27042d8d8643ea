source flow/$::env(BLOCK)/setup.tcl
set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# libraries
# The standard cells come first because the first library sets the units.
foreach lib $slow_libs {
    read_liberty $lib
}
read_lef -tech $tech_lef
read_lef -library $cell_lef
foreach lef $macro_lefs {
    read_lef -library $lef
}

# cells left to the layout
# Clock gates, latches and three-state drivers come only from the RTL's own instances. Delay cells are kept for
# hold repair, and the scan flops for the swap after the floorplan.
set barred {sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_dl* sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sdf*
    sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}

# inferred clock gates
# Release 2.0 turns the load enables of registers into gates of the kit's cell with a test enable, at most eight
# registers a gate, so that no gate needs a tree below it. The scan swap joins each test enable to scan_mode.
set gating [expr {[info exists ::env(CLOCK_GATING)] && $::env(CLOCK_GATING)}]
if {$gating} {
    set barred [lsearch -all -inline -not -exact $barred sg13g2_slgcp_*]
}
set_dont_use $barred

# registers
# Every register of the RTL keeps its name and polarity, so that the scan chains, the equivalence check and the
# sign-off register match all see the same flops.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $::env(TOP) -parameter LANES=$::env(LANES) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $sdc

# The port registers stay on their unit's clock, so that every port register of a clock arrives with the
# others and the port budgets hold.
if {$gating} {
    set_clock_gating -cells sg13g2_slgcp_1 -max_bits 8 -except {u_sample_buffer.port_* u_sample_buffer.fft_*
        u_history_store.port_* u_carrier_eq.input_* u_carrier_eq.dem_*}
}
synthesize -stages $out/stages
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
write_netlist $out/echo_eq.v
