set modes {func capture shift}
set corners {slow fast}

# options of the tool at hand, from the hooks that the make include names
set tree_options {}
set hold_repair_options {}
if {[info exists ::env(ROUTE_HOOKS)] && $::env(ROUTE_HOOKS) ne ""} {
    source $::env(ROUTE_HOOKS)
}

# From the tree on, a stage times every mode at the slow and the fast corner
# in one session, so that repairs see shift hold and the SRAM hold at the
# slow corner too. The mbist mode reads the func constraints and is not
# loaded apart. A stage behind the tree sets ::clock_tree_built first.
# Each mode's constraints are read as soon as its scenes exist, func first,
# since the reference pin of a port budget is picked over all scenes that
# exist then. Read later, func took a register of aclk, which clk reaches in
# shift only, and the ports of capture lost their latency (1.4 ns of false
# hold misses at the top).
proc open_scenes {from to} {
    global build level platform modes corners stage
    set stage $build/$level/$to
    file mkdir $stage
    file delete $stage/hold_cells.txt {*}[glob -nocomplain $stage/*.unfinished.odb $stage/*.rejected.odb]
    foreach corner $corners {
        read_libraries $corner
    }
    read_db $build/$level/$from/$level.odb
    source $platform/setRC.tcl
    foreach mode $modes {
        set_mode $mode
        foreach corner $corners {
            define_scene ${mode}_$corner -mode $mode \
                -liberty [lmap library [get_libs *_$corner*] {get_name $library}]
        }
        read_sdc -mode $mode constraints/${level}_$mode.sdc
        # Hold from the ports that the settings name is timed with
        # port_hold_margin more in hand: their budgets count from the mean
        # clock arrival at the registers, which the partitions' registers
        # pull earlier when the chip is timed flat.
        if {$::port_hold_margin > 0 && [dict exists $::port_hold_ports $mode]} {
            set_input_delay {*}[at_mean_arrival clk] -min [expr {-$::port_hold_margin}] \
                [get_ports [dict get $::port_hold_ports $mode]]
        }
    }
    set_mode func
}

# The routed wires of each corner, extracted as sign-off extracts them, time
# that corner's scenes.
proc extract_scenes {} {
    global modes corners stage
    foreach corner $corners {
        extract_kit $corner $stage
        write_spef $stage/parasitics_$corner.spef
    }
    foreach mode $modes {
        foreach corner $corners {
            read_spef -corner ${mode}_$corner $stage/parasitics_$corner.spef
        }
    }
}

# figures of a stage, one line a scene
proc report_scenes {file} {
    global modes corners
    set out [open $file w]
    foreach mode $modes {
        foreach corner $corners {
            set scene ${mode}_$corner
            puts $out [format "%-14s setup %8.3f tns %9.3f  hold %8.3f tns %9.3f" $scene \
                [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
                [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
        }
    }
    close $out
}

# worst slack over every mode and corner, -max or -min
proc worst_of_scenes {kind} {
    global modes corners
    set worst {}
    foreach mode $modes {
        foreach corner $corners {
            set slack [worst_slack $kind -scene ${mode}_$corner]
            if {$worst eq {} || $slack < $worst} { set worst $slack }
        }
    }
    return $worst
}

# rising clock arrival at a pin, midway between early and late, or nothing
# where the clock does not reach it
proc clock_arrival {pin scene clock} {
    with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} { return {} }
    expr {($early + $late) / 2}
}

# worst slew at a pin
proc clock_slew {pin scene} {
    with_output_to_variable text { report_slews -scenes $scene -digits 4 $pin }
    set values [regexp -all -inline {\d+\.\d+} $text]
    if {![llength $values]} { error "no slew at [get_full_name $pin] in $scene" }
    tcl::mathfunc::max {*}$values
}

# least and greatest lead of the SRAM clock pins on the mean of the clk registers
proc sram_lead {scene} {
    set arrivals {}
    foreach pin [get_pins -of_objects [all_registers -rise_clock clk -edge_triggered] -filter "name == CLK"] {
        lappend arrivals {*}[clock_arrival $pin $scene clk]
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set leads [lmap pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name == A_CLK"] \
        {expr {$mean - [clock_arrival $pin $scene clk]}}]
    list [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]
}

# Register arrivals, skew and the lead of the SRAMs and hardened blocks on
# the registers, clock by clock and scene by scene. Spread is that of the
# rising-edge registers' clock pins alone, midway between early and late, as
# the port budgets count it. The few falling-edge flops are left out.
proc report_clocks {file} {
    global modes corners
    set macros [concat \
        [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name == A_CLK"] \
        [get_pins -of_objects [get_cells -filter "ref_name == trk_part"] -filter "name == clk"]]
    set out [open $file w]
    foreach mode $modes {
        set_mode $mode
        foreach corner $corners {
            set scene ${mode}_$corner
            foreach clock [all_clocks] {
                set name [get_name $clock]
                set registers [get_pins -of_objects [all_registers -rise_clock $clock -edge_triggered] \
                    -filter "name == CLK"]
                if {![llength $registers]} continue
                set arrivals {}
                foreach pin $registers {
                    lappend arrivals {*}[clock_arrival $pin $scene $name]
                }
                if {![llength $arrivals]} continue
                set slew [tcl::mathfunc::max {*}[lmap pin $registers {clock_slew $pin $scene}]]
                set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
                set early [tcl::mathfunc::min {*}$arrivals]
                set late [tcl::mathfunc::max {*}$arrivals]
                puts $out [format "%-14s %-5s registers %5d mean %.3f min %.3f max %.3f spread %.3f slew %.3f" \
                    $scene $name [llength $arrivals] $mean $early $late [expr {$late - $early}] $slew]
                if {$name ne "clk"} continue
                foreach pin $macros {
                    puts $out [format "%-14s %-5s lead %.3f %s" $scene $name \
                        [expr {$mean - [clock_arrival $pin $scene $name]}] [get_full_name $pin]]
                }
            }
            with_output_to_variable text { report_clock_skew -scenes $scene -digits 3 }
            puts $out $text
        }
    }
    set_mode func
    close $out
}

# Hold is repaired with 0.15 ns more margin into the SRAMs, whose hold times
# at the slow corner reach 0.9 ns. The extra uncertainty on their clock pins
# lives only for the repair.
proc repair_hold {} {
    global stage hold_repair_options hold_margin
    set srams [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ A*CLK"]
    set before [dict create]
    foreach inst [[ord::get_db_block] getInsts] { dict set before [$inst getName] 1 }
    set_clock_uncertainty -hold 0.15 $srams
    repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
    unset_clock_uncertainty -hold $srams
    set file [open $stage/hold_cells.txt a]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $before [$inst getName]]} { puts $file [$inst getName] }
    }
    close $file
}

# areas, hold cells, limits and the scan enable tree of a stage
proc report_stage {stage {figures {}}} {
    global build level
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set hold [dict create]
    set steps {tree cts groute route eco final}
    foreach step [lrange $steps 0 [lsearch $steps [file tail $stage]]] {
        set file $build/$level/$step/hold_cells.txt
        if {![file exists $file]} continue
        set list [open $file]
        foreach name [split [read $list] \n] {
            if {$name ne ""} { dict set hold $name 1 }
        }
        close $list
    }
    set cell_area 0.0
    set hold_area 0.0
    set hold_count 0
    set fill_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
        if {[$master getType] eq "CORE_SPACER"} {
            set fill_area [expr {$fill_area + $area}]
            continue
        }
        set cell_area [expr {$cell_area + $area}]
        if {[dict exists $hold [$inst getName]]} {
            set hold_area [expr {$hold_area + $area}]
            incr hold_count
        }
    }

    # scan_en: depth and widest fanout of its buffer tree, antenna diodes aside
    set diode [[ord::get_db] findMaster sg13g2_antennanp]
    set nets [list [[$block findBTerm scan_en] getNet]]
    set depth 0
    set widest 0
    set buffers 0
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            set loads 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] || [[$iterm getInst] getMaster] eq $diode} continue
                incr loads
                set inst [$iterm getInst]
                switch -glob [[$inst getMaster] getName] {
                    sg13g2_buf_* - sg13g2_dlygate* { lappend next [[$inst findITerm X] getNet] }
                    sg13g2_inv_* { lappend next [[$inst findITerm Y] getNet] }
                    default continue
                }
                incr buffers
            }
            set widest [expr {max($widest, $loads)}]
        }
        set nets $next
        if {[llength $nets]} { incr depth }
    }

    set out [open $stage/summary.rpt w]
    puts $out [format "cell_area_um2 %.1f" $cell_area]
    puts $out [format "fill_area_um2 %.1f" $fill_area]
    puts $out [format "hold_cells %d" $hold_count]
    puts $out [format "hold_area_um2 %.1f" $hold_area]
    puts $out [format "hold_area_pct %.2f" [expr {100.0 * $hold_area / $cell_area}]]
    foreach mode $::modes {
        set_mode $mode
        puts $out "max_slew_violations $mode [sta::max_slew_violation_count]"
        puts $out "max_capacitance_violations $mode [sta::max_capacitance_violation_count]"
        puts $out "max_fanout_violations $mode [sta::max_fanout_violation_count]"
    }
    set_mode func
    puts $out "scan_en_buffers $buffers"
    puts $out "scan_en_levels $depth"
    puts $out "scan_en_widest_fanout $widest"
    foreach {name value} $figures {
        puts $out "$name $value"
    }
    close $out
}

# markers in a report of the router's checker, where a missing report is an error
proc count_markers {file} {
    if {![file exists $file]} { error "no marker report $file" }
    set report [open $file]
    set count [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
    return $count
}

# Wires run on Metal2 and up, and Metal1 serves only to reach the pins. It
# holds the rails and every cell pin, and in two runs detailed routing could
# not close the markers of Metal1 wires beside them.
proc route_layers {} {
    global signal_layers
    return Metal2-[lindex [split $signal_layers -] 1]
}

# routing capacity held back, by layer, from the level's settings
proc adjust_route_capacity {} {
    set_routing_layers -signal [route_layers]
    lassign [split [route_layers] -] bottom top
    set routed 0
    foreach {layer share} $::route_adjustments {
        if {$layer eq $bottom} { set routed 1 }
        if {$routed} { set_global_routing_layer_adjustment $layer $share }
        if {$layer eq $top} break
    }
}

# The route keeps its congestion markers in the database, beside those of
# earlier routes, so they are cleared before a route that is judged.
proc clear_route_markers {} {
    set category [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$category ne "NULL"} { odb::dbMarkerCategory_destroy $category }
}

# tracks over the adjusted capacity, from the route's own report
proc overflow_tracks {file} {
    if {[route_markers] == 0} { return 0 }
    set report [open $file]
    set tracks 0
    foreach {- count} [regexp -all -inline {congestion:(\d+)} [read $report]] {
        incr tracks $count
    }
    close $report
    return $tracks
}

# crowded gcell edges of the last route
proc route_markers {} {
    set category [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$category eq "NULL"} { return 0 }
    return [$category getMarkerCount]
}
