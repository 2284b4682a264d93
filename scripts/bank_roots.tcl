# report of the hold padding of the banks' broadcast inputs: for every cell but a tie cell that drives two or more
# bank input pins through buffers, inverters and delay cells alone, the delay cells on the trunk (ahead of every one
# of its pins) and those on the branches (ahead of some of them)
# CHECK_DEF names the layout. A report: it judges nothing, but stops when it finds no broadcast input.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

proc passing {inst} { regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName] }
proc output_net {inst} {
    foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getNet] } }
    return "NULL"
}

# bank input pins below a net, and the delay cells on the way to each
proc below {net path} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            lappend found [list "[$inst getName]/[[$iterm getMTerm] getName]" $path]
        } elseif {[passing $inst] && [output_net $inst] ne "NULL"} {
            set next $path
            if {[string match sg13g2_dlygate* [[$inst getMaster] getName]]} { lappend next [$inst getName] }
            lappend found {*}[below [output_net $inst] $next]
        }
    }
    return $found
}

set roots {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [passing $inst] || [string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    set net [output_net $inst]
    if {$net eq "NULL"} continue
    set pins [below $net {}]
    if {[llength $pins] < 2} continue
    dict set roots [$inst getName] $pins
}
if {![dict size $roots]} { error "no cell drives two or more bank input pins in $::env(CHECK_DEF)" }

set total_trunk 0
set total_branch 0
dict for {root pins} $roots {
    set cells {}
    foreach pin $pins { foreach cell [lindex $pin 1] { dict incr cells $cell } }
    set trunk [llength [dict keys [dict filter $cells value [llength $pins]]]]
    set branch [expr {[dict size $cells] - $trunk}]
    incr total_trunk $trunk
    incr total_branch $branch
    puts [format "bank roots: %-44s %d pins, %d delay cells on the trunk, %d on branches" $root [llength $pins] $trunk $branch]
}
puts "bank roots: [dict size $roots] broadcast roots, $total_trunk delay cells on trunks, $total_branch on branches"
