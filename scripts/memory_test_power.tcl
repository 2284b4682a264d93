# power of a window of the simulated routed netlist at the typical corner, the way sign-off counts it, but with the
# flow's own parasitics and activity; a flow estimate
set stdcell $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set label $::env(POWER_LABEL)

read_liberty $stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
read_verilog $::env(POWER_NETLIST)
link_design pzr
read_sdc $::env(POWER_SDC)
read_spef $::env(POWER_SPEF)

# every net of the window must take its activity from the simulation
read_vcd -scope power_tb/dut $::env(POWER_VCD)
with_output_to_variable report { report_power }
puts $report
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $report -> internal switching leakage total]} {
    error "no total in the power report"
}

set missing 0
foreach pin [get_pins -hierarchical */Q] {
    if {[lindex [get_property $pin activity] 2] ne "vcd"} { incr missing }
}
if {$missing} { error "$missing register outputs without activity from [file tail $::env(POWER_VCD)]" }
puts [format "%s power %.2f mW (internal %.2f, switching %.2f, leakage %.4f), flow estimate" $label \
    [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]
