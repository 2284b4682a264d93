set stdcell $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
set build $::env(PNR_DIR)

# one corner a session, so that no figure comes from the other
set corner $::env(CLOCK_CORNER)
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $stdcell/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $sram/lib/${sram_master}_$sram_corner.lib
read_db $build/10_final.odb
set ::clock_tree_built 1
read_sdc $::env(PNR_FUNC_SDC)
read_spef $build/10_final.spef
source [file dirname [info script]]/../flow/bank_clocks.tcl
set block [ord::get_db_block]

proc plain {object} { string map {\\ {}} [get_full_name $object] }
proc instance_of {name} { file dirname $name }

# early and late rising arrival at a pin, empty where the clock does not reach it
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e3} { return {} }
    list $early $late
}

# sinks: register and bank clock pins that the clock reaches
# Insertion is taken midway between the early and late arrival, which removes the 5% derates of the constraints.
set insertion {}
set span {}
set sink_pins {}
set sinks_of {}
foreach clock {core_clk axi_clk} {
    foreach pin [all_registers -clock $clock -clock_pins] {
        set times [arrival $pin]
        if {![llength $times]} continue
        lassign $times early late
        set name [plain $pin]
        dict set insertion $clock $name [expr {($early + $late) / 2}]
        dict set sink_pins $name $pin
        dict lappend sinks_of [instance_of $name] $name
        dict lappend span $clock $early $late
    }
    if {![dict exists $insertion $clock]} { error "$clock reaches no register or bank clock pin" }
}

# insertion of each sink of a set, by clock
proc pick {clock instances} {
    global insertion sinks_of
    set members {}
    foreach instance $instances {
        if {![dict exists $sinks_of $instance]} continue
        foreach name [dict get $sinks_of $instance] {
            if {[dict exists $insertion $clock $name]} { dict set members $name [dict get $insertion $clock $name] }
        }
    }
    return $members
}

# port groups, by tracing from the ports
proc registers_at {pins} {
    set found {}
    foreach pin $pins {
        if {[catch {plain [get_property $pin instance]} name] || $name eq ""} continue
        lappend found $name
    }
    lsort -unique $found
}

proc reached {ports} { registers_at [get_fanout -from $ports -endpoints_only -flat] }
proc reaching {ports} { registers_at [get_fanin -to $ports -startpoints_only -flat] }

set groups [dict create \
    "link inputs" [reached [get_ports {link*_data* link_start}]] \
    "trigger outputs" [reaching [get_ports {trig_word* trig_valid}]] \
    "AXI ports" [concat [reached [get_ports -filter "direction == input" s_axi_*]] \
        [reaching [get_ports -filter "direction == output" s_axi_*]]] \
    "reset synchronizers" [reached [get_ports {core_rst_n axi_rst_n}]] \
    "scan chain ends" [concat [reached [get_ports scan_in*]] [reaching [get_ports scan_out*]]] \
]

set empty [dict keys [dict filter $groups script {group instances} {
    expr {![dict size [pick core_clk $instances]] && ![dict size [pick axi_clk $instances]]}
}]]
if {[llength $empty]} { error "no register found for the port groups: [join $empty {, }]" }

# read registers behind their banks, as the tree stage finds them
set read_registers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend read_registers {*}[lmap register [read_registers $inst] {string map {\\ {}} [$register getName]}]
}

