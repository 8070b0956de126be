source flow/common.tcl
file mkdir $build/trk_top/views
read_db $build/trk_top/place/trk_top.odb
write_abstract_lef -bloat_occupied_layers $build/trk_top/views/trk_top_box.lef
