source flow/common.tcl
source flow/settings/trk_top.tcl
source $::env(SIZES)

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
# routing and cut layer. initialize_floorplan already obstructs the notch of
# a polygon die flush with its inner edges, where the sample pins touch it
# and the router counts each as a short. Those obstructions are replaced by
# ones that keep the least spacing of the pin layers off the inner edges,
# room for the pins but too little for a wire.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set notch_corner [list [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}]]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[list [$box xMin] [$box yMin]] eq $notch_corner && [[$box getTechLayer] getType] in {ROUTING CUT}} {
        odb::dbObstruction_destroy $obstruction
    }
}
set notch [lmap v [list [expr {$notch_x + $notch_clearance}] [expr {$notch_y + $notch_clearance}] $top_width $top_height] \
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
# notch, next to the sample pins and the band. The chip SRAMs stand on the
# south edge, so that the room left in the east block lies between the two
# groups and beside the column west of them. Stacked right under the snapshot
# pairs, they left the chip generator packed into that column, 222 um wide,
# with Metal2 overflowing there and the block's south end empty.
proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}
proc place_pair {lower upper x y height channel} {
    place_macro -macro_name $lower -location [list $x $y] -orientation MX -exact
    place_macro -macro_name $upper -location [list $x [expr {$y + $height + $channel}]] -orientation R0 -exact
}
set core_right [ord::dbu_to_microns [$core_box xMax]]
set y [expr {$notch_y - $m}]

lassign [master_size RM_IHPSG13_1P_512x64_c2_bm_bist] sram_w sram_h
set snapshots [lsort [lmap inst [get_cells -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist"] {get_full_name $inst}]]
foreach {lower upper} $snapshots {
    set y [expr {$y - $sram_halo - 2 * $sram_h - $snapshot_channel}]
    place_pair $lower $upper [expr {$core_right - $sram_w}] $y $sram_h $snapshot_channel
    set y [expr {$y - $sram_halo}]
}

lassign [master_size RM_IHPSG13_1P_256x32_c2_bm_bist] sram_w sram_h
set chips [lsort [lmap inst [get_cells -filter "ref_name == RM_IHPSG13_1P_256x32_c2_bm_bist"] {get_full_name $inst}]]
set chip_y [expr {$core_bottom + $sram_halo}]
set x $core_right
foreach {lower upper} $chips {
    set x [expr {$x - $sram_w}]
    place_pair $lower $upper $x $chip_y $sram_h $sram_channel
    set x [expr {$x - 2 * $sram_halo}]
}
set chips_west [expr {$x + $sram_halo}]
set chips_top [expr {$chip_y + 2 * $sram_h + $sram_channel + $sram_halo}]
if {$chips_top > $y} {
    error "the SRAM pairs need [format %.1f [expr {$chips_top - $y}]] um more under the notch"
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

# routing room at the band's mouth
# Every signal between the partitions and the east block passes the east end
# of the band, about 760 tracks across at the route's reserves. Cells there
# let the register file and the chip generator sit half in the band and half
# in the east column, so that their own buses crossed the mouth too: 721 nets
# crossed it, and it overflowed by 923 tracks. The band's east end, beyond
# the pins of u_part1 and u_part3, and the corner of the east column beside
# the upper snapshot SRAM are kept free of cells and left to the routes.
set part1_box [[$block findInst u_part1] getBBox]
set part2_box [[$block findInst u_part2] getBBox]
set part1_east [ord::dbu_to_microns [$part1_box xMax]]
set band_from [expr {[ord::dbu_to_microns [$part1_box yMax]] + $sram_halo}]
set band_to [expr {[ord::dbu_to_microns [$part2_box yMin]] - $sram_halo}]
create_blockage -region [list [expr {$part1_east - $mouth_length}] $band_from $part1_east $band_to]
set upper_snapshot [$block findInst [lindex $snapshots 1]]
set upper_box [$upper_snapshot getBBox]
create_blockage -region [list $part1_east [expr {[ord::dbu_to_microns [$upper_box yMin]] - $sram_halo - $corner_drop}] \
    [expr {[ord::dbu_to_microns [$upper_box xMin]] - $sram_halo}] [expr {$notch_y - $m}]]

# The core also reaches north of the mouth, between the north row and the
# notch. Cells there (the TAP, band registers) drew their nets up through
# the mouth, whose vertical edges overflowed by 600 tracks in the first
# 32-channel global route, so that pocket holds no cell either.
if {$notch_x - $m > $part1_east} {
    create_blockage -region [list $part1_east [expr {$notch_y - $m}] [expr {$notch_x - $m}] [expr {$top_height - $m}]]
}

# east block fence
# Left free, the register file and the chip generator moved between the band
# and the east block on small netlist changes, and in the band their own buses
# took the tracks that the partitions' signals need. The units that serve the
# SoC side and the top's SRAMs are held in the east block. The band keeps the
# partitions' pipeline registers, the sample input and the repair buffers,
# which may also stand in the east block.
set east_region [odb::dbRegion_create $block east_block]
$east_region setRegionType INCLUSIVE
odb::dbBox_create $east_region {*}[lmap v [list $part1_east $core_bottom $core_right [expr {$notch_y - $m}]] \
    {expr {round($v * $dbu)}}]
set east_group [odb::dbGroup_create $east_region east_block]
proc east_unit {inst} {
    global east_units
    expr {[lsearch -exact $east_units [lindex [split [$inst getName] .] 0]] >= 0}
}
set fenced 0
foreach inst [$block getInsts] {
    if {![east_unit $inst] || [[$inst getMaster] isBlock]} continue
    $east_group addInst $inst
    incr fenced
}

# Synthesis names some of a unit's gates at the top (the march engines'
# decoders, for one), and left out of the fence they were placed in the band,
# 1.3 mm from the SRAMs that they drive. A gate so named joins the fence when
# it meets the fenced units and no register, port, partition or other unit of
# the top. Nets of over 32 pins (reset, scan enable) are not followed.
proc east_side {inst} {
    set master [$inst getMaster]
    if {[$inst getGroup] ne "NULL"} { return in }
    if {[$master isBlock]} { return [expr {[east_unit $inst] ? "in" : "out"}] }
    if {[string match u_* [$inst getName]] || [$master isSequential]} { return out }
    return open
}
set joined 0
set changed 1
while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
        if {[east_side $inst] ne "open"} continue
        set sides {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getITermCount] > 32} continue
            if {[$net getBTermCount] > 0} { lappend sides out }
            foreach other [$net getITerms] {
                if {[$other getInst] ne $inst} { lappend sides [east_side [$other getInst]] }
            }
        }
        if {"in" in $sides && "out" ni $sides} {
            $east_group addInst $inst
            incr joined
            set changed 1
        }
    }
}
puts "floorplan: $fenced cells of the east units and $joined of their gates fenced in the east block"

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
# under the east block, west of the chip SRAMs, and the west pins at the
# mouth of the middle band. The south pins are spread evenly over that span,
# AXI to the west and dump to the east, on Metal2 and Metal4 in turn. Left to
# the pin placer they bunched into its western 150 um, and the routes down to
# them overflowed Metal2 in a column of the same width. Each pin sits on the
# nearest track of the cells' grid.
set south [lmap p [get_ports {s_axi_* clk rst_n aclk_phase irq dump_*}] {get_full_name $p}]
set east_from [expr {$part1_east + $sram_halo}]
set south_pitch [expr {($chips_west - $east_from) / [llength $south]}]
set i 0
foreach port $south {
    set x [expr {round(($east_from + ($i + 0.5) * $south_pitch) / 0.48) * 0.48}]
    place_pin -pin_name $port -layer [lindex $south_layers [expr {$i % [llength $south_layers]}]] -location [list $x 0.36]
    incr i
}
set west [get_ports {tap_* scan_*}]
set_io_pin_constraint -region left:$band_from-$band_to -pin_names $west
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical

save_stage floorplan
