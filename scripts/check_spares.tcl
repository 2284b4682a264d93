set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_def $::env(CHECK_DEF)
source [file join [file dirname [info script]] spare_procs.tcl]

# targets
# The spare stage places the clusters on its pitches, and the specification gives their count.
set clusters_planned 31
set cluster_cells {
    sdfrbpq_1 2  slgcp_1 1  nand2_1 3  nor2_1 3  nor2b_1 2  a21oi_1 2  o21ai_1 2
    xnor2_1 2  mux2_1 2  inv_1 2  buf_2 2  dlygate4sd3_1 2  buf_4 1
}
# every logic cell has a cluster within about 150 um, the cluster pitch along the channels
set reach_max 150.0
# unused flip-flops beside the configuration registers, in all and on axi_clk
# Release 2.0 keeps 16 and 8 for one new 8-bit field with its staging and core-set copies. A release that has used
# some of them gives its own reserve in SPARE_RESERVE (15 and 7 for 2.1).
set register_reach 150.0
set reserve [expr {[info exists ::env(SPARE_RESERVE)] ? $::env(SPARE_RESERVE) : "16 8"}]

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0
proc fail {topic message} {
    global failures
    puts "FAIL $topic: $message"
    incr failures
}
proc pass {topic message} { puts "ok   $topic: $message" }
if {![regexp {^\s*(\d+)\s+(\d+)\s*$} $reserve -> near_flops_min near_axi_flops_min]} {
    fail reserve "SPARE_RESERVE is '$reserve', not the flip-flops in all and on axi_clk"
    puts "spare check: $failures failures"
    exit 1
}
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $::dbu}]
}
proc nearest {x y places} {
    set best Inf
    foreach {px py} $places {
        set distance [expr {hypot($x - $px, $y - $py)}]
        if {$distance < $best} { set best $distance }
    }
    return $best
}

# clusters
lassign [spare_cells $block] spares unnamed
if {[llength $unnamed]} {
    fail names "[llength $unnamed] cells named spare_ but not spare_<cluster>_<cell>_<k>, such as [lrange $unnamed 0 2]"
}
if {![dict size $spares]} {
    fail clusters "no spare cells in $::env(CHECK_DEF)"
    puts "spare check: $failures failures"
    exit 1
}
set clusters {}
dict for {name spare} $spares {
    lassign $spare inst cluster cell
    set count [expr {[dict exists $clusters $cluster $cell] ? [dict get $clusters $cluster $cell] : 0}]
    dict set clusters $cluster $cell [incr count]
}
set cells_per_cluster [tcl::mathop::+ {*}[dict values $cluster_cells]]
set short {}
dict for {cluster counts} [lsort -dictionary -stride 2 $clusters] {
    set differences {}
    dict for {cell count} $cluster_cells {
        set found [expr {[dict exists $counts $cell] ? [dict get $counts $cell] : 0}]
        if {$found != $count} { lappend differences "$found of $count $cell" }
    }
    set ties 0
    dict for {cell count} $counts {
        if {[regexp {^tie(hi|lo)$} $cell]} {
            incr ties $count
        } elseif {![dict exists $cluster_cells $cell]} {
            lappend differences "$count $cell, none planned"
        }
    }
    if {!$ties} { lappend differences "no tie cell" }
    if {[llength $differences]} { lappend short "cluster $cluster has [join $differences {, }]" }
}
if {[llength $short]} {
    fail clusters "[llength $short] clusters without the set of $cells_per_cluster cells: [join [lrange $short 0 2] {; }]"
}
if {[dict size $clusters] != $clusters_planned} {
    fail clusters "[dict size $clusters] clusters, not $clusters_planned"
} elseif {![llength $short]} {
    pass clusters "$clusters_planned clusters of $cells_per_cluster cells and their ties"
}

# spares in use
set used {}
set gates 0
dict for {name spare} $spares {
    lassign $spare inst cluster cell
    if {[regexp {^tie(hi|lo)$} $cell]} continue
    incr gates
    set pins [spare_use $inst $cluster]
    if {[llength $pins]} { dict set used $name $pins }
}
puts [format "used spares: %d of %d" [dict size $used] $gates]
if {[dict size $used]} {
    puts [format "  %-7s %-24s %-14s %s" cluster spare cell "nets on the signal pins, * where in use"]
}
foreach name [lsort -dictionary [dict keys $used]] {
    lassign [dict get $spares $name] inst cluster cell
    set nets {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        set net [expr {[$iterm getNet] eq "NULL" ? "open" : [[$iterm getNet] getName]}]
        lappend nets "$pin=$net[expr {[dict exists [dict get $used $name] $pin] ? {*} : {}}]"
    }
    puts [format "  %-7s %-24s %-14s %s" $cluster $name $cell [join [lsort $nets] " "]]
}

