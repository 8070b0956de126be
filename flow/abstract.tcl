source flow/common.tcl
set corner $::env(CORNER)
set views $build/$level/views
file mkdir $views

# One corner per session, and no port drivers, or the view takes the slow
# corner's clock-to-output or the driver's delay into every arc. The tree's
# latency goes into the arcs, so the top's tree can allow for it.
read_libraries $corner
read_db $build/$level/final/$level.odb
set trk_views 1
set clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
extract_kit $corner $views/rules -for_timing

write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib

# The top's abstract covers its bounding box and is cut back to the L later.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$level[expr {$level eq "trk_top" ? "_box" : ""}].lef
}
