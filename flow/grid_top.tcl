source flow/common.tcl
source flow/settings/trk_top.tcl
source $::env(SIZES)
open_stage scan_swap
set block [ord::get_db_block]

# supply nets
# The SRAMs' array supply VDDARRAY! is joined to VDD; the partitions bring
# their own VDD and VSS pins on TopMetal1.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# TopMetal1 straps come in close pairs, one of which runs up the channel
# between the partitions of each row and joins the north row's TopMetal2
# lines to the rest. TopMetal2 pairs of wide lines keep 10 um between them,
# over the 5 um that TM2.bR asks of wide lines running side by side.
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set channel_x [ord::dbu_to_microns [[[$block findInst u_part0] getBBox] xMax]]
set pair_offset [expr {fmod($channel_x + $strap_top_pair_inset - $core_left, $strap_top_pitch)}]
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_top_width -pitch $strap_top_pitch \
    -spacing $strap_top_pair_spacing -offset $pair_offset -starts_with GROUND
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_width -spacing $tm2_spacing -pitch $tm2_pitch \
    -offset $tm2_width -starts_with GROUND
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# partitions: the TopMetal2 lines cross them and join their TopMetal1 pins
define_pdn_grid -name partitions -macro -cells trk_part -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# SRAMs
# In R0 and MX their Metal4 supply bars run north to south, so Metal5 straps
# cross them, and the TopMetal1 straps above cross the Metal5 ones.
define_pdn_grid -name srams -macro -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} \
    -grid_over_boundary
add_pdn_stripe -grid srams -layer Metal5 -width $strap5_width -pitch $strap5_pitch \
    -offset [expr {$strap5_pitch / 4}] -starts_with GROUND
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}

pdngen

# supply taps
# The block's only supply pins: five TopMetal2 taps per rail, three where
# lines end at the west edge and two on the south edge of the east block,
# where a stub comes down from the rail's lowest line. A VDD stub passes the
# lowest VSS line through a cut in it, between two of the top's TopMetal1
# straps, so that no via lies in the cut. Over the partitions their own
# TopMetal1 pins would lie under the stubs.
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc boxes_of {net layer} {
    set boxes {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq [[ord::get_db_tech] findLayer $layer]} {
                lappend boxes $box
            }
        }
    }
    return $boxes
}
proc lines_of {net} {
    set lines {}
    foreach box [boxes_of $net TopMetal2] {
        if {[$box xMax] - [$box xMin] > [$box yMax] - [$box yMin]} { lappend lines $box }
    }
    lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $lines
}
proc add_tap {net x1 y1 x2 y2} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create [$block findNet $net] $net]
        $bterm setIoType INOUT
        $bterm setSigType [[$block findNet $net] getSigType]
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [[ord::get_db_tech] findLayer TopMetal2] $x1 $y1 $x2 $y2
    $pin setPlacementStatus FIRM
}

# The grid ends its TopMetal2 lines 25 to 55 um short of the west edge, so
# each tapped line is drawn on to the edge under its pin. A pin over no
# metal of its own is not a drawn port.
set tap_length [expr {round($tap_length * $dbu)}]
set tm2 [$tech findLayer TopMetal2]
foreach net {VDD VSS} {
    set lines [lines_of $net]
    foreach share {0.2 0.5 0.8} {
        set line [lindex $lines [expr {int($share * ([llength $lines] - 1))}]]
        set tap_end [expr {[$line xMin] + $tap_length}]
        odb::dbSBox_create [$line getSWire] $tm2 0 [$line yMin] $tap_end [$line yMax] STRIPE
        add_tap $net 0 [$line yMin] $tap_end [$line yMax]
    }
}

set lowest_vss [lindex [lines_of VSS] 0]
set lowest_vdd [lindex [lines_of VDD] 0]
set straps {}
foreach box [concat [boxes_of VDD TopMetal1] [boxes_of VSS TopMetal1]] {
    if {[$box yMin] <= [$lowest_vdd yMax]} { lappend straps [expr {([$box xMin] + [$box xMax]) / 2}] }
}
set straps [lsort -integer -unique $straps]
set width [expr {round($tm2_width * $dbu)}]
set gap [expr {round($tm2_wide_spacing * $dbu)}]
# A stub stands in the nearest space between straps that holds it and the
# cut with room to spare. The straps come in close pairs, and a stub centred
# between the two of a pair covered one of them, whose via to the cut line
# then shorted the stub.
set room [expr {$width + 2 * $gap + round($strap_top_width * $dbu)}]
foreach {net share} {VSS 0.74 VDD 0.78 VSS 0.88 VDD 0.92} {
    set want [expr {round($share * $top_width * $dbu)}]
    set best ""
    for {set i 0} {$i < [llength $straps] - 1} {incr i} {
        set left [lindex $straps $i]
        set right [lindex $straps $i+1]
        if {$right - $left < $room} continue
        set middle [expr {($left + $right) / 2}]
        if {$best eq "" || abs($middle - $want) < abs($best - $want)} { set best $middle }
    }
    if {$best eq ""} { error "no space between the TopMetal1 straps holds a supply stub" }
    set x [expr {$best - $width / 2}]
    set top [expr {$net eq "VDD" ? [$lowest_vdd yMax] : [$lowest_vss yMax]}]
    set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
    odb::dbSBox_create $swire $tm2 $x 0 [expr {$x + $width}] $top STRIPE
    add_tap $net $x 0 [expr {$x + $width}] $tap_length
    if {$net eq "VDD"} {
        set vss_swire [$lowest_vss getSWire]
        lassign [list [$lowest_vss xMin] [$lowest_vss yMin] [$lowest_vss xMax] [$lowest_vss yMax]] x1 y1 x2 y2
        odb::dbSBox_destroy $lowest_vss
        odb::dbSBox_create $vss_swire $tm2 $x1 $y1 [expr {$x - $gap}] $y2 STRIPE
        set lowest_vss [odb::dbSBox_create $vss_swire $tm2 [expr {$x + $width + $gap}] $y1 $x2 $y2 STRIPE]
    }
}

save_stage grid