proc row {channel label clock times} {
    set values [dict values $times]
    if {![llength $values]} {
        puts $channel [format "%-34s %-9s %6d" $label $clock 0]
        return
    }
    set least [tcl::mathfunc::min {*}$values]
    set most [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $channel [format "%-34s %-9s %6d %7.3f %7.3f %7.3f %7.3f" $label $clock [llength $values] $least $mean $most [expr {$most - $least}]]
}

proc heading {channel title} {
    puts $channel ""
    puts $channel $title
    puts $channel [format "%-34s %-9s %6s %7s %7s %7s %7s" group clock sinks min mean max skew]
}

set report $build/clock_report_$corner.txt
set channel [open $report w]
puts $channel "clock insertion at the $corner corner ($cell_corner), in ns, midway between early and late arrival"
foreach clock {core_clk axi_clk} {
    set times [dict get $span $clock]
    puts $channel [format "%s with derates: earliest %.3f, latest %.3f" $clock \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

heading $channel "sinks and port groups"
foreach clock {core_clk axi_clk} {
    row $channel "all sinks" $clock [dict get $insertion $clock]
    dict for {group instances} $groups {
        set members [pick $clock $instances]
        if {[dict size $members]} { row $channel $group $clock $members }
    }
}

# cells on the clock path of a sink, from the port on
proc clock_path {pin} {
    set cells {}
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
        if {$driver eq ""} break
        set inst [$driver getInst]
        set cells [linsert $cells 0 $inst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return $cells
}

set core [dict get $insertion core_clk]
set read_pins [pick core_clk $read_registers]
set banks {}
set gated {}
set ungated {}
set by_depth {}
set by_buffers {}
set leaf_inputs {}
set before {}
set added {}
dict for {name time} $core {
    set pin [dict get $sink_pins $name]
    set cells [clock_path $pin]
    set buffers [lmap inst $cells {expr {[string match read_clock* [$inst getName]] ? $inst : [continue]}}]
    if {[llength $buffers]} {
        set first [get_pins [[lindex $buffers 0] getName]/A]
        lassign [arrival $first] early late
        set tree [expr {($early + $late) / 2}]
        dict set before $name $tree
        dict set added $name [expr {$time - $tree}]
    }
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        dict set banks $name $time
        continue
    }
    if {[dict exists $read_pins $name]} {
        dict set by_buffers [llength $buffers] $name $time
        continue
    }
    set gate [lsearch -all -inline -glob [lmap inst $cells {[$inst getMaster] getName}] sg13g2_*lgcp*]
    if {[llength $gate]} {
        dict set gated $name $time
    } else {
        dict set ungated $name $time
        set leaf [[lindex $cells end] getName]
        if {![dict exists $leaf_inputs $leaf]} {
            lassign [arrival [get_pins $leaf/A]] early late
            dict set leaf_inputs $leaf [expr {($early + $late) / 2}]
        }
    }
    dict set by_depth [llength $cells] $name $time
}
set others [dict merge $gated $ungated]

heading $channel "core clock by branch"
row $channel "read registers" core_clk $read_pins
row $channel "read registers, ahead of delay cells" core_clk [dict filter $before script {name time} {dict exists $read_pins $name}]
row $channel "read-clock delay cells, delay" core_clk [dict filter $added script {name time} {dict exists $read_pins $name}]
foreach count [lsort -integer [dict keys $by_buffers]] {
    row $channel [format "read registers, %d delay cell%s" $count [expr {$count == 1 ? "" : "s"}]] core_clk [dict get $by_buffers $count]
}
row $channel "other core registers" core_clk $others
row $channel "other registers, ungated" core_clk $ungated
row $channel "other registers, gated" core_clk $gated
row $channel "leaf buffers of ungated, input" core_clk $leaf_inputs
row $channel "bank clock pins" core_clk $banks
foreach depth [lsort -integer [dict keys $by_depth]] {
    row $channel "other registers, $depth cells deep" core_clk [dict get $by_depth $depth]
}
set stray [dict size [dict filter $before script {name time} {expr {![dict exists $read_pins $name]}}]]
puts $channel ""
puts $channel [format "%d of %d read registers sit behind read-clock delay cells, and %d other sinks" \
    [dict size [dict filter $before script {name time} {dict exists $read_pins $name}]] [dict size $read_pins] $stray]
close $channel
puts "clock report: [dict size $core] core_clk and [dict size [dict get $insertion axi_clk]] axi_clk sinks written to $report"
