# clk
create_clock -name clk -period 9.1145 [get_ports clk]
set_clock_uncertainty -setup 0.274 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# clk_axi
# clk_axi is clk divided by two outside the block, with rising edges on every other rising edge of clk. Both
# clocks start at time zero, so every path between them is timed as a synchronous one.
create_clock -name clk_axi -period 18.229 [get_ports clk_axi]
set_clock_uncertainty -setup 0.547 [get_clocks clk_axi]
set_clock_uncertainty -hold 0.05 [get_clocks clk_axi]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# test ports
# Scan shift and test mode are off in functional operation. Holding both low keeps the shift paths and the reset
# bypass out of the functional timing.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival clk_axi]

# west, samples
set_input_delay {*}$core -max 3.65 [get_ports {smp_valid smp_i[*] smp_q[*] smp_first}]
set_input_delay {*}$core -min 0 [get_ports {smp_valid smp_i[*] smp_q[*] smp_first}]
set_output_delay {*}$core -max 3.65 [get_ports smp_ready]
set_output_delay {*}$core -min 0 [get_ports smp_ready]

# north, bursts and carriers
set_input_delay {*}$core -max 4.10 [get_ports {fft_ready car_valid car_i[*] car_q[*] car_hi[*] car_hq[*] car_first}]
set_input_delay {*}$core -min 0 [get_ports {fft_ready car_valid car_i[*] car_q[*] car_hi[*] car_hq[*] car_first}]
set_output_delay {*}$core -max 4.10 [get_ports {fft_valid fft_i[*] fft_q[*] fft_first car_ready}]
set_output_delay {*}$core -min 0 [get_ports {fft_valid fft_i[*] fft_q[*] fft_first car_ready}]

# east, equalized carriers and remodulated samples
set_input_delay {*}$core -max 4.55 [get_ports {dem_ready rem_valid rem_i[*] rem_q[*] rem_first}]
set_input_delay {*}$core -min 0 [get_ports {dem_ready rem_valid rem_i[*] rem_q[*] rem_first}]
set_output_delay {*}$core -max 4.55 [get_ports {dem_valid dem_i[*] dem_q[*] dem_csi[*] dem_first rem_ready}]
set_output_delay {*}$core -min 0 [get_ports {dem_valid dem_i[*] dem_q[*] dem_csi[*] dem_first rem_ready}]

# south, core reset and scan
set_input_delay {*}$core -max 4.55 [get_ports {rst_n scan_en scan_mode scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {rst_n scan_en scan_mode scan_in[*]}]
set_output_delay {*}$core -max 4.55 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# south, AXI4-Lite and its reset
set axi_inputs [get_ports {rst_axi_n axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready
    axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*]
    axi_rresp[*]}]
set_input_delay {*}$axi -max 7.30 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 7.30 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs
