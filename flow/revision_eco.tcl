source flow/common.tcl
source flow/settings/$level.tcl
source flow/scenes.tcl
set clock_tree_built 1
open_scenes start eco
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# cells and places of the frozen layout, to show below that none moved
set start [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}

remove_fillers
global_route -start_incremental

# the plan of scripts/eco_cones.py
set plan [open $::env(PLAN)]
set added {}
set owners [dict create]
set flops [dict create]
set touched_names {}
foreach line [split [read $plan] \n] {
    if {$line eq ""} continue
    set fields [split $line \t]
    set fields [lassign $fields kind]
    switch $kind {
        net {
            odb::dbNet_create $block [lindex $fields 0]
        }
        cell {
            lassign $fields name master owner
            set inst [odb::dbInst_create $block [$db findMaster $master] $name]
            if {$inst eq "NULL"} { error "eco: cell $name ($master) not made" }
            lappend added $inst
            dict set owners $name $owner
        }
        connect {
            lassign $fields name pin net
            [[$block findInst $name] findITerm $pin] connect [$block findNet $net]
        }
        rewire {
            lassign $fields name pin net
            set iterm [[$block findInst $name] findITerm $pin]
            lappend touched_names [[$iterm getNet] getName]
            $iterm disconnect
            $iterm connect [$block findNet $net]
        }
        flop {
            dict set flops [lindex $fields 0] [lrange $fields 1 end]
        }
        default {
            error "eco: unparsed plan line: $line"
        }
    }
}
close $plan
set new_names [dict create]
foreach inst $added { dict set new_names [$inst getName] 1 }

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each new cell starts at the mean place of the cells of the layout that
# share its nets, and else at that of its new neighbours.
proc place_new_cells {added new_names places} {
    for {set pass 0} {$pass < 6} {incr pass} {
        foreach inst $added {
            set name [$inst getName]
            if {[dict exists $places $name]} continue
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial]} continue
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    set other_name [$neighbour getName]
                    if {$other_name eq $name} continue
                    if {[dict exists $new_names $other_name]} {
                        if {![dict exists $places $other_name]} continue
                        lassign [dict get $places $other_name] x y
                    } else {
                        lassign [centre $neighbour] x y
                    }
                    lappend xs $x
                    lappend ys $y
                }
            }
            if {[llength $xs]} {
                dict set places $name [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
            }
        }
    }
    return $places
}
set places [place_new_cells $added $new_names [dict create]]

# A new flop takes its clock leaf, reset and scan enable each from the
# nearest flop of its clock and reset whose net of that pin has room for one
# more load under the cells' fanout limit of 8. It stands beside the flop of
# its clock leaf and enters that flop's chain just ahead of it.
proc loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}
proc nearest {block siblings x y pin} {
    set best ""
    set best_distance 0
    foreach sibling $siblings {
        set inst [$block findInst $sibling]
        if {[loads [[$inst findITerm $pin] getNet]] >= 8} continue
        lassign [centre $inst] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "eco: no flop of the same clock and reset has room on its $pin net" }
    return [list $best $best_distance]
}
# A new register takes the nearest free spare flop of its clock and reset
# instead, where there is one: it is a sink of the clock tree and a link of
# a chain already, so that only its data pins are wired. Its own cell of the
# plan goes.
proc root_net {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv|dlygate)} [[[$driver getInst] getMaster] getName]]} {
            return [$net getName]
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return [$net getName]
}
proc domain {inst} {
    list [root_net [[$inst findITerm CLK] getNet]] [root_net [[$inst findITerm RESET_B] getNet]]
}
set spare_flops {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    set d [[$inst findITerm D] getNet]
    if {$d eq "NULL" || [$d getFirstOutput] eq "NULL"} continue
    if {[[[[$d getFirstOutput] getInst] getMaster] getName] ne "sg13g2_tielo"} continue
    lappend spare_flops $inst
}
proc nearest_spare {block siblings x y} {
    global spare_flops
    set want [domain [$block findInst [lindex $siblings 0]]]
    set best ""
    set best_distance 0
    foreach spare $spare_flops {
        if {[domain $spare] ne $want} continue
        lassign [centre $spare] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $spare
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}
set spares_taken {}
set taken_for [dict create]
foreach name [dict keys $flops] {
    if {![dict exists $places $name]} { error "eco: no place for $name" }
    lassign [dict get $places $name] x y
    lassign [nearest_spare $block [dict get $flops $name] $x $y] spare distance
    if {$spare eq ""} continue
    set spare_flops [lsearch -all -inline -not -exact $spare_flops $spare]
    set flop [$block findInst $name]
    $spare setDoNotTouch 0
    set data [$spare findITerm D]
    set tie [$data getNet]
    lappend touched_names [$tie getName]
    $tie setDoNotTouch 0
    $data disconnect
    $tie setDoNotTouch 1
    $data connect [[$flop findITerm D] getNet]
    set output [[$flop findITerm Q] getNet]
    set chain [[$spare findITerm Q] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $flop} continue
        $iterm disconnect
        $iterm connect $chain
    }
    lappend touched_names [$chain getName]
    odb::dbInst_destroy $flop
    odb::dbNet_destroy $output
    set added [lsearch -all -inline -not -exact $added $flop]
    dict unset new_names $name
    dict unset flops $name
    dict set taken_for $name [$spare getName]
    lappend spares_taken [list [$spare getName] $name [expr {double($distance) / $dbu}]]
    puts [format "eco: %s takes %s, %.1f um from its logic" $name [$spare getName] [expr {double($distance) / $dbu}]]
}

