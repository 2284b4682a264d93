lassign $argv out_dir peak_slots threads
set sources [lrange $argv 3 end]

# libraries at the slow corner, wires from the technology
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef -library $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

# cells left to layout and scan insertion
set_dont_use {
    sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

# the rtl instantiates the scan clock gate, which its library bars
unset_dont_use sg13g2_slgcp_1

set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# registers as written, in their own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top pzr -parameter PEAK_SLOTS=$peak_slots $sources
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)
set_thread_count $threads

synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_self_check > $out_dir/self_check.txt
report_checks -path_count 20 > $out_dir/paths.txt

# worst paths by capturing clock
set core_ends [concat [all_registers -clock core_clk -data_pins] [get_ports {trig_word* trig_valid}]]
report_checks -path_count 10 -to $core_ends > $out_dir/paths_core_clk.txt
set axi_ends [concat [all_registers -clock axi_clk -data_pins] [get_ports -filter "direction == output" s_axi_*]]
report_checks -path_count 10 -to $axi_ends > $out_dir/paths_axi_clk.txt

write_netlist $out_dir/pzr.v
