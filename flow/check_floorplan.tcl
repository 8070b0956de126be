source flow/common.tcl
source flow/settings/$level.tcl
source $::env(SIZES)
read_libraries slow
read_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/$level/place/$level.odb"}]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0
proc um {value} { expr {$value / double($::dbu)} }
proc verdict {ok what} {
    puts [format "%-4s %s" [expr {$ok ? "ok" : "FAIL"}] $what]
    if {!$ok} { incr ::failures }
}
proc box_of {inst} {
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
proc overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}
proc pin_boxes {bterm} {
    set boxes {}
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
        }
    }
    return $boxes
}
# the side of an instance on which the signal pins of its master lie
proc pin_side {inst} {
    set transform [$inst getTransform]
    lassign [box_of $inst] x1 y1 x2 y2
    set sides {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
        set near [lsort -integer -index 0 [list [list [expr {$cx - $x1}] west] [list [expr {$x2 - $cx}] east] \
            [list [expr {$cy - $y1}] south] [list [expr {$y2 - $cy}] north]]]
        dict incr sides [lindex $near 0 1]
    }
    lindex [lsort -stride 2 -index 1 -integer -decreasing $sides] 0
}

set die [$block getDieArea]
set core [$block getCoreArea]
set blocks {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend blocks $inst } else { lappend cells $inst }
}
set signal_pins {}
set supply_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { lappend supply_pins $bterm } else { lappend signal_pins $bterm }
}

# routing layers and supply pins
set top_signal [lindex [split $signal_layers -] 1]
verdict [expr {$top_signal eq [dict get {trk_part Metal5 trk_top TopMetal1} $level]}] \
    "signal routing up to $top_signal"
set supply_layers [lsort -unique [concat {*}[lmap bterm $supply_pins {lmap box [pin_boxes $bterm] {lindex $box 4}}]]]
verdict [expr {$supply_layers eq [dict get {trk_part TopMetal1 trk_top TopMetal2} $level]}] \
    "supply pins on $supply_layers"

