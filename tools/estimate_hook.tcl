# laypnr's estimates follow the extraction rules once it has read them, also after setRC.tcl is sourced again, so
# that the clock tree is balanced on the wire values that extraction will give
set_extraction_rules_file -flow $::platform/rcx_patterns.rules
