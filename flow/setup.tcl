set_thread_count $::env(PNR_THREADS)

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set stdcell $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
set build $::env(PNR_DIR)

# the platform's technology and cell views, which the sign-off checks read too
proc read_libraries {} {
    global platform stdcell sram sram_master
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $sram/lef/$sram_master.lef
    read_liberty $stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty $sram/lib/${sram_master}_slow_1p08V_125C.lib
}

# slow and fast corners, banks included
proc read_corners {} {
    global stdcell sram sram_master
    define_corners slow fast
    read_liberty -corner slow $stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty -corner slow $sram/lib/${sram_master}_slow_1p08V_125C.lib
    read_liberty -corner fast $stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    read_liberty -corner fast $sram/lib/${sram_master}_fast_1p32V_m55C.lib
}

proc load_stage {name} {
    global build platform
    read_libraries
    read_db $build/$name.odb
    read_constraints $::env(PNR_SDC)
    read_layer_rc
}

# the platform's wire values, with the cuts at the technology LEF's resistance
# The platform's file sets every via to a tenth of the LEF's resistance (2 ohm a cut on Via1 to Via4), while the
# sign-off extraction takes the LEF's 20 ohm. The cuts are put back to the LEF's values so that estimates and
# extraction in the flow and the hand-off count the vias as sign-off does. The values are read from the LEF itself,
# since a database saved after the platform's file holds the tenth. Estimates read set_layer_rc's value, in
# kilohms, and extraction the technology layer's, in ohms, so both are set.
proc read_layer_rc {} {
    global platform
    set channel [open $platform/lef/sg13g2_tech.lef]
    set lef [read $channel]
    close $channel
    set cuts {}
    foreach {-> name body} [regexp -all -inline {LAYER (\S+)\n(.*?)END \1\n} $lef] {
        if {[regexp {TYPE\s+CUT} $body] && [regexp -line {^\s*RESISTANCE\s+([0-9.]+)\s*;} $body -> ohms]} {
            dict set cuts $name $ohms
        }
    }
    if {[lsort [dict keys $cuts]] ne {Cont TopVia1 TopVia2 Via1 Via2 Via3 Via4}} { error "cut resistances not found in the technology LEF" }
    source $platform/setRC.tcl
    dict for {name ohms} $cuts {
        set_layer_rc -via $name -resistance [expr {$ohms / 1000.0}]
        [[ord::get_db_tech] findLayer $name] setResistance $ohms
    }
}

proc save_stage {name} {
    global build
    write_db $build/$name.odb
    write_def $build/$name.def
}

# stage gates
# The constraints read without a single warning, so a name that matches nothing stops the stage.
proc read_constraints {file} {
    with_output_to_variable text [list read_sdc $file]
    puts -nonewline $text
    if {[regexp -nocase -line {^.*warning.*$} $text line]} { error "[file tail $file] names something that is not there: $line" }
}

proc check_constraints {mode} {
    with_output_to_variable text {check_setup -verbose}
    puts -nonewline $text
    if {[string trim $text] ne ""} { error "$mode constraints leave endpoints, ports or clock pins unconstrained" }
}

proc check_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} { lappend open [$inst getName]/[[$iterm getMTerm] getName] }
        }
    }
    if {[llength $open]} { error "[llength $open] supply pins off their supply net, such as [lrange $open 0 4]" }
}

# banks fixed on the track grid, inside the die and clear of each other and of the blockages
proc check_macros {} {
    set block [ord::get_db_block]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer Metal2]]
    lassign [$grid getGridPatternX 0] x_origin x_count x_step
    lassign [$grid getGridPatternY 0] y_origin y_count y_step
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set die [$block getDieArea]
    set areas [lmap blockage [$block getBlockages] {list "a placement blockage" [$blockage getBBox]}]
    set faults {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name is [$inst getPlacementStatus]" }
        if {([$box xMin] - $x_origin) % $x_step || ([$box yMin] - $y_origin) % $y_step} {
            lappend faults [format "%s at (%.3f %.3f) is off the %.2f x %.2f um grid" $name \
                [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {$x_step / $dbu}] [expr {$y_step / $dbu}]]
        }
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            lappend faults "$name reaches outside the die"
        }
        foreach area $areas {
            lassign $area other other_box
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend areas [list $name $box]
    }
    if {[llength $faults]} { error "illegal banks: [join $faults {, }]" }
}

# flip-flops and their scan twins
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbpq_* sg13g2_dfrbp_*}
