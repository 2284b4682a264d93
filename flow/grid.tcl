source [file dirname [info script]]/setup.tcl

load_stage 2_scan

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# cell grid
# Metal5 runs along the rails, so cell straps on it would only block the rails' via stacks.
define_pdn_grid -name cells -voltage_domains Core -pins TopMetal1
add_pdn_stripe -grid cells -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid cells -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid cells -layers {Metal1 TopMetal1}

# banks: Metal5 across their upright Metal4 supply pins
define_pdn_grid -name banks -macro -cells $sram_master -voltage_domains Core -grid_over_boundary
add_pdn_stripe -grid banks -layer Metal5 -width 2.2 -pitch 20 -offset 4
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

pdngen

foreach net {VDD VSS} { check_power_grid -net $net }
check_supplies

save_stage 3_grid
