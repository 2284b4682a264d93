# speed grade: both clocks 10% faster, each functional port budget kept at its share of the period (the
# product's budget times 7.5606 / 8.3167); uncertainty, derates, drivers and loads as in the product
# scan shift held off, so shift paths drop out of functional timing
set_case_analysis 0 [get_ports scan_en]

# core clock
create_clock -name core_clk -period 7.5606 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# axi clock, rising edges on every second core edge
create_clock -name axi_clk -period 15.1212 [get_ports axi_clk]
set_clock_uncertainty -setup 0.5 [get_clocks axi_clk]
set_clock_uncertainty -hold 0.05 [get_clocks axi_clk]

# axi to core paths keep the axi clock's setup uncertainty
set_clock_uncertainty -setup 0.5 -from [get_clocks axi_clk] -to [get_clocks core_clk]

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

# links, west edge
set link_inputs [get_ports {link*_data* link_start}]
set_input_delay {*}$core_edge -max 3.3636 $link_inputs
set_input_delay {*}$core_edge -min 0.0 $link_inputs

# trigger word, east edge
set trigger_outputs [get_ports {trig_word* trig_valid}]
set_output_delay {*}$core_edge -max 3.8182 $trigger_outputs
set_output_delay {*}$core_edge -min 0.0 $trigger_outputs

# axi4-lite, south edge
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi_edge -max 6.0909 $axi_inputs
set_input_delay {*}$axi_edge -min 0.0 $axi_inputs
set_output_delay {*}$axi_edge -max 6.0909 $axi_outputs
set_output_delay {*}$axi_edge -min 0.0 $axi_outputs

# resets, south edge
set_input_delay {*}$core_edge -max 6.0909 [get_ports core_rst_n]
set_input_delay {*}$core_edge -min 0.0 [get_ports core_rst_n]
set_input_delay {*}$axi_edge -max 6.0909 [get_ports axi_rst_n]
set_input_delay {*}$axi_edge -min 0.0 [get_ports axi_rst_n]

# scan, south edge, chains 0 to 6 on the core clock and chain 7 on the axi clock
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max 6.0909 $core_scan_inputs
set_input_delay {*}$core_edge -min 0.0 $core_scan_inputs
set_output_delay {*}$core_edge -max 6.0909 $core_scan_outputs
set_output_delay {*}$core_edge -min 0.0 $core_scan_outputs
set_input_delay {*}$axi_edge -max 6.0909 [get_ports {scan_in[7]}]
set_input_delay {*}$axi_edge -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$axi_edge -max 6.0909 [get_ports {scan_out[7]}]
set_output_delay {*}$axi_edge -min 0.0 [get_ports {scan_out[7]}]
