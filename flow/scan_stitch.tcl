source flow/common.tcl
source flow/settings/$level.tcl
open_stage global_place

set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]
set chain_count [dict get {trk_part 3 trk_top 4} $level]
set chain_limit 3000

# A branch starts at a clock port, at a clock multiplexer and, at the top, at a
# clock gate. The lane gates of the partition are traced through: they are open
# in shift and the tree balances them with clk, so they need no lockups.
set gates_split [expr {$level eq "trk_top"}]

proc clock_branch {iterm} {
    global gates_split
    set net [$iterm getNet]
    set edge rise
    while {1} {
        if {$net eq "NULL"} { error "scan stitch: open clock on [[$iterm getInst] getName]" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $edge] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { error "scan stitch: clock net [$net getName] has no driver" }
        set inst [$driver getInst]
        switch -glob [[$inst getMaster] getName] {
            sg13g2_buf_* - sg13g2_dlygate* {
                set net [[$inst findITerm A] getNet]
            }
            sg13g2_inv_* {
                set net [[$inst findITerm A] getNet]
                set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
            }
            sg13g2_mux2_* {
                return [list [$inst getName] $edge]
            }
            sg13g2_slgcp_* - sg13g2_lgcp_* {
                if {$gates_split} { return [list [$inst getName] $edge] }
                set net [[$inst findITerm CLK] getNet]
            }
            default {
                error "scan stitch: [$inst getName] ([[$inst getMaster] getName]) on a clock path"
            }
        }
    }
}

# scan flops
set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_df* $master]} { error "scan stitch: [$inst getName] is no scan flop" }
    if {![string match sg13g2_sdf* $master]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [clock_branch [$inst findITerm CLK]] branch edge
    dict set flops [$inst getName] [list $inst $x $y $branch $edge]
}
set total [dict size $flops]
if {$total > $chain_count * $chain_limit} {
    error "scan stitch: $total flops do not fit $chain_count chains of $chain_limit"
}

# units
# The two stages of a synchronizer stay together, first stage first, so that
# no chain ends on a first stage and no lockup follows one.
set units {}
set paired {}
dict for {name flop} $flops {
    if {![regexp {^(.*_sync\.)stage\$} $name -> prefix]} continue
    set second {}
    foreach key [dict keys $flops] {
        if {[string first "${prefix}q\$" $key] == 0} { lappend second $key }
    }
    if {[llength $second] != 1} { error "scan stitch: no single second stage for $name" }
    set second [lindex $second 0]
    if {[lindex $flop 3] ne [lindex [dict get $flops $second] 3]} {
        error "scan stitch: the stages of $name are on different branches"
    }
    lappend units [list [lindex $flop 1] [lindex $flop 2] [list $name $second]]
    lappend paired $name $second
}
dict for {name flop} $flops {
    if {$name in $paired} continue
    lappend units [list [lindex $flop 1] [lindex $flop 2] [list $name]]
}

# Units in columns, down the first and up the next. The column count balances
# the wire along the columns against the zigzag inside them.
proc column_order {units} {
    set xs [lmap unit $units {lindex $unit 0}]
    set ys [lmap unit $units {lindex $unit 1}]
    set left [tcl::mathfunc::min {*}$xs]
    set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - $left)}]
    set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set columns [expr {max(1, round(sqrt([llength $units] * $width / (3.0 * $height))))}]
    set buckets [lrepeat $columns {}]
    foreach unit $units {
        set column [expr {min($columns - 1, int(($columns * ([lindex $unit 0] - $left)) / $width))}]
        lset buckets $column [concat [lindex $buckets $column] [list $unit]]
    }
    set order {}
    for {set column 0} {$column < $columns} {incr column} {
        set direction [expr {$column % 2 ? "-increasing" : "-decreasing"}]
        foreach unit [lsort -integer $direction -index 1 [lindex $buckets $column]] {
            lappend order {*}[lindex $unit 2]
        }
    }
    return $order
}

# branch groups, the largest first
set groups {}
set falling {}
foreach unit $units {
    set first [dict get $flops [lindex $unit 2 0]]
    if {[lindex $first 4] eq "fall"} {
        if {[llength [lindex $unit 2]] > 1} { error "scan stitch: synchronizer on the falling edge" }
        lappend falling $unit
        continue
    }
    dict lappend groups [lindex $first 3] $unit
}
set sizes {}
dict for {branch members} $groups {
    lappend sizes [list $branch [llength $members]]
}
set sequence {}
foreach size [lsort -integer -decreasing -index 1 $sizes] {
    lappend sequence {*}[column_order [dict get $groups [lindex $size 0]]]
}

# A falling-edge flop goes between two rising flops of its own branch, next to
# the nearest one. There it holds the data for half a cycle like a lockup and
# adds no shift cycle. At either end of a chain it would leave the tester only
# half a cycle.
proc falling_flop {name} {
    global flops
    expr {[lindex [dict get $flops $name] 4] eq "fall"}
}
proc first_stage {name} {
    regexp {_sync\.stage\$} $name
}
foreach unit $falling {
    set name [lindex $unit 2 0]
    lassign [dict get $flops $name] inst x y branch
    set best -1
    for {set i 0} {$i < [llength $sequence] - 1} {incr i} {
        set here [lindex $sequence $i]
        set next [lindex $sequence [expr {$i + 1}]]
        lassign [dict get $flops $here] here_inst here_x here_y here_branch
        if {$here_branch ne $branch || [lindex [dict get $flops $next] 3] ne $branch} continue
        if {[falling_flop $here] || [falling_flop $next] || [first_stage $here]} continue
        set distance [expr {abs($here_x - $x) + abs($here_y - $y)}]
        if {$best < 0 || $distance < $nearest} {
            set best $i
            set nearest $distance
        }
    }
    if {$best < 0} { error "scan stitch: no two rising flops of its branch around $name" }
    set sequence [linsert $sequence [expr {$best + 1}] $name]
}