if {$level eq "trk_part"} {

    # size and utilization
    verdict [expr {abs([um [$die dx]] - $part_width) < 0.01 && abs([um [$die dy]] - $part_height) < 0.01}] \
        [format "outline %.2f x %.2f um as sized" [um [$die dx]] [um [$die dy]]]
    set cell_area 0.0
    foreach inst $cells {
        set cell_area [expr {$cell_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
    }
    set sram_area 0.0
    foreach inst $blocks {
        set sram_area [expr {$sram_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
    }
    set spare_cell_area 0.0
    foreach inst $cells {
        if {[string match spare_* [$inst getName]]} {
            set spare_cell_area [expr {$spare_cell_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
        }
    }
    set free [expr {[um [$core dx]] * [um [$core dy]] - $sram_area}]
    set utilization [expr {$cell_area / $free}]
    verdict [expr {$utilization <= 0.625}] [format "placed utilization %.1f%% with the spares, %.1f%% without (at most 62%%)" \
        [expr {100 * $utilization}] [expr {100 * ($cell_area - $spare_cell_area) / $free}]]

    # pins on the north edge
    set off [lmap bterm $signal_pins {
        if {[lindex [pin_boxes $bterm] 0 3] == [$die yMax]} continue
        $bterm getName
    }]
    verdict [expr {![llength $off]}] "[llength $signal_pins] signal pins on the north edge [lrange $off 0 3]"

    # code SRAMs along the west and east edges, pins facing in
    set west [lindex [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $blocks] 0]
    set east [lindex [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $blocks] end]
    verdict [expr {[llength $blocks] == 2}] "two code SRAMs"
    verdict [expr {[$west getOrient] eq "R90" && [pin_side $west] eq "east" && [[$west getBBox] xMin] == [$core xMin]}] \
        "[$west getName] [$west getOrient] on the west edge, pins [pin_side $west]"
    verdict [expr {[$east getOrient] eq "R270" && [pin_side $east] eq "west" && [[$east getBBox] xMax] == [$core xMax]}] \
        "[$east getName] [$east getOrient] on the east edge, pins [pin_side $east]"

    # halos
    set halo [expr {round($sram_halo * $dbu)}]
    foreach sram $blocks {
        lassign [box_of $sram] x1 y1 x2 y2
        set keep [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]]
        set inside [lmap inst $cells {if {[overlap [box_of $inst] $keep]} {$inst getName} else continue}]
        verdict [expr {![llength $inside]}] "no cell within $sram_halo um of [$sram getName] [lrange $inside 0 2]"
    }
}

if {$level eq "trk_top"} {

    # L outline
    set points [[$block getDieAreaPolygon] getPoints]
    set width [um [$die dx]]
    set height [um [$die dy]]
    set notch [list [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] [$die xMax] [$die yMax]]
    set notch_area [expr {($top_width - $notch_x) * ($top_height - $notch_y)}]
    set share [expr {$notch_area / ($width * $height)}]
    set area [expr {($width * $height - $notch_area) / 1e6}]
    verdict [expr {[llength $points] >= 6 && [lsearch $points [lrange $notch 0 1]] >= 0}] \
        "die is an L of [llength $points] corners, notched at ([format %.2f $notch_x], [format %.2f $notch_y])"
    verdict [expr {abs($width / $height - 1.2) < 0.05}] [format "aspect %.3f (about 1.2)" [expr {$width / $height}]]
    verdict [expr {abs($share - 0.15) < 0.02}] [format "notch %.1f%% of the bounding box (about 15%%)" [expr {100 * $share}]]
    puts [format "note L area %.2f mm2, %+.2f mm2 against 7.0" $area [expr {$area - 7.0}]]

    # notch keep-out
    set inside [lmap inst [$block getInsts] {if {[overlap [box_of $inst] $notch]} {$inst getName} else continue}]
    verdict [expr {![llength $inside]}] "no instance in the notch [lrange $inside 0 2]"
    set inside {}
    foreach bterm [$block getBTerms] {
        foreach box [pin_boxes $bterm] {
            if {[overlap [lrange $box 0 3] $notch]} { lappend inside [$bterm getName] }
        }
    }
    verdict [expr {![llength $inside]}] "no pin in the notch [lrange $inside 0 2]"
    set inside {}
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[overlap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $notch]} { lappend inside [$net getName] }
            }
        }
    }
    verdict [expr {![llength $inside]}] "no supply wire in the notch [lsort -unique $inside]"
    set blocked {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        lassign $notch x1 y1 x2 y2
        if {[$box xMin] <= $x1 + $dbu && [$box yMin] <= $y1 + $dbu && [$box xMax] >= $x2 && [$box yMax] >= $y2} {
            lappend blocked [[$box getTechLayer] getName]
        }
    }
    set open {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getName] ni $blocked} { lappend open [$layer getName] }
    }
    verdict [expr {![llength $open]}] "notch obstructed on every routing layer $open"
    set covered 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMin] <= [lindex $notch 0] + $dbu && [$box yMin] <= [lindex $notch 1] + $dbu} { set covered 1 }
    }
    verdict $covered "placement blockage over the notch"

    # partitions in two rows, pins facing the band, narrow channels
    foreach {name orient side} {u_part0 R0 north u_part1 R0 north u_part2 MX south u_part3 MX south} {
        set inst [$block findInst $name]
        verdict [expr {[$inst getOrient] eq $orient && [pin_side $inst] eq $side}] \
            "$name [$inst getOrient], pins [pin_side $inst]"
    }
    foreach {west east} {u_part0 u_part1 u_part2 u_part3} {
        set channel [um [expr {[[[$block findInst $east] getBBox] xMin] - [[[$block findInst $west] getBBox] xMax]}]]
        verdict [expr {$channel >= 0 && $channel <= 40}] [format "channel %s to %s %.2f um (at most 40)" $west $east $channel]
    }
    set south_row [[[$block findInst u_part0] getBBox] yMin]
    set north_row [[[$block findInst u_part2] getBBox] yMax]
    verdict [expr {$south_row == [$core yMin] && $north_row == [$core yMax]}] "rows along the south and north edges"

    # SRAMs of the east block in facing pairs
    set east_edge [[[$block findInst u_part1] getBBox] xMax]
    foreach inst $blocks {
        if {[[$inst getMaster] getName] eq "trk_part"} continue
        lassign [box_of $inst] x1 y1 x2 y2
        set facing [expr {[$inst getOrient] eq "MX" ? "north" : "south"}]
        set nearest {}
        foreach other $blocks {
            if {$other eq $inst || [[$other getMaster] getName] ne [[$inst getMaster] getName]} continue
            lassign [box_of $other] ox1 oy1 ox2 oy2
            set distance [expr {$facing eq "north" ? $oy1 - $y2 : $y1 - $oy2}]
            if {$ox1 == $x1 && $distance > 0 && ($nearest eq "" || $distance < [lindex $nearest 0])} {
                set nearest [list $distance $other]
            }
        }
        set partner [lindex $nearest 1]
        set faced [expr {$partner ne "" && [pin_side $partner] ne $facing}]
        verdict [expr {$x1 > $east_edge && $y2 < [lindex $notch 1] && [pin_side $inst] eq $facing && $faced}] \
            "[$inst getName] [$inst getOrient] in the east block, pins $facing, facing [expr {$partner eq "" ? "nothing" : [$partner getName]}]"
    }

    # pin sides
    set edges {}
    foreach bterm $signal_pins {
        lassign [lindex [pin_boxes $bterm] 0] x1 y1 x2 y2
        set name [$bterm getName]
        if {$y1 == [$die yMin]} {
            dict lappend edges south $name
        } elseif {$x1 == [$die xMin]} {
            dict lappend edges west $name
        } elseif {$y2 == [lindex $notch 1] || $x2 == [lindex $notch 0]} {
            dict lappend edges notch $name
        } else {
            dict lappend edges elsewhere $name
        }
    }
    foreach {edge patterns} {notch {smp_*} south {clk rst_n aclk_phase irq dump_* s_axi_*} west {tap_* scan_*}} {
        set wanted {}
        foreach bterm $signal_pins {
            foreach pattern $patterns {
                if {[string match $pattern [$bterm getName]]} { lappend wanted [$bterm getName] }
            }
        }
        set found [expr {[dict exists $edges $edge] ? [dict get $edges $edge] : {}}]
        verdict [expr {[lsort $wanted] eq [lsort $found]}] "[llength $found] of [llength $wanted] pins on the $edge edges"
    }
    verdict [expr {![dict exists $edges elsewhere]}] "no signal pin elsewhere"

    # supply taps
    foreach bterm $supply_pins {
        set boxes [pin_boxes $bterm]
        set on_edge [lmap box $boxes {expr {[lindex $box 0] == [$die xMin] || [lindex $box 1] == [$die yMin]}}]
        verdict [expr {[llength $boxes] == 5 && 0 ni $on_edge}] "[$bterm getName]: [llength $boxes] TopMetal2 taps on the south and west edges"
    }
}

