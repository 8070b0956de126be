source flow/common.tcl
source flow/settings/$level.tcl
source flow/scenes.tcl
set clock_tree_built 1
open_scenes cts groute

adjust_route_capacity

# antenna diodes at the hardened blocks
# A block's abstract carries no antenna areas, so nets across its edge can
# break the rule in the GDS while check_antennas passes. A diode goes beside
# each of its inputs and beside each gate that it drives.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc place_diode {name pin net} {
    global block diode diodes
    lassign [$pin getAvgXY] found x y
    set cell [odb::dbInst_create $block $diode ${name}_$diodes]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    incr diodes
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [string match RM_IHPSG13_* [$master getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set beside {}
        if {[$iterm isInputSignal]} {
            lappend beside $iterm
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && [$load getInst] ne $inst} { lappend beside $load }
            }
        }
        foreach pin $beside { place_diode block_antenna $pin $net }
    }
}

# and, where the settings ask, beside each gate that an input port drives,
# but for the clocks
# The top's sample pins on the notch's edges lie up to 245 um from their
# buffers, past the keep-out below them, and the repair found no site beside
# one such buffer for its diode (1,921 against 200 on TopMetal1, 32-channel
# top).
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {!$port_diodes || [$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} continue
    foreach load [$net getITerms] {
        if {[$load isInputSignal]} { place_diode port_antenna $load $net }
    }
}
if {$diodes > 0} {
    detailed_placement
    global_connect
    puts "groute: $diodes antenna diodes at hardened blocks and input ports"
}

# first route
clear_route_markers
global_route -verbose -congestion_report_file $stage/first_congestion.rpt
set first_overflow [route_markers]
set first_tracks [overflow_tracks $stage/first_congestion.rpt]
estimate_parasitics -global_routing
report_scenes $stage/first_scenes.rpt

# repair on the first routes, then route again in full
# repair_design splits the nets of nine loads that the repairs can leave.
# Further rounds, up to three in all, mend the hold misses that the repairs
# and new routes leave.
repair_timing -setup -setup_margin $groute_setup_margin
for {set round 1} {$round <= 3} {incr round} {
    repair_hold
    repair_design -cap_margin $cap_margin
    detailed_placement
    clear_route_markers
    global_route -verbose -congestion_report_file $stage/congestion.rpt
    estimate_parasitics -global_routing
    if {[worst_of_scenes -min] >= 0} break
}
set overflow [route_markers]
set overflow_tracks [overflow_tracks $stage/congestion.rpt]

# antennas, by diodes before detailed routing
# A net far above its ratio keeps its violation after one diode (the
# 32-channel top's E1 sample input, 245 um on TopMetal1 from its pin to its
# buffer, at 1,869 against 200), so what is left is bridged in metal.
repair_antennas sg13g2_antennanp -ratio_margin 30
set antennas [check_antennas -report_file $stage/antenna.rpt]
if {$antennas > 0} {
    repair_antennas -jumper_only
    set antennas [check_antennas -report_file $stage/antenna.rpt]
}

# Fill cells alone: the kit's decap cells break rule M1.b. Placed now, they
# route clean.
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect
check_placement

report_scenes $stage/scenes.rpt
report_stage $stage [list block_antenna_diodes $diodes first_overflow_edges $first_overflow \
    first_overflow_tracks $first_tracks overflow_edges $overflow overflow_tracks $overflow_tracks antenna_violations $antennas]

# Detailed routing starts only from a route with timing nearly met and no
# edge short of tracks. The overflow here is counted against the adjusted
# capacity, which holds tracks back for pin access, so edges a track or two
# over it still have free tracks: one to four came and went in the
# partition's routes, and the top kept 32 tracks on 21 edges, every one with
# free tracks. More than 50 such tracks on the first route, ahead of the
# repairs, is taken as a floorplan to mend first. The repairs' buffers add
# some: at the 48-channel top the first route's 9 tracks became 56 on 55
# edges, every one with free tracks, which detailed routing closed with no
# marker, so the repaired route may keep up to 100.
# Hold misses of a few tens of ps that three rounds leave go on to the ECO
# stage, which mends them on the extracted wires.
set setup [worst_of_scenes -max]
set hold [worst_of_scenes -min]
if {$first_tracks > 50 || $overflow_tracks > 100 || $antennas > 0 || $setup < -0.1 || $hold < -0.05} {
    write_db $stage/$level.rejected.odb
    error "global route rejected: overflow of $first_tracks tracks first and $overflow_tracks repaired,\
        $antennas antenna violations, setup $setup, hold $hold"
}
save_stage groute
