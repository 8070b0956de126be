source flow/common.tcl
set corner $::env(CORNER)
set views $build/trk_part/views
file mkdir $views

# One corner per session, and no port drivers, or the view takes the slow
# corner's clock-to-output or the driver's delay into every arc. The tree's
# latency goes into the arcs, so the top's tree can allow for it.
read_libraries $corner
read_db $build/trk_part/final/trk_part.odb
set trk_views 1
set clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

write_timing_model -library_name trk_part_$corner $views/trk_part_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/trk_part.lef
}