# spare cells
# Each cluster holds spare_rows and its ties, fixed and kept from sizing.
# Inputs are tied low by the cluster's own ties, flip-flops are clocked,
# reset and chained, and nothing that a spare drives reaches the function.
# Spares that an ECO has taken (SPARES_USED) are counted apart, and gates
# that it left unused may hang on a spare tie.
set used {}
set tied_off {}
if {[info exists ::env(SPARES_USED)]} {
    foreach record $::env(SPARES_USED) {
        set file [open $record]
        set taken 0
        foreach line [split [read $file] \n] {
            if {[lindex $line 0] eq "used"} { lappend used [lindex $line 1]; incr taken }
            if {[lindex $line 0] eq "tied"} { lappend tied_off [lindex $line 1] }
        }
        close $file
        verdict [expr {$taken > 0}] "$taken spare cells taken by the ECO of $record"
    }
}
set scan_en_net [[$block findBTerm scan_en] getNet]
set compositions [list [lsort [concat {*}$spare_rows]]]
foreach kind {samples decoder} {
    if {[info exists spare_rows_$kind]} { lappend compositions [lsort [concat {*}[set spare_rows_$kind]]] }
}
set clusters [dict create]
foreach inst $cells {
    if {![regexp {^(spare_[0-9]+)_} [$inst getName] -> cluster]} continue
    dict lappend clusters $cluster $inst
}
if {$level eq "trk_part"} {
    lassign $spare_grid columns grid_rows
    set expected [expr {$columns * $grid_rows + 2}]
} else {
    lassign $spare_grid columns grid_rows
    set expected [expr {$spare_band_points + $columns * $grid_rows + 2 * [llength $spare_decoder_shares] + 4 + 1}]
}
verdict [expr {[dict size $clusters] == $expected}] "[dict size $clusters] spare clusters (planned $expected)"

