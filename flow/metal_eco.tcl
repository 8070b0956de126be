source flow/common.tcl
source flow/settings/$level.tcl
source flow/scenes.tcl
set clock_tree_built 1
open_scenes start eco
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# every cell of the start, fill included, to show below that the base layers
# stand as they were
set start [dict create]
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

# the plan of scripts/eco_cones.py, in the spares' kinds
set plan [open $::env(PLAN)]
set planned [dict create]
set pins [dict create]
set rewires {}
set flops [dict create]
set new_nets {}
foreach line [split [read $plan] \n] {
    if {$line eq ""} continue
    set fields [lassign [split $line \t] kind]
    switch $kind {
        net { lappend new_nets [lindex $fields 0] }
        cell { dict set planned [lindex $fields 0] [lindex $fields 1] }
        connect { dict lappend pins [lindex $fields 0] [lrange $fields 1 2] }
        rewire { lappend rewires $fields }
        flop { dict set flops [lindex $fields 0] [lrange $fields 1 end] }
        default { error "metal eco: unparsed plan line: $line" }
    }
}
close $plan
foreach name $new_nets { odb::dbNet_create $block $name }

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# free spares
# A spare is free while its inputs hang on its cluster's ties and its output
# is open; a flip-flop's output is the chain alone.
proc tied_low {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 0 }
    set driver [$net getFirstOutput]
    expr {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "sg13g2_tielo"}
}
set free [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_[0-9]+_[0-9]+_} [$inst getName]]} continue
    set master [$inst getMaster]
    set open 1
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && $pin ni {CLK RESET_B SCE SCD} && ![tied_low $iterm]} { set open 0 }
        if {[$iterm isOutputSignal] && ![$master isSequential] && [$iterm getNet] ne "NULL"} { set open 0 }
    }
    if {$open} { dict lappend free [$master getName] $inst }
}

# the layout's cells and the planned cells on a net of the plan
proc net_members {name} {
    global block pins rewires
    set members {}
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] { lappend members [list layout [$iterm getInst]] }
    }
    dict for {cell connections} $pins {
        foreach connection $connections {
            if {[lindex $connection 1] eq $name} { lappend members [list planned $cell] }
        }
    }
    foreach rewire $rewires {
        if {[lindex $rewire 2] eq $name} { lappend members [list layout [$block findInst [lindex $rewire 0]]] }
    }
    return $members
}
# the clock root and reset root of a flip-flop, through the tree's buffers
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
proc take_nearest {master x y {want ""}} {
    global free
    set best ""
    set best_distance 0
    foreach spare [expr {[dict exists $free $master] ? [dict get $free $master] : {}}] {
        if {$want ne "" && [domain $spare] ne $want} continue
        lassign [centre $spare] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $spare
            set best_distance $distance
        }
    }
    if {$best eq "" && [string match sg13g2_sdfrbp_* $master]} {
        return [take_nearest sg13g2_sdfrbpq_1 $x $y $want]
    }
    if {$best eq ""} { error "metal eco: no free spare $master left" }
    dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
    return [list $best $best_distance]
}

# New registers take spare flip-flops of their clock and reset first, each
# near the logic of its D pin, which the decode of a register write makes
# long. The gates then take spares one at a time, each the nearest free one
# of its kind to the layout cells and the spares already taken on its nets,
# so that a chain of new gates stays together.
proc d_aim {cell} {
    global pins
    set xs {}
    set ys {}
    set own {}
    foreach connection [dict get $pins $cell] {
        if {[lindex $connection 0] eq "Q"} { lappend own [lindex $connection 1] }
    }
    foreach connection [dict get $pins $cell] {
        lassign $connection pin net
        if {$pin ni {D Q}} continue
        set frontier [list $net]
        set seen {}
        for {set depth 0} {$depth < 6 && [llength $frontier]} {incr depth} {
            set next {}
            foreach name $frontier {
                if {$name in $seen} continue
                lappend seen $name
                # a net of the layout counts by its driver, not by its
                # loads, which the write data spreads over the whole die
                set net [$::block findNet $name]
                if {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
                    lassign [centre [[$net getFirstOutput] getInst]] x y
                    lappend xs $x
                    lappend ys $y
                }
                foreach member [net_members $name] {
                    lassign $member kind other
                    if {$kind eq "planned" && $other ne $cell} {
                        foreach input [dict get $pins $other] {
                            if {[lindex $input 0] ni {X Y}} { lappend next [lindex $input 1] }
                        }
                    }
                }
            }
            set frontier $next
        }
    }
    if {![llength $xs]} { return "" }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}
