source [file join [file dirname [info script]] pzr_grade_func.sdc]

# scan enable free, so that layout repairs hold on the shift paths
unset_case_analysis [get_ports scan_en]

# paths from scan_en get four core periods, because the enable changes only while the tester runs the
# clocks at 25 MHz, where the shift mode times it
set_multicycle_path -setup -start 4 -from [get_ports scan_en]
set_multicycle_path -hold -start 3 -from [get_ports scan_en]
