# clocks
# In scan shift both clock pins are driven by the tester at 25 MHz and in phase.
create_clock -name clk -period 40 [get_ports clk]
create_clock -name clk_axi -period 40 [get_ports clk_axi]
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# test ports
# Shift mode: every flop takes its scan input, every clock gate is open and each domain reset comes straight
# from its pin.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival clk_axi]

# scan chains and core reset
set_input_delay {*}$core -max 4.55 [get_ports {rst_n scan_en scan_mode scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {rst_n scan_en scan_mode scan_in[*]}]
set_output_delay {*}$core -max 4.55 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# functional ports
set core_inputs [get_ports {smp_valid smp_i[*] smp_q[*] smp_first fft_ready car_valid car_i[*] car_q[*] car_hi[*]
    car_hq[*] car_first dem_ready rem_valid rem_i[*] rem_q[*] rem_first}]
set core_outputs [get_ports {smp_ready fft_valid fft_i[*] fft_q[*] fft_first car_ready dem_valid dem_i[*] dem_q[*]
    dem_csi[*] dem_first rem_ready}]
set_input_delay {*}$core -max 4.55 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4.55 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

set axi_inputs [get_ports {rst_axi_n axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready
    axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*]
    axi_rresp[*]}]
set_input_delay {*}$axi -max 7.30 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 7.30 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs
