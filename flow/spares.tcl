source flow/common.tcl
source flow/settings/$level.tcl
source $::env(SIZES)
open_stage grid

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {round($value * $::dbu)} }
proc microns {value} { expr {$value / double($::dbu)} }

# the nets that a spare flip-flop joins
# Its clock is the level's clk, so that the tree builder takes it as a sink
# of the leaf beside it, and its reset is the one that most flip-flops on clk
# have. Before the first repair, that is one net.
set clk_net [[$block findBTerm clk] getNet]
set scan_en_net [[$block findBTerm scan_en] getNet]
set resets [dict create]
foreach iterm [$clk_net getITerms] {
    set reset [[$iterm getInst] findITerm RESET_B]
    if {$reset eq "NULL" || [$reset getNet] eq "NULL"} continue
    dict incr resets [[$reset getNet] getName]
}
if {[dict size $resets] == 0} { error "spares: no flip-flop on clk has a reset" }
set reset_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $resets] 0]
set reset_net [$block findNet $reset_name]

# free room
# A cluster takes two rows. Rows were cut around the macros and their halos,
# so a row that covers the span has no macro on it. Placement blockages and
# clusters placed before are kept out of.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [$box yMax]]
}
set rows [lsort -integer -index 0 $rows]
set row_height [expr {[lindex $rows 0 4] - [lindex $rows 0 0]}]
set taken {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set flop_pins {CLK RESET_B SCE SCD}
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}
proc row_covers {y x0 x1} {
    foreach row $::rows {
        lassign $row ry rx0 rx1 orient
        if {$ry == $y && $rx0 <= $x0 && $x1 <= $rx1} { return $orient }
        if {$ry > $y} break
    }
    return ""
}
proc free_at {x y width} {
    set x1 [expr {$x + $width}]
    set y1 [expr {$y + 2 * $::row_height}]
    if {[row_covers $y $x $x1] eq "" || [row_covers [expr {$y + $::row_height}] $x $x1] eq ""} { return 0 }
    foreach box $::taken {
        if {[overlaps [list $x $y $x1 $y1] $box]} { return 0 }
    }
    return 1
}

# the nearest free two rows to a point, searched outward ring by ring
proc nearest_free {x y width} {
    set site [um 0.48]
    set step [um 4.8]
    set base [lindex $::rows 0 0]
    set origin [tcl::mathfunc::min {*}[lmap row $::rows {lindex $row 1}]]
    set row0 [expr {int(round(($y - $base) / double($::row_height)))}]
    set column0 [expr {int(round(($x - $width / 2.0 - $origin) / $site))}]
    set per_step [expr {$step / $site}]
    for {set ring 0} {$ring < 300} {incr ring} {
        set best ""
        for {set dr -$ring} {$dr <= $ring} {incr dr} {
            for {set dx -$ring} {$dx <= $ring} {incr dx} {
                if {max(abs($dr), abs($dx)) != $ring} continue
                set cx [expr {$origin + ($column0 + $dx * $per_step) * $site}]
                set cy [expr {$base + ($row0 + $dr) * $::row_height}]
                if {![free_at $cx $cy $width]} continue
                set distance [expr {hypot($cx + $width / 2.0 - $x, $cy + $::row_height - $y)}]
                if {$best eq "" || $distance < [lindex $best 2]} { set best [list $cx $cy $distance] }
            }
        }
        if {$best ne ""} { return [lrange $best 0 1] }
    }
    error "spares: no free room within reach of [microns $x] [microns $y]"
}

# inputs of a cluster that a tie takes
proc spare_inputs {rows} {
    set count 0
    foreach row_cells $rows {
        foreach name $row_cells {
            foreach mterm [[$::db findMaster $name] getMTerms] {
                if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
                if {[$mterm getName] ni $::flop_pins} { incr count }
            }
        }
    }
    return $count
}