# chains of equal length
# A cut moves on while it would end a chain on a synchronizer's first stage or
# put a falling-edge flop at either side of it.
set chains {}
set start 0
for {set c 0} {$c < $chain_count} {incr c} {
    set end [expr {($total * ($c + 1)) / $chain_count}]
    while {$end < $total && ([first_stage [lindex $sequence [expr {$end - 1}]]] || \
            [falling_flop [lindex $sequence [expr {$end - 1}]]] || [falling_flop [lindex $sequence $end]])} {
        incr end
    }
    lappend chains [lrange $sequence $start [expr {$end - 1}]]
    set start $end
}

# ties and buffers left without loads
proc remove_dead {net} {
    if {[llength [$net getBTerms]] > 0} return
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    set driver [$net getFirstOutput]
    odb::dbNet_destroy $net
    if {$driver eq "NULL"} return
    set inst [$driver getInst]
    if {![string match sg13g2_tie* [[$inst getMaster] getName]] && \
        ![string match sg13g2_buf_* [[$inst getMaster] getName]]} return
    set input [$inst findITerm A]
    set input_net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    if {$input_net ne "NULL"} { remove_dead $input_net }
}

# stitch
# A lockup is a latch open while the clock that launched its data is low, so
# the next branch takes that data half a cycle late and skew cannot break hold.
set lockup_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set definition [list "level $level"]
set lockup_total 0
set wire 0
for {set c 0} {$c < $chain_count} {incr c} {
    set chain [lindex $chains $c]
    set net [[$block findBTerm "scan_in\[$c\]"] getNet]
    set lines {}
    set lockups 0
    set shift 0
    set previous {}
    foreach name $chain {
        lassign [dict get $flops $name] inst x y branch edge
        if {$previous ne ""} {
            lassign [dict get $flops $previous] launch launch_x launch_y launch_branch
            set wire [expr {$wire + abs($x - $launch_x) + abs($y - $launch_y)}]
        }
        if {$previous ne "" && $branch ne $launch_branch} {
            if {$edge eq "fall" || [falling_flop $previous]} {
                error "scan stitch: lockup next to the falling-edge flop $name"
            }
            set lockup_name scan_lockup_${c}_$lockups
            set lockup [odb::dbInst_create $block $lockup_master $lockup_name]
            set tie_name scan_tie_${c}_$lockups
            set tie [odb::dbInst_create $block $tie_master $tie_name]
            foreach cell [list $lockup $tie] {
                $cell setLocation [expr {$x - [[$cell getMaster] getWidth]}] [expr {$y - [[$cell getMaster] getHeight] / 2}]
                $cell setPlacementStatus PLACED
            }
            set high [odb::dbNet_create $block ${tie_name}_high]
            [$tie findITerm L_HI] connect $high
            [$lockup findITerm RESET_B] connect $high
            [$lockup findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
            [$lockup findITerm D] connect $net
            set net [odb::dbNet_create $block ${lockup_name}_q]
            [$lockup findITerm Q] connect $net
            lappend lines "lockup [string map {\\ {}} $lockup_name] [string map {\\ {}} $launch_branch]"
            incr lockups
        }
        set sce [$inst findITerm SCE]
        if {[$sce getNet] ne $scan_en} {
            if {[$sce getNet] ne "NULL"} { $sce disconnect }
            $sce connect $scan_en
        }
        set scd [$inst findITerm SCD]
        if {[$scd getNet] ne "NULL"} { error "scan stitch: SCD of $name is already connected" }
        $scd connect $net
        set q [$inst findITerm Q]
        set net [$q getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block scan_chain_${c}_[llength $lines]]
            $q connect $net
        }
        lappend lines "flop [string map {\\ {}} $name] [string map {\\ {}} $branch] $edge"
        if {$edge eq "rise"} { incr shift }
        set previous $name
    }
    if {[first_stage $previous]} { error "scan stitch: chain $c ends on the first stage $previous" }
    if {[falling_flop $previous] || [falling_flop [lindex $chain 0]]} {
        error "scan stitch: chain $c starts or ends on a falling-edge flop"
    }

    # scan_out from the last flop, in place of its tie
    set port [$block findBTerm "scan_out\[$c\]"]
    set tied [$port getNet]
    $port disconnect
    $port connect $net
    remove_dead $tied

    lappend definition "chain $c scan_in\[$c\] scan_out\[$c\] length [llength $chain] lockups $lockups shift $shift" \
        {*}$lines end
    puts "scan stitch: chain $c, [llength $chain] flops, $lockups lockups, $shift shift cycles"
    incr lockup_total $lockups
}
set lengths [lmap chain $chains {llength $chain}]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$longest > $chain_limit} { error "scan stitch: a chain of $longest flops" }
if {$longest - $shortest > 0.02 * $longest} { error "scan stitch: chains of $shortest to $longest flops" }
puts [format "scan stitch: %d flops, %d lockups, chains of %d to %d, %.1f mm between flops" \
    $total $lockup_total $shortest $longest [expr {$wire / (1000.0 * [$block getDbUnitsPerMicron])}]]

# spare flip-flops, chained, are kept from here on like the other spares
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
}

save_stage scan_stitch
set file [open $build/$level/scan_stitch/$level.chains w]
puts $file [join $definition \n]
close $file
write_verilog $build/$level/scan_stitch/$level.v
