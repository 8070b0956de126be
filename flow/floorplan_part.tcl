source flow/common.tcl
source flow/settings/trk_part.tcl
source $::env(SIZES)

read_lefs
read_libraries slow
read_verilog $build/trk_part/synth/trk_part.v
link_design trk_part
read_sdc $::env(SDC)
source $platform/setRC.tcl

# outline
initialize_floorplan -site CoreSite -die_area [list 0 0 $part_width $part_height] \
    -core_area [list $core_margin $core_margin \
        [expr {$part_width - $core_margin}] [expr {$part_height - $core_margin}]]
set core [[ord::get_db_block] getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]

# Tracks on the cells' grid: 0.48 um across and 0.42 um up on every lower
# metal. The platform's TopMetal1 pitch of 2.28 um is under width and spacing
# (1.64 each), so TopMetal1 takes the kit's 3.28 um.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2

# code SRAMs
# Turned so that their pin edge, the south edge in R0, faces the middle: R90
# puts it east, R270 west.
set srams [get_cells -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist"]
if {[llength $srams] != 2} { error "expected two code SRAMs, found [llength $srams]" }
set sram_master [[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set sram_across [ord::dbu_to_microns [$sram_master getHeight]]
set sram_along [ord::dbu_to_microns [$sram_master getWidth]]
set sram_y [expr {($part_height - $sram_along) / 2}]
lassign [lsort [lmap sram $srams {get_full_name $sram}]] west east
place_macro -macro_name $west -orientation R90 -location [list $core_left $sram_y]
place_macro -macro_name $east -orientation R270 \
    -location [list [expr {$core_right - $sram_across}] $sram_y]

foreach name [list $west $east] {
    set inst [[ord::get_db_block] findInst $name]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    create_blockage -inst $name -region [list \
        [expr {max($core_left, [ord::dbu_to_microns [$box xMin]] - $sram_halo)}] \
        [expr {[ord::dbu_to_microns [$box yMin]] - $sram_halo}] \
        [expr {min($core_right, [ord::dbu_to_microns [$box xMax]] + $sram_halo)}] \
        [expr {[ord::dbu_to_microns [$box yMax]] + $sram_halo}]]
}
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# pins
# Every pin faces the top's middle band, which lies north of the partition.
set_io_pin_constraint -region top:* -pin_names [get_ports *]
place_pins -hor_layers Metal3 -ver_layers $pin_layers

save_stage floorplan