# cluster points
# Clusters are spread over the level's logic, and stand in pairs where
# changes land (flow/settings, Spare cells in the floorplan document).
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
proc port_centre {pattern} {
    set xs {}
    foreach bterm [$::block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        lassign [$bterm getFirstPinLocation] found x y
        lappend xs [list [microns $x] [microns $y]]
    }
    if {[llength $xs] == 0} { error "spares: no port matches $pattern" }
    set sx 0
    set sy 0
    foreach point $xs { set sx [expr {$sx + [lindex $point 0]}]; set sy [expr {$sy + [lindex $point 1]}] }
    list [expr {$sx / [llength $xs]}] [expr {$sy / [llength $xs]}]
}
# room for the port buffers and their diodes
# The first free row straight in from each signal pin is kept clear of
# clusters: a cluster in the pocket under the E1 pins, where their buffers
# stand, left the 32-channel top no room for an antenna diode on a port net.
set die [$block getDieArea]
set base_row [lindex $rows 0 0]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lassign [$bterm getFirstPinLocation] found px py
    if {!$found} continue
    set dx 0
    set dy 0
    if {$py <= [$die yMin] + [um 1]} {
        set dy [um 3.78]
    } elseif {$px <= [$die xMin] + [um 1]} {
        set dx [um 4.8]
    } elseif {$py >= [$die yMax] - [um 1] || ($level eq "trk_top" && abs($py - [um $notch_y]) <= [um 1])} {
        set dy [um -3.78]
    } else {
        set dx [um -4.8]
    }
    set x $px
    set y $py
    for {set step 0} {$step < 300} {incr step} {
        set row_y [expr {$base_row + (($y - $base_row) / $row_height) * $row_height}]
        if {[row_covers $row_y [expr {$x - [um 1]}] [expr {$x + [um 1]}]] ne ""} break
        incr x $dx
        incr y $dy
    }
    set margin [um $spare_pin_clearance]
    lappend taken [list [expr {$x - $margin}] [expr {$y - $margin}] [expr {$x + $margin}] [expr {$y + $margin}]]
}