# A gate that takes over the loads of a net of the layout, as a splice's
# exclusive-or does, aims at that net's driver, which drove them before.
set takes_over [dict create]
foreach rewire $rewires {
    lassign $rewire name pin net
    set iterm [[$block findInst $name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    dict set takes_over $net [[$iterm getNet] getName]
}
# the net of a planned cell's output pin
proc output_net {cell} {
    foreach connection [dict get $::pins $cell] {
        if {[lindex $connection 0] in {X Y Q}} { return [lindex $connection 1] }
    }
    return ""
}
# the planned cells that read a net
proc planned_loads {name} {
    set loads {}
    dict for {cell connections} $::pins {
        foreach connection $connections {
            if {[lindex $connection 1] eq $name && [lindex $connection 0] ni {X Y Q}} { lappend loads $cell }
        }
    }
    return [lsort -unique $loads]
}
# A register whose output a splice's gate reads aims at the registers that
# the splice takes over, not at its write logic: its output then sets the
# sample path in every cycle, while its own input is a register write with
# the cycle to spare. Aimed at its write decode, the 32-channel top's L5
# register took a spare 400 um from the sample registers and missed setup
# by 0.25 ns.
proc splice_aim {cell} {
    global pins takes_over block
    set xs {}
    set ys {}
    foreach connection [dict get $pins $cell] {
        lassign $connection pin net
        if {$pin ne "Q"} continue
        foreach load [planned_loads $net] {
            set out [output_net $load]
            if {$out eq "" || ![dict exists $takes_over $out]} continue
            set old [$block findNet [dict get $takes_over $out]]
            if {$old eq "NULL" || [$old getFirstOutput] eq "NULL"} continue
            lassign [centre [[$old getFirstOutput] getInst]] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} { return "" }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}
set taken [dict create]
dict for {name siblings} $flops {
    set place [splice_aim $name]
    if {$place eq ""} { set place [d_aim $name] }
    if {$place eq ""} { error "metal eco: no aim for $name" }
    lassign $place x y
    set want [domain [$block findInst [lindex $siblings 0]]]
    dict set taken $name [take_nearest [dict get $planned $name] $x $y $want]
    puts [format "metal eco: %s aims at %.1f %.1f, takes %s" $name [expr {$x / double($dbu)}] \
        [expr {$y / double($dbu)}] [[lindex [dict get $taken $name] 0] getName]]
}
proc known_aim {cell} {
    global pins taken takes_over block
    foreach connection [dict get $pins $cell] {
        lassign $connection pin net
        if {$pin ni {X Y} || ![dict exists $takes_over $net]} continue
        set old [$block findNet [dict get $takes_over $net]]
        foreach input [dict get $pins $cell] {
            if {[lindex $input 1] eq [$old getName] && [$old getFirstOutput] ne "NULL"} {
                return [centre [[$old getFirstOutput] getInst]]
            }
        }
    }
    set xs {}
    set ys {}
    foreach connection [dict get $pins $cell] {
        foreach member [net_members [lindex $connection 1]] {
            lassign $member kind other
            if {$kind eq "planned"} {
                if {$other eq $cell || ![dict exists $taken $other]} continue
                lassign [centre [lindex [dict get $taken $other] 0]] x y
            } else {
                lassign [centre $other] x y
            }
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} { return "" }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}
set waiting [lmap cell [dict keys $planned] {expr {[dict exists $taken $cell] ? [continue] : $cell}}]
while {[llength $waiting]} {
    set chosen ""
    foreach cell $waiting {
        set place [known_aim $cell]
        if {$place ne ""} {
            set chosen $cell
            break
        }
    }
    if {$chosen eq ""} { error "metal eco: no aim for [lindex $waiting 0]" }
    lassign $place x y
    dict set taken $chosen [take_nearest [dict get $planned $chosen] $x $y]
    set waiting [lsearch -all -inline -not -exact $waiting $chosen]
}

# The gates are taken one at a time, each near the cells known so far, so a
# chain can run back and forth between clusters: on one base the 32-channel
# write decode ran nine gates through eight clusters, some 3 mm of wire, and
# missed setup by 2.7 ns. So each gate then moves, in turns until none does,
# to the free spare of its kind that gives its nets the least half-perimeter,
# a net of the layout counted by its driver as above.
proc net_points {name cell} {
    global block taken rewires pins
    set points {}
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
        lappend points [centre [[$net getFirstOutput] getInst]]
    }
    dict for {other connections} $pins {
        if {$other eq $cell || ![dict exists $taken $other]} continue
        if {[lsearch -exact -index 1 $connections $name] >= 0} {
            lappend points [centre [lindex [dict get $taken $other] 0]]
        }
    }
    foreach rewire $rewires {
        if {[lindex $rewire 2] eq $name} { lappend points [centre [$block findInst [lindex $rewire 0]]] }
    }
    return $points
}
proc wire_length {nets x y} {
    set length 0
    foreach points $nets {
        set xs [list $x]
        set ys [list $y]
        foreach point $points {
            lappend xs [lindex $point 0]
            lappend ys [lindex $point 1]
        }
        incr length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                           [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    }
    return $length
}
set moves 0
for {set turn 1} {$turn <= 20} {incr turn} {
    set moved 0
    foreach cell [dict keys $planned] {
        if {[dict exists $flops $cell]} continue
        set nets [lmap connection [dict get $pins $cell] {net_points [lindex $connection 1] $cell}]
        set master [dict get $planned $cell]
        set spare [lindex [dict get $taken $cell] 0]
        set best $spare
        set best_length [wire_length $nets {*}[centre $spare]]
        foreach other [expr {[dict exists $free $master] ? [dict get $free $master] : {}}] {
            set length [wire_length $nets {*}[centre $other]]
            if {$length < $best_length} {
                set best $other
                set best_length $length
            }
        }
        if {$best eq $spare} continue
        dict set free $master [linsert [lsearch -all -inline -not -exact [dict get $free $master] $best] end $spare]
        set xs {}
        set ys {}
        foreach point [concat {*}$nets] {
            lappend xs [lindex $point 0]
            lappend ys [lindex $point 1]
        }
        lassign [centre $best] bx by
        set aim_distance [expr {abs($bx - [tcl::mathop::+ {*}$xs] / [llength $xs]) +
                                abs($by - [tcl::mathop::+ {*}$ys] / [llength $ys])}]
        dict set taken $cell [list $best $aim_distance]
        incr moved
    }
    incr moves $moved
    if {!$moved} break
}
puts "metal eco: gates moved $moves times in $turn turns"

# A new register whose output a splice reads keeps on that output only the
# loads within far_load um of it; the others, its write and read logic,
# hang on the nearest free spare buffer, so that the spare flip-flop, of
# the smallest size, drives the sample path over a short net.
set far_load 200.0
set far_buffers 0
dict for {name siblings} $flops {
    if {[splice_aim $name] eq ""} continue
    set flop [lindex [dict get $taken $name] 0]
    lassign [centre $flop] fx fy
    set q ""
    foreach connection [dict get $pins $name] {
        if {[lindex $connection 0] eq "Q"} { set q [lindex $connection 1] }
    }
    set far {}
    foreach load [planned_loads $q] {
        lassign [centre [lindex [dict get $taken $load] 0]] x y
        if {abs($x - $fx) + abs($y - $fy) > $far_load * $dbu} { lappend far [list planned $load] }
    }
    foreach rewire $rewires {
        lassign $rewire load pin net
        if {$net ne $q} continue
        lassign [centre [$block findInst $load]] x y
        if {abs($x - $fx) + abs($y - $fy) > $far_load * $dbu} { lappend far [list layout $rewire] }
    }
    if {![llength $far]} continue
    set buffer eco_far_buffer_$far_buffers
    set branch eco_far_net_$far_buffers
    incr far_buffers
    odb::dbNet_create $block $branch
    dict set pins $buffer [list [list A $q] [list X $branch]]
    dict set planned $buffer sg13g2_buf_2
    dict set taken $buffer [take_nearest sg13g2_buf_2 $fx $fy]
    foreach member $far {
        lassign $member kind what
        if {$kind eq "planned"} {
            dict set pins $what [lmap connection [dict get $pins $what] {
                expr {[lindex $connection 1] eq $q && [lindex $connection 0] ni {X Y Q} ?
                      [list [lindex $connection 0] $branch] : $connection}
            }]
        } else {
            set index [lsearch -exact $rewires $what]
            lset rewires $index [list [lindex $what 0] [lindex $what 1] $branch]
        }
    }
    puts "metal eco: [llength $far] loads of $name hang on [[lindex [dict get $taken $buffer] 0] getName]"
}

# wiring
# A taken spare leaves its ties. A new register's output is the spare's
# chain net, which its new loads join.
set touched [dict create]
proc touch {net} {
    if {$net ne "NULL" && ![$net isSpecial]} { dict set ::touched [$net getName] $net }
}
set net_of [dict create]
dict for {cell choice} $taken {
    set spare [lindex $choice 0]
    if {[$spare isDoNotTouch]} { $spare setDoNotTouch 0 }
    if {[[$spare getMaster] isSequential]} {
        foreach connection [dict get $pins $cell] {
            lassign $connection pin net
            if {$pin eq "Q"} { dict set net_of $net [[$spare findITerm Q] getNet] }
        }
    }
}
proc resolve {name} {
    if {[dict exists $::net_of $name]} { return [dict get $::net_of $name] }
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "metal eco: no net $name" }
    return $net
}
proc reconnect {iterm net} {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    if {$kept} { $inst setDoNotTouch 0 }
    set old [$iterm getNet]
    touch $old
    if {$old ne "NULL"} {
        set held [$old isDoNotTouch]
        if {$held} { $old setDoNotTouch 0 }
        $iterm disconnect
        if {$held} { $old setDoNotTouch 1 }
    }
    set held [$net isDoNotTouch]
    if {$held} { $net setDoNotTouch 0 }
    $iterm connect $net
    if {$held} { $net setDoNotTouch 1 }
    if {$kept} { $inst setDoNotTouch 1 }
    touch $net
}
dict for {cell choice} $taken {
    set spare [lindex $choice 0]
    foreach connection [dict get $pins $cell] {
        lassign $connection pin name
        if {[[$spare getMaster] isSequential] && $pin eq "Q"} continue
        reconnect [$spare findITerm $pin] [resolve $name]
    }
}
foreach rewire $rewires {
    lassign $rewire name pin net
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "metal eco: no cell $name to rewire" }
    reconnect [$inst findITerm $pin] [resolve $net]
}
foreach name $new_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
}

# Gates that nothing reads any more stay in place with their inputs tied to
# the nearest tie that has room, a level at a time. Their outputs keep their
# nets.
proc loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} { incr count }
    }
    expr {$count + [llength [$net getBTerms]]}
}
proc nearest_tie {x y} {
    global block
    set best ""
    set best_distance 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_tielo" || ![string match spare_* [$inst getName]]} continue
        set net [[$inst findITerm L_LO] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] > 8} continue
        lassign [centre $inst] tx ty
        set distance [expr {abs($tx - $x) + abs($ty - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "metal eco: no tie with room left" }
    return $best
}
set tied {}
set sweep 1
while {$sweep} {
    set sweep 0
    set drivers [dict create]
    dict for {name net} $touched {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} { dict set drivers [[$driver getInst] getName] [$driver getInst] }
    }
    foreach inst [dict values $drivers] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [$master isSequential]} continue
        if {[regexp {^sg13g2_(tie|antenna|fill|decap|s?lgcp|dl(?!ygate))} [$master getName]]} continue
        if {[string match spare_* [$inst getName]] || [$inst getName] in $tied} continue
        set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
        if {![llength $outputs]} continue
        set read 0
        foreach iterm $outputs {
            if {[$iterm getNet] ne "NULL" && [loads [$iterm getNet]] > 0} { set read 1 }
        }
        if {$read} continue
        lassign [centre $inst] x y
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
            reconnect $iterm [nearest_tie $x $y]
        }
        lappend tied [$inst getName]
        set sweep 1
    }
}

