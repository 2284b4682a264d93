set cells $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set views $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set constraints pzr_$mode.sdc
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]

# netlist, constraints and parasitics of the hand-off, as the top reads them
read_liberty $cells/sg13g2_stdcell_$cell_corner.lib
read_liberty $sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$sram_corner.lib
read_verilog $views/pzr.v
link_design pzr
sta::redirect_string_begin
set status [catch {read_sdc $views/$constraints} message]
set text [sta::redirect_string_end]
puts -nonewline $text
if {$status} { error "$constraints stops: $message" }
if {[regexp -nocase -line {^.*warning.*$} $text line]} { error "$constraints names something that pzr.v lacks: $line" }
if {[llength [all_clocks]] != 2} { error "$constraints gave [llength [all_clocks]] clocks, not core_clk and axi_clk" }
read_spef $views/pzr_$corner.spef

# drivers without a load (the write ports' read data, spare buffers) have no wire to annotate
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set bare [lmap name [regexp -all -inline -line {^ \S+/\S+$} $text] { string trim $name }]
set open {}
foreach name $bare {
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { lappend open $name }
}
puts "[llength $bare] drivers without parasitics, [llength $open] of them with loads"
if {[llength $open]} { error "[llength $open] loaded nets have no parasitics in pzr_$corner.spef, such as [lrange $open 0 4]" }

set failures 0
foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set clocks {}
    foreach path [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] {
        set slack [get_property $path slack]
        set clock [get_name [get_property $path endpoint_clock]]
        lappend clocks $clock
        puts [format "%s %s %s %s slack %.3f ns" $mode $corner $check $clock $slack]
        if {$slack < 0} { incr failures }
    }
    if {[lsort $clocks] ne {axi_clk core_clk}} { error "$constraints times $check paths of [llength $clocks] clocks, not of both" }
}
if {$failures} { error "the hand-off netlist misses timing in $mode mode at $corner" }