set points {}
if {$level eq "trk_part"} {
    set srams [lmap inst [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {[$block findInst [get_full_name $inst]] getBBox}]
    set from [expr {[tcl::mathfunc::min {*}[lmap box $srams {microns [$box xMax]}]] + $sram_halo}]
    set to [expr {[tcl::mathfunc::max {*}[lmap box $srams {microns [$box xMin]}]] - $sram_halo}]
    lassign $spare_grid columns grid_rows
    for {set i 0} {$i < $columns} {incr i} {
        for {set j 0} {$j < $grid_rows} {incr j} {
            lappend points [list grid [expr {$from + ($i + 0.5) * ($to - $from) / $columns}] \
                [expr {$core_bottom + ($j + 0.5) * ($core_top - $core_bottom) / $grid_rows}]]
        }
    }
    # the pin edge: the register file, the dump and the band's registers
    foreach share {0.33 0.67} {
        lappend points [list pins [expr {$from + $share * ($to - $from)}] [expr {$core_top - $spare_edge_inset}]]
    }
} else {
    set part1 [[$block findInst u_part1] getBBox]
    set part2 [[$block findInst u_part2] getBBox]
    set part1_east [microns [$part1 xMax]]
    set band_bottom [expr {[microns [$part1 yMax]] + $sram_halo}]
    set band_top [expr {[microns [$part2 yMin]] - $sram_halo}]
    set band_y [expr {($band_bottom + $band_top) / 2}]
    set band_end [expr {$part1_east - $mouth_length}]
    for {set i 0} {$i < $spare_band_points} {incr i} {
        lappend points [list band [expr {$core_left + ($i + 0.5) * ($band_end - $core_left) / $spare_band_points}] $band_y]
    }
    set east_left [expr {$part1_east + $sram_halo}]
    set east_top [expr {$notch_y - $core_margin}]
    lassign $spare_grid columns grid_rows
    for {set i 0} {$i < $columns} {incr i} {
        for {set j 0} {$j < $grid_rows} {incr j} {
            lappend points [list east [expr {$east_left + ($i + 0.5) * ($core_right - $east_left) / $columns}] \
                [expr {$core_bottom + ($j + 0.5) * ($east_top - $core_bottom) / $grid_rows}]]
        }
    }
    # pairs at the register decoder and the interrupt registers, above the
    # AXI pins; two pairs at the band's east end, where the sample input's
    # registers start the broadcast, one in the band's middle and one at its
    # north edge under the notch; one at the band's west end
    lassign [port_centre s_axi_*] axi_x axi_y
    foreach share $spare_decoder_shares {
        set y [expr {$core_bottom + $share * ($east_top - $core_bottom)}]
        lappend points [list decoder $axi_x $y] [list decoder $axi_x $y]
    }
    set sample_x [expr {$band_end - $spare_edge_inset}]
    set sample_y [expr {$band_top - $spare_edge_inset / 2}]
    lappend points [list samples $sample_x $band_y] [list samples $sample_x $band_y] \
        [list samples $sample_x $sample_y] [list samples $sample_x $sample_y]
    lappend points [list band_end [expr {$core_left + $spare_edge_inset}] $band_y]
}

# clusters
# Each holds the two rows of spare_rows, or of spare_rows_KIND where the
# level's settings give its kind one. Every input is tied low through a
# tie cell of its own cluster, eight inputs a tie at most, and no output is
# connected. The cells are fixed before global placement and are kept from
# sizing, buffering and removal, the flip-flops from the scan stitch on,
# except in the tree builder (flow/tree.tcl), which refuses a kept flip-flop.
set tie_master [$db findMaster sg13g2_tielo]
set cluster 0
set report {}
foreach point $points {
    lassign $point kind x y
    set cluster_rows $spare_rows
    if {[info exists spare_rows_$kind]} { set cluster_rows [set spare_rows_$kind] }
    set widths {}
    foreach row_cells $cluster_rows {
        set width 0
        foreach master $row_cells { incr width [[$db findMaster $master] getWidth] }
        lappend widths $width
    }
    set width [tcl::mathfunc::max {*}$widths]
    set ties [expr {int(ceil([spare_inputs $cluster_rows] / 8.0))}]
    set width [expr {$width + $ties * [$tie_master getWidth]}]
    lassign [nearest_free [um $x] [um $y] $width] left bottom
    lappend taken [list $left $bottom [expr {$left + $width}] [expr {$bottom + 2 * $row_height}]]

    set name [format spare_%02d $cluster]
    set cells {}
    set inputs {}
    set index 0
    foreach row_cells $cluster_rows offset {0 1} {
        set cy [expr {$bottom + $offset * $row_height}]
        set orient [row_covers $cy $left [expr {$left + $width}]]
        set cx $left
        foreach master_name $row_cells {
            set master [$db findMaster $master_name]
            set inst [odb::dbInst_create $block $master ${name}_${index}_[regsub {^sg13g2_} $master_name {}]]
            $inst setOrient $orient
            $inst setLocation $cx $cy
            $inst setPlacementStatus FIRM
            incr cx [$master getWidth]
            incr index
            lappend cells $inst
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set pin [[$iterm getMTerm] getName]
                switch $pin {
                    CLK { $iterm connect $clk_net }
                    RESET_B { $iterm connect $reset_net }
                    SCE { $iterm connect $scan_en_net }
                    SCD {}
                    default { lappend inputs $iterm }
                }
            }
        }
        set row_end($offset) $cx
    }
    # ties at the end of the rows, by turns
    for {set t 0} {$t < $ties} {incr t} {
        set offset [expr {$t % 2}]
        set cy [expr {$bottom + $offset * $row_height}]
        set tie [odb::dbInst_create $block $tie_master ${name}_tie$t]
        $tie setOrient [row_covers $cy $left [expr {$left + $width}]]
        $tie setLocation $row_end($offset) $cy
        $tie setPlacementStatus FIRM
        incr row_end($offset) [$tie_master getWidth]
        set net [odb::dbNet_create $block ${name}_low$t]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $inputs [expr {8 * $t}] [expr {8 * $t + 7}]] { $iterm connect $net }
        $net setDoNotTouch 1
        lappend cells $tie
    }
    foreach inst $cells {
        if {![[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
    }
    lappend report [format "%s %-9s %8.2f %8.2f %3d" $name $kind [microns $left] [microns $bottom] [llength $cells]]
    incr cluster
}
global_connect

# spare cells apart from the function's
set count 0
set area 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    incr count
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
file mkdir $build/$level/spares
set out [open $build/$level/spares/spares.rpt w]
puts $out "clusters $cluster"
puts $out "cells $count"
puts $out [format "area_um2 %.1f" $area]
puts $out "reset [$reset_net getName]"
foreach line $report { puts $out "cluster $line" }
close $out
puts [format "spares: %d clusters, %d cells, %.1f um2, flops reset by %s" $cluster $count $area [$reset_net getName]]

save_stage spares
