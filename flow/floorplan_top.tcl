source flow/common.tcl
source flow/settings/trk_top.tcl
source flow/settings/sizes.tcl

read_lefs
read_libraries slow
read_verilog $build/trk_top/synth/trk_top.v
link_design trk_top
read_sdc $::env(SDC)
source $platform/setRC.tcl

# L outline, notched at the north-east corner
set die [list 0 0 $top_width 0 $top_width $notch_y $notch_x $notch_y $notch_x $top_height 0 $top_height]
set m $core_margin
set core [list $m $m [expr {$top_width - $m}] $m [expr {$top_width - $m}] [expr {$notch_y - $m}] \
    [expr {$notch_x - $m}] [expr {$notch_y - $m}] [expr {$notch_x - $m}] [expr {$top_height - $m}] \
    $m [expr {$top_height - $m}]]
initialize_floorplan -site CoreSite -die_area $die -core_area $core

# Tracks on the cells' grid: 0.48 um across and 0.42 um up on every lower
# metal. The platform's TopMetal1 pitch of 2.28 um is under width and spacing
# (1.64 each), so TopMetal1 takes the kit's 3.28 um.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2

# The notch holds nothing: a placement blockage and an obstruction on every
# routing and cut layer. The obstruction keeps 0.5 um off the notch's inner
# edges, so that the sample pins on those edges keep their spacing to it.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set notch [lmap v [list [expr {$notch_x + 0.5}] [expr {$notch_y + 0.5}] $top_width $top_height] \
    {expr {round($v * $dbu)}}]
odb::dbBlockage_create $block {*}$notch
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        odb::dbObstruction_create $block $layer {*}$notch
    }
}

# partitions
# Two rows of two, with the pin edges facing the middle band: the south row in
# R0 with its pins north, the north row mirrored so that its pins face south.
# They sit on the row and site grid of the core.
set core_box [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core_box xMin]]
set core_bottom [ord::dbu_to_microns [$core_box yMin]]
set core_top [ord::dbu_to_microns [$core_box yMax]]
set part_master [[ord::get_db] findMaster trk_part]
set part_w [ord::dbu_to_microns [$part_master getWidth]]
set part_h [ord::dbu_to_microns [$part_master getHeight]]
set second_x [expr {$core_left + $part_w + ceil($channel / 0.48) * 0.48}]
set north_y [expr {$core_bottom + floor(($core_top - $core_bottom - $part_h) / 3.78) * 3.78}]
foreach {name x y orient} [list \
        u_part0 $core_left $core_bottom R0 \
        u_part1 $second_x $core_bottom R0 \
        u_part2 $core_left $north_y MX \
        u_part3 $second_x $north_y MX] {
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}

# east block SRAMs
# Each pair faces its shared channel: the lower SRAM mirrored (pins north),
# the upper one in R0 (pins south). The snapshot pairs come first under the
# notch, next to the sample pins and the band, and the chip SRAMs below them.
proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}
proc place_pair {lower upper x y height} {
    global sram_channel
    place_macro -macro_name $lower -location [list $x $y] -orientation MX -exact
    place_macro -macro_name $upper -location [list $x [expr {$y + $height + $sram_channel}]] -orientation R0 -exact
}
set core_right [ord::dbu_to_microns [$core_box xMax]]
set y [expr {$notch_y - $m}]

lassign [master_size RM_IHPSG13_1P_512x64_c2_bm_bist] sram_w sram_h
set snapshots [lsort [lmap inst [get_cells -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist"] {get_full_name $inst}]]
foreach {lower upper} $snapshots {
    set y [expr {$y - $sram_halo - 2 * $sram_h - $sram_channel}]
    place_pair $lower $upper [expr {$core_right - $sram_w}] $y $sram_h
    set y [expr {$y - $sram_halo}]
}

lassign [master_size RM_IHPSG13_1P_256x32_c2_bm_bist] sram_w sram_h
set chips [lsort [lmap inst [get_cells -filter "ref_name == RM_IHPSG13_1P_256x32_c2_bm_bist"] {get_full_name $inst}]]
set y [expr {$y - $sram_halo - 2 * $sram_h - $sram_channel}]
set x $core_right
foreach {lower upper} $chips {
    set x [expr {$x - $sram_w}]
    place_pair $lower $upper $x $y $sram_h
    set x [expr {$x - 2 * $sram_halo}]
}
if {$y - $sram_halo < [ord::dbu_to_microns [$core_box yMin]]} {
    error "the SRAM pairs need [format %.1f [expr {$core_bottom - $y + $sram_halo}]] um more under the notch"
}

# halos
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    create_blockage -inst [$inst getName] -region [list \
        [expr {max($m, [ord::dbu_to_microns [$box xMin]] - $sram_halo)}] \
        [expr {max($m, [ord::dbu_to_microns [$box yMin]] - $sram_halo)}] \
        [expr {min($top_width - $m, [ord::dbu_to_microns [$box xMax]] + $sram_halo)}] \
        [expr {min($top_height - $m, [ord::dbu_to_microns [$box yMax]] + $sram_halo)}]]
}
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# pins
# Samples enter on the notch's two inner edges, E1 on the south one and L5 on
# the west one, inside the die and touching its edge. The SoC side (clock,
# reset, AXI, dump) is on the south edge, test (TAP, scan) on the west edge.
proc spread_pins {ports layer x0 y0 dx dy} {
    set i 0
    foreach port $ports {
        place_pin -pin_name $port -layer $layer -location [list [expr {$x0 + $i * $dx}] [expr {$y0 + $i * $dy}]]
        incr i
    }
}
set e1 [lmap p [get_ports {smp_valid smp_l1_*}] {get_full_name $p}]
set l5 [lmap p [get_ports {smp_l5_*}] {get_full_name $p}]
spread_pins $e1 Metal2 [expr {$notch_x + 100}] [expr {$notch_y - 0.36}] 20 0
spread_pins $l5 Metal3 [expr {$notch_x - 0.36}] [expr {$notch_y + 100}] 0 20

# The partitions block every layer up to TopMetal1, so the south pins stay
# under the east block and the west pins at the mouth of the middle band.
set east_from [expr {[ord::dbu_to_microns [[[$block findInst u_part1] getBBox] xMax]] + $sram_halo}]
set band_from [expr {[ord::dbu_to_microns [[[$block findInst u_part0] getBBox] yMax]] + $sram_halo}]
set band_to [expr {[ord::dbu_to_microns [[[$block findInst u_part2] getBBox] yMin]] - $sram_halo}]
set south [get_ports {clk rst_n aclk_phase irq dump_* s_axi_*}]
set west [get_ports {tap_* scan_*}]
set_io_pin_constraint -region bottom:$east_from-$core_right -pin_names $south
set_io_pin_constraint -region left:$band_from-$band_to -pin_names $west
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical

save_stage floorplan