set inserted [dict create]
set flop_places [dict create]
dict for {name siblings} $flops {
    if {![dict exists $places $name]} { error "eco: no place for $name" }
    lassign [dict get $places $name] x y
    set flop [$block findInst $name]
    lassign [nearest $block $siblings $x $y CLK] leaf leaf_distance
    set next $leaf
    foreach pin {CLK RESET_B SCE} {
        set from [lindex [nearest $block $siblings $x $y $pin] 0]
        [$flop findITerm $pin] connect [[$from findITerm $pin] getNet]
    }
    lappend touched_names [[[$next findITerm SCD] getNet] getName]
    [$flop findITerm SCD] connect [[$next findITerm SCD] getNet]
    [$next findITerm SCD] disconnect
    [$next findITerm SCD] connect [[$flop findITerm Q] getNet]
    dict lappend inserted [$next getName] $name
    dict set owners $name [$leaf getName]
    dict set flop_places $name [centre $leaf]
    puts [format "eco: %s clocked from %s, ahead of %s, %.1f um from its logic" $name \
        [[[$flop findITerm CLK] getNet] getName] [$leaf getName] [expr {double($leaf_distance) / $dbu}]]
}

# The new flops stand beside their neighbours, on their clock leaf, and the
# other new cells are placed again around them.
set places [place_new_cells $added $new_names $flop_places]

# New cells join the placement group of the register that they serve.
foreach inst $added {
    set owner [dict get $owners [$inst getName]]
    if {[dict exists $taken_for $owner]} { set owner [dict get $taken_for $owner] }
    if {[dict exists $owners $owner] && [dict get $owners $owner] ne $owner} {
        set owner [dict get $owners $owner]
    }
    set group [[$block findInst $owner] getGroup]
    if {$group ne "NULL"} { $group addInst $inst }
}

# Logic that nothing reads any more goes, a level at a time.
set removed {}
set swept 1
while {$swept} {
    set swept 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} continue
        if {[regexp {^sg13g2_(s?df|dl|tie|s?lgcp)} [$master getName]]} continue
        if {[string match spare_* [$inst getName]]} continue
        set outputs 0
        set read 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            incr outputs
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            if {[llength [$net getBTerms]]} { set read 1 }
            foreach other [$net getITerms] {
                if {[$other isInputSignal] && [[[$other getInst] getMaster] getName] ne "sg13g2_antennanp"} { set read 1 }
            }
        }
        if {$outputs == 0 || $read} continue
        lappend removed [$inst getName]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { lappend touched_names [$net getName] }
        }
        odb::dbInst_destroy $inst
        set swept 1
    }
}

# diodes left on nets without a driver, then nets without pins; the diodes
# are reported apart, since they are no logic cells
set diodes {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set driven [llength [$net getBTerms]]
    set others 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driven 1 }
        if {[[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} { incr others }
    }
    if {$driven} continue
    if {$others} { error "eco: net [$net getName] has loads and no driver" }
    foreach iterm [$net getITerms] {
        lappend diodes [[$iterm getInst] getName]
        odb::dbInst_destroy [$iterm getInst]
    }
}
set empty 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr empty
    }
}
puts "eco: [llength $added] cells added, [llength $removed] removed, [llength $diodes] diodes removed, $empty empty nets removed"

# Only the new cells are placed: every cell of the layout is locked and gets
# its own status back afterwards.
foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]]} { $inst setPlacementStatus LOCKED }
}
foreach inst $added {
    lassign [dict get $places [$inst getName]] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}