# the base stands as it was: no cell added, removed, moved or resized
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $start $name] || [dict get $start $name] ne $now} { lappend changed $name }
}
if {[llength $changed] || [llength [$block getInsts]] != [dict size $start]} {
    error "metal eco: cells changed in the base: [lrange $changed 0 4]"
}
puts "metal eco: [dict size $taken] spares taken, [llength $tied] gates tied off, [dict size $touched] nets touched"

# routing of the touched nets alone
# Antennas are mended by the router and by metal bridges, never by diodes,
# which would add cells.
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
lassign [split [route_layers] -] bottom top
set route_options [list -output_drc $stage/drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
    -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_options
set antennas [check_antennas -report_file $stage/antenna.rpt]
for {set round 1} {$round <= 3 && $antennas > 0} {incr round} {
    repair_antennas -jumper_only
    detailed_route {*}$route_options
    set antennas [check_antennas -report_file $stage/antenna.rpt]
}
set markers [count_markers $stage/drc.rpt]
if {[llength [$block getInsts]] != [dict size $start]} { error "metal eco: the router added cells" }
if {$markers > 0 || $antennas > 0} {
    write_db $stage/$level.unfinished.odb
    error "metal eco: routing left $markers markers and $antennas antenna violations"
}

save_stage eco

set report [open $stage/eco.rpt w]
puts $report "cells_added 0"
puts $report "cells_removed 0"
puts $report "nets_rerouted [dict size $touched]"
dict for {cell choice} $taken {
    lassign $choice spare distance
    puts $report [format "used %s %s %s %.1f" [$spare getName] $cell [[$spare getMaster] getName] [expr {double($distance) / $dbu}]]
}
foreach name $tied { puts $report "tied $name" }
foreach name [lsort [dict keys $touched]] { puts $report "rerouted $name" }
close $report

extract_scenes
report_scenes $stage/scenes.rpt
report_stage $stage [list eco_spares_taken [dict size $taken] eco_gates_tied [llength $tied] \
    eco_rerouted_nets [dict size $touched] router_markers $markers antenna_violations $antennas]