# a net that only chains: scan data pins and scan-out ports, through buffers
proc chain_only {net depth} {
    if {$depth > 8} { return 0 }
    foreach bterm [$net getBTerms] {
        if {![string match scan_out* [$bterm getName]]} { return 0 }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        set master [[[$iterm getInst] getMaster] getName]
        if {$pin eq "SCD"} continue
        if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            set out [[$iterm getInst] findITerm X]
            if {$out ne "NULL" && [$out getNet] ne "NULL" && [chain_only [$out getNet] [expr {$depth + 1}]]} continue
        }
        if {[string match sg13g2_dllrq* $master] && $pin eq "D"} {
            set out [[$iterm getInst] findITerm Q]
            if {$out ne "NULL" && [$out getNet] ne "NULL" && [chain_only [$out getNet] [expr {$depth + 1}]]} continue
        }
        return 0
    }
    return 1
}

# the net ahead of the buffers and inverter pairs that drive a net
proc root_net {net} {
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [$net getFirstOutput]
        set master [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
        if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} { return [expr {$inverted ? "NULL" : $net}] }
        if {[string match sg13g2_inv* $master]} { set inverted [expr {!$inverted}] }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return NULL
}

set faults [dict create]
set spare_count 0
set spare_area 0.0
set regions [dict create]
dict for {cluster members} $clusters {
    set names [lmap inst $members {[$inst getMaster] getName}]
    set logic [lsort [lsearch -all -inline -not $names sg13g2_tielo]]
    if {$logic ni $compositions} { dict lappend faults composition $cluster }
    set box [box_of [lindex $members 0]]
    if {$level eq "trk_part"} {
        set region [expr {[lindex $box 1] > [$core yMax] - round(($spare_edge_inset + 10) * $dbu) ? "pin edge" : "core"}]
    } else {
        set region [expr {[lindex $box 0] > [[[$block findInst u_part1] getBBox] xMax] ? "east block" : "band"}]
    }
    dict incr regions $region
    foreach inst $members {
        set name [$inst getName]
        incr spare_count
        set spare_area [expr {$spare_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
        if {$name in $used} continue
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { dict lappend faults "not fixed" $name }
        if {![$inst isDoNotTouch]} { dict lappend faults "not kept" $name }
        set master [$inst getMaster]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
            set net [$iterm getNet]
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isOutputSignal]} {
                if {[$master getName] eq "sg13g2_tielo"} {
                    if {$net eq "NULL"} { dict lappend faults "open tie" $name; continue }
                    foreach load [$net getITerms] {
                        if {[$load isOutputSignal]} continue
                        set load_name [[$load getInst] getName]
                        if {$load_name in $tied_off} continue
                        if {![string match ${cluster}_* $load_name] || $load_name in $used} {
                            dict lappend faults "tie drives outside its cluster" $name
                        }
                    }
                    if {[$net getITermCount] > 9} { dict lappend faults "tie over 8 loads" $name }
                } elseif {[$master isSequential]} {
                    if {$net eq "NULL" || ![chain_only $net 0]} { dict lappend faults "flop output leaves the chains" $name }
                } elseif {$net ne "NULL"} {
                    dict lappend faults "output connected" $name
                }
                continue
            }
            if {$net eq "NULL"} { dict lappend faults "open input" $name/$pin; continue }
            switch $pin {
                SCE { if {[root_net $net] ne $scan_en_net} { dict lappend faults "scan enable" $name } }
                CLK - RESET_B - SCD {}
                default {
                    set driver [$net getFirstOutput]
                    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "sg13g2_tielo" ||
                            ![string match ${cluster}_tie* [[$driver getInst] getName]]} {
                        dict lappend faults "input not tied in its cluster" $name/$pin
                    }
                }
            }
        }
    }
}
verdict [expr {[dict size $faults] == 0}] "spare cells fixed, kept, tied and unused [dict map {k v} $faults {lrange $v 0 2}]"
puts [format "note spares %d cells, %.1f um2, clusters by region %s" $spare_count $spare_area $regions]

if {$failures} {
    puts "floorplan check: $failures failed"
    exit 1
}
puts "floorplan check: all passed"