# A new gate drives loads that stand far from it through a buffer beside it:
# in the 32-channel top a size-1 NAND4 drove one load 597 um away with a
# slew of 2.512 ns at the slow corner, over the cells' limit of 2.507 ns,
# where the plan places a gate between inputs and loads that lie far apart.
set far_limit [expr {300 * $dbu}]
set far_buffers 0
foreach inst $added {
    if {[[$inst getMaster] isSequential]} continue
    lassign [dict get $places [$inst getName]] x y
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set far 0
        foreach other [$net getITerms] {
            if {![$other isInputSignal]} continue
            set load [$other getInst]
            if {[dict exists $places [$load getName]]} {
                lassign [dict get $places [$load getName]] lx ly
            } else {
                lassign [centre $load] lx ly
            }
            set far [expr {max($far, abs($lx - $x) + abs($ly - $y))}]
        }
        if {$far <= $far_limit} continue
        set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -net [$net getName] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name eco_long_buf -net_name eco_long_net]
        set buffer [$block findInst [get_full_name $buffer]]
        $buffer setPlacementStatus PLACED
        lappend added $buffer
        dict set new_names [$buffer getName] 1
        dict set places [$buffer getName] [list $x $y]
        set group [$inst getGroup]
        if {$group ne "NULL"} { $group addInst $buffer }
        incr far_buffers
        puts [format "eco: %s drives a load %.0f um away through %s" [$inst getName] \
            [expr {double($far) / $dbu}] [$buffer getName]]
    }
}
detailed_placement
dict for {name cell} $start {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    lassign $cell master x y status
    if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne [list $x $y]} {
        error "eco: $name moved or changed"
    }
    $inst setPlacementStatus $status
}
check_placement
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect

# Nets with a new, removed or rewired pin lose their wires and are routed
# again from the updated guides.
set touched [dict create]
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
# a net that lost a pin still has wire to where the pin was
foreach name $touched_names {
    set net [$block findNet $name]
    if {$net ne "NULL"} { dict set touched $name $net }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental

# Detailed routing and antenna repair as in the routing stage, whose script
# is revision A's and stays as it is.
lassign [split [route_layers] -] bottom top
set route_options [list -output_drc $stage/drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
    -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_options
set antennas [check_antennas -report_file $stage/antenna.rpt]
for {set round 1} {$round <= 3 && $antennas > 0} {incr round} {
    repair_antennas sg13g2_antennanp -ratio_margin 10
    detailed_route {*}$route_options
    set antennas [check_antennas -report_file $stage/antenna.rpt]
}
set markers [count_markers $stage/drc.rpt]
if {$markers > 0 || $antennas > 0} {
    write_db $stage/$level.unfinished.odb
    error "eco: routing left $markers markers and $antennas antenna violations"
}

# the chains of the frozen layout, with each new flop ahead of its neighbour
set in [open $::env(START_CHAINS)]
set out [open $::env(CHAINS) w]
set chain_lines {}
set flop_count 0
foreach line [split [read $in] \n] {
    if {$line eq ""} continue
    set words [split $line " "]
    if {[lindex $words 0] eq "flop"} {
        set escaped [string map [list {[} {\[} {]} {\]}] [lindex $words 1]]
        if {[dict exists $inserted $escaped]} {
            foreach name [dict get $inserted $escaped] {
                lappend chain_lines [lreplace $words 1 1 [string map [list "\\" ""] $name]]
                incr flop_count
            }
        }
    }
    lappend chain_lines $words
    if {[lindex $words 0] eq "end"} {
        foreach words $chain_lines {
            if {[lindex $words 0] eq "chain"} {
                set words [lreplace $words 5 5 [expr {[lindex $words 5] + $flop_count}]]
                set words [lreplace $words 9 9 [expr {[lindex $words 9] + $flop_count}]]
            }
            puts $out [join $words " "]
        }
        set chain_lines {}
        set flop_count 0
    } elseif {[lindex $words 0] eq "level"} {
        puts $out [join $words " "]
        set chain_lines {}
    }
}
close $in
close $out
if {[tcl::mathop::+ 0 {*}[lmap {key names} $inserted {llength $names}]] != [dict size $flops]} {
    error "eco: not every new flop was written to the chains"
}

save_stage eco

set report [open $stage/eco.rpt w]
puts $report "cells_added [llength $added]"
puts $report "cells_removed [llength $removed]"
puts $report "diodes_removed [llength $diodes]"
puts $report "nets_rerouted [dict size $touched]"
foreach inst $added { puts $report "added [$inst getName] [[$inst getMaster] getName]" }
foreach taken $spares_taken { puts $report [format "used %s %s %.1f" {*}$taken] }
foreach name $removed { puts $report "removed $name" }
foreach name $diodes { puts $report "removed_diode $name" }
foreach name [lsort [dict keys $touched]] { puts $report "rerouted $name" }
close $report

extract_scenes
report_scenes $stage/scenes.rpt
report_stage $stage [list eco_cells_added [llength $added] eco_cells_removed [llength $removed] \
    eco_rerouted_nets [dict size $touched] router_markers $markers antenna_violations $antennas]
