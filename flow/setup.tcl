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

proc load_stage {name} {
    global build platform
    read_libraries
    read_db $build/$name.odb
    read_sdc $::env(PNR_SDC)
    source $platform/setRC.tcl
}

proc save_stage {name} {
    global build
    write_db $build/$name.odb
    write_def $build/$name.def
}

# flip-flops and their scan twins
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbpq_* sg13g2_dfrbp_*}
