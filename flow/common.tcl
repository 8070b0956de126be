set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build $::env(BUILD)
set level $::env(LEVEL)

# The views are those that sign-off reads: the flow platform's technology,
# cells and 512x64 SRAM, and the kit's own 256x32 SRAM, which the platform
# lacks.
proc read_lefs {} {
    global kit platform build level
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
    read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
    if {$level eq "trk_top"} {
        read_lef $build/trk_part/views/trk_part.lef
    }
}

# The SRAM views have no -40 C corner, so the fast corner takes their -55 C view.
proc read_libraries {corner} {
    global kit platform build level
    set cells [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
    set srams [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
    read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
    read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$srams.lib
    read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$srams.lib
    if {$level eq "trk_top"} {
        read_liberty $build/trk_part/views/trk_part_$corner.lib
    }
}

# a stage starts from the database of the stage before it
proc open_stage {stage} {
    global build level platform
    read_libraries slow
    read_db $build/$level/$stage/$level.odb
    read_sdc $::env(SDC)
    source $platform/setRC.tcl
}

proc save_stage {stage} {
    global build level
    file mkdir $build/$level/$stage
    write_db $build/$level/$stage/$level.odb
    write_def $build/$level/$stage/$level.def
}

set_thread_count $::env(THREADS)
