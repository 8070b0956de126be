source flow/common.tcl
source flow/settings/$level.tcl
source flow/scenes.tcl
open_stage spares
set block [ord::get_db_block]

# The east block's fence holds its units during global placement alone. The
# placer adds buffers that join no fence, and the legalizer moves such cells
# out of a fence, up to 1.3 mm into the band. So the placer leaves the netlist
# as it is, and the fence ends before repair and legalization.
set_routing_layers -signal $signal_layers
adjust_route_capacity

# The band's first global route went from 77 to 236 tracks over when the TAP
# gained 18 flip-flops, and four draws of the placer on one netlist left 92 to
# 560. So the top is placed in several draws from the same start, each draw is
# legalized and routed globally, and the draw that leaves the fewest tracks
# over is placed again and kept.
file mkdir $build/$level/global_place
set unplaced [lmap inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "NONE"} continue
    set inst
}]
proc place_draw {seed} {
    global place_density unplaced
    foreach inst $unplaced { $inst setPlacementStatus NONE }
    global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0 -random_seed $seed
}
set best {}
foreach seed $place_seeds {
    place_draw $seed
    detailed_placement
    clear_route_markers
    global_route -allow_congestion -congestion_report_file $build/$level/global_place/draw_$seed.rpt
    set tracks [overflow_tracks $build/$level/global_place/draw_$seed.rpt]
    puts "global_place: draw $seed leaves $tracks tracks over"
    if {$best eq {} || $tracks < [lindex $best 1]} { set best [list $seed $tracks] }
}
clear_route_markers
puts "global_place: draw [lindex $best 0] kept"
place_draw [lindex $best 0]

foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

save_stage global_place