# reach of each spare type
# Logic cells are binned on a 40 um grid. A bin's bound is the distance from its centre to the nearest spare plus
# its half diagonal, and only bins whose bound passes the worst distance so far are measured cell by cell.
set bin_size 40.0
set bins {}
set logic 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [regexp {^sg13g2_tie(hi|lo)$} [$master getName]] || [dict exists $spares [$inst getName]]} continue
    lassign [centre $inst] x y
    dict lappend bins [list [expr {int($x / $bin_size)}] [expr {int($y / $bin_size)}]] [list $x $y [$inst getName]]
    incr logic
}
if {!$logic} { fail reach "no logic cells" }
set half_diagonal [expr {$bin_size / sqrt(2)}]
dict for {cell count} $cluster_cells {
    set places {}
    dict for {name spare} $spares {
        if {[lindex $spare 2] eq $cell && ![dict exists $used $name]} { lappend places {*}[centre [lindex $spare 0]] }
    }
    if {![llength $places]} { fail reach "no unused $cell spare"; continue }
    set bounds {}
    dict for {bin members} $bins {
        lassign $bin column row
        set distance [nearest [expr {($column + 0.5) * $bin_size}] [expr {($row + 0.5) * $bin_size}] $places]
        lappend bounds [list [expr {$distance + $half_diagonal}] $members]
    }
    set worst -1.0
    set farthest {}
    foreach bound [lsort -real -decreasing -index 0 $bounds] {
        lassign $bound limit members
        if {$limit <= $worst} break
        foreach member $members {
            lassign $member x y name
            set distance [nearest $x $y $places]
            if {$distance > $worst} {
                set worst $distance
                set farthest $member
            }
        }
    }
    lassign $farthest x y name
    set text [format "%-14s %3d unused spares, farthest logic cell %.0f um away (%s at %.0f %.0f)" \
        $cell [expr {[llength $places] / 2}] $worst $name $x $y]
    if {$worst > $reach_max} {
        fail reach "$text, beyond $reach_max um"
    } else {
        pass reach $text
    }
}

# configuration registers by their rtl names: every staged field and its core-set copy
set rtl [file join [file dirname [info script]] .. rtl]
proc rtl_text {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}
set top [rtl_text $rtl/pzr.v]
set fields [regexp -all -inline {output\s+reg\s+(?:\[[^\]]*\]\s*)?stage_(\w+)} [rtl_text $rtl/pzr_axi_regs.v]]
set fields [lmap {match field} $fields {set field}]
set copies [regexp -all -inline {output\s+reg\s+(?:\[[^\]]*\]\s*)?cfg_(\w+)} [rtl_text $rtl/pzr_core_config.v]]
set copies [lmap {match field} $copies {set field}]
set groups {}
foreach {module prefix group} {pzr_axi_regs stage_ {AXI registers} pzr_core_config cfg_ {configuration copies}} {
    if {![regexp "\\m$module\\s+(\\w+)\\s*\\(" $top -> instance]} {
        fail registers "no instance of $module in rtl/pzr.v"
        continue
    }
    foreach field $fields { dict set groups "$instance.$prefix$field" $group }
}
if {![llength $fields]} { fail registers "no stage_ field in rtl/pzr_axi_regs.v" }
foreach field $fields {
    if {$field ni $copies} { fail registers "stage_$field has no cfg_$field in rtl/pzr_core_config.v" }
}
set flops {}
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_s?dfr} [[$inst getMaster] getName]]} continue
    set register [regsub {(\\\[\d+\\\])?(\$.*)?$} [$inst getName] ""]
    if {[dict exists $groups $register]} { dict lappend flops $register {*}[centre $inst] }
}
set places {}
set bits {}
dict for {register group} $groups {
    if {![dict exists $flops $register]} {
        fail registers "no flip-flop of $register in the layout"
        continue
    }
    lappend places {*}[dict get $flops $register]
    dict incr bits $group [expr {[llength [dict get $flops $register]] / 2}]
}
dict for {group count} $bits { pass registers "$count flip-flops of the $group" }

# unused spare flip-flops beside them, by clock
set near {core_clk 0 axi_clk 0}
set near_used 0
set clocked {core_clk 0 axi_clk 0}
set untraced {}
dict for {name spare} $spares {
    lassign $spare inst cluster cell
    if {$cell ni {sdfrbpq_1 slgcp_1}} continue
    set clock [clock_port [$inst findITerm CLK]]
    if {$clock ni {core_clk axi_clk}} { lappend untraced $name; continue }
    dict incr clocked $clock
    if {$cell ne "sdfrbpq_1" || ![llength $places] || [nearest {*}[centre $inst] $places] > $register_reach} continue
    if {[dict exists $used $name]} {
        incr near_used
    } else {
        dict incr near $clock
    }
}
if {[llength $untraced]} {
    fail clocks "[llength $untraced] spare registers without a path from core_clk or axi_clk, such as [lrange $untraced 0 2]"
} else {
    pass clocks "spare flip-flops and clock gates: [dict get $clocked core_clk] on core_clk, [dict get $clocked axi_clk] on axi_clk"
}
set reserved [expr {[dict get $near core_clk] + [dict get $near axi_clk]}]
set text [format "%d unused spare flip-flops within %.0f um of the configuration registers, %d on core_clk and %d on axi_clk" \
    $reserved $register_reach [dict get $near core_clk] [dict get $near axi_clk]]
append text ", $near_used more in use there"
if {$reserved < $near_flops_min || [dict get $near axi_clk] < $near_axi_flops_min} {
    fail registers "$text, fewer than $near_flops_min in all or $near_axi_flops_min on axi_clk"
} else {
    pass registers "$text, reserve $near_flops_min with $near_axi_flops_min on axi_clk"
}

if {$failures} {
    puts "spare check: $failures failures"
    exit 1
}
puts "spare check: passed"
