# scan_en stays free here, so shift, capture and the enable itself are all timed at the tester's rate

# tester clocks, both at 25 MHz and in phase
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name axi_clk -period 40.0 [get_ports axi_clk]
set_clock_uncertainty -setup 0.25 [get_clocks {core_clk axi_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk axi_clk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {trig_word* trig_valid}]

# electrical limits
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set axi_edge [at_mean_arrival axi_clk]

# scan chains 0 to 6 and the enable, south edge
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max 6.7 $core_scan_inputs
set_input_delay {*}$core_edge -min 0.0 $core_scan_inputs
set_output_delay {*}$core_edge -max 6.7 $core_scan_outputs
set_output_delay {*}$core_edge -min 0.0 $core_scan_outputs

# scan chain 7, south edge
set_input_delay {*}$axi_edge -max 6.7 [get_ports {scan_in[7]}]
set_input_delay {*}$axi_edge -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$axi_edge -max 6.7 [get_ports {scan_out[7]}]
set_output_delay {*}$axi_edge -min 0.0 [get_ports {scan_out[7]}]

# core domain ports at the tester's budget
set core_inputs [get_ports {link*_data* link_start core_rst_n}]
set core_outputs [get_ports {trig_word* trig_valid}]
set_input_delay {*}$core_edge -max 6.7 $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set_output_delay {*}$core_edge -max 6.7 $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs

# axi domain ports at the tester's budget
set axi_inputs [get_ports -filter "direction == input" {s_axi_* axi_rst_n}]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi_edge -max 6.7 $axi_inputs
set_input_delay {*}$axi_edge -min 0.0 $axi_inputs
set_output_delay {*}$axi_edge -max 6.7 $axi_outputs
set_output_delay {*}$axi_edge -min 0.0 $axi_outputs
