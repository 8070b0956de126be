source flow/common.tcl
set load $::env(LOAD)
set out $::env(OUT)
set facts [list "level $level" "load $load" "database $::env(DATABASE)"]

read_libraries typ
read_db $::env(DATABASE)
set mode [expr {$load eq "shift" ? "shift" : "mbist"}]
read_sdc constraints/${level}_$mode.sdc
source $platform/setRC.tcl
set block [ord::get_db_block]
set scene [lindex [sta::scenes] 0]

# Cells added after the grid stage (lockup latches, tree and repair buffers)
# are joined to the supply nets only by the final stage. Join them here too,
# or their current is left out of the drop; the database is not written.
global_connect
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne [dict get {POWER VDD GROUND VSS} $kind]} { incr loose }
    }
}
if {$loose} { error "$loose supply pins of cells are not on VDD or VSS" }

# parasitics
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_kit typ [file dirname $out] -for_timing
    lappend facts "parasitics extracted"
} else {
    estimate_parasitics -placement
    lappend facts "parasitics estimated from placement"
}

# shift: activity of the shift simulation
if {$load eq "shift"} {
    read_saif -scope scan_shift_tb/dut $::env(SAIF)
    with_output_to_variable annotation { report_activity_annotation }
    if {![regexp -line {^saif\s+(\d+)} $annotation -> annotated] ||
        ![regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated]} {
        error "no pin counts in the activity report: $annotation"
    }
    lappend facts "annotated_pins $annotated" "unannotated_pins $unannotated"

    # In shift every scan flop takes a new random bit each cycle, so its
    # output toggles in about half of the cycles; far fewer means the
    # simulation did not shift.
    set frequency [expr {1e9 / [get_property [get_clocks clk] period]}]
    set flops [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_sdf*"] -filter "name == Q"]
    if {![llength $flops]} { error "no scan flops in $::env(DATABASE)" }
    set toggles 0.0
    set from_simulation 0
    foreach pin $flops {
        lassign [get_property $pin activity] density duty origin
        set toggles [expr {$toggles + $density / $frequency}]
        if {$origin eq "saif"} { incr from_simulation }
    }
    lappend facts "scan_flops [llength $flops]" "scan_flops_annotated $from_simulation" \
        [format "flop_toggles_per_cycle %.3f" [expr {$toggles / [llength $flops]}]]
}

# memory test, an estimate
# Clocks run at their functional rates and data nets stay still. Each SRAM
# under test draws the mean of its read and write power from the typical
# Liberty, since March C- reads and writes every word five times each.
if {$load ne "shift"} {
    set_power_activity -input -activity 0
    set srams [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_1P_*"]
    foreach sram $srams {
        foreach name {A_MEN A_WEN A_REN A_BIST_MEN A_BIST_WEN A_BIST_REN} {
            set_power_activity -pins [get_pins -of_objects $sram -filter "name == $name"] -activity 0 -duty 0
        }
    }
    set tested [dict get {trk_part {mbist_all mbist_first} trk_top {mbist_all mbist_second}} $level]
    set access_total 0.0
    set tested_count 0
    if {$load in $tested} {
        foreach sram $srams {
            set idle [lindex [sta::instance_power $sram $scene] 3]
            set enable [get_pins -of_objects $sram -filter "name == A_BIST_MEN"]
            set write [get_pins -of_objects $sram -filter "name == A_BIST_WEN"]
            set read [get_pins -of_objects $sram -filter "name == A_BIST_REN"]
            set_power_activity -pins $enable -activity 0 -duty 1
            set_power_activity -pins $write -activity 0 -duty 1
            set writing [lindex [sta::instance_power $sram $scene] 3]
            set_power_activity -pins $write -activity 0 -duty 0
            set_power_activity -pins $read -activity 0 -duty 1
            set reading [lindex [sta::instance_power $sram $scene] 3]
            set_power_activity -pins $read -activity 0 -duty 0
            set_power_activity -pins $enable -activity 0 -duty 0
            if {$writing <= $idle || $reading <= $idle} {
                error "no access power for [get_full_name $sram] in its Liberty"
            }
            set access [expr {($writing + $reading) / 2}]
            set_pdnsim_inst_power -inst [[sta::sta_to_db_inst $sram] getName] -power $access
            set access_total [expr {$access_total + $access}]
            incr tested_count
        }
    }
    lappend facts "srams_tested $tested_count" [format "sram_access_w %.6g" $access_total]
}

# partitions at the top: the power of the same load, from the partition's own run
if {$level eq "trk_top"} {
    set file [open $::env(PARTITION_RESULT)]
    set result [read $file]
    close $file
    if {![regexp -line {^power_w\s+(\S+)$} $result -> partition_power]} {
        error "no power_w in $::env(PARTITION_RESULT)"
    }
    set partitions [get_cells -filter "ref_name == trk_part"]
    if {[llength $partitions] != 4} { error "[llength $partitions] partitions in $::env(DATABASE)" }
    foreach partition $partitions {
        set_pdnsim_inst_power -inst [get_full_name $partition] -power $partition_power
    }
    lappend facts "partition_power_w $partition_power"
}

# drop per rail
# The block is fed only at its own supply pins: TopMetal1 straps of the
# partition, TopMetal2 taps of the top. The analysis takes the pins as its
# sources whenever the net has any, so a net without them is refused here.
# The grid takes the kit's resistance of every metal and cut, as sign-off
# does; the estimate settings give other values.
use_kit_resistance {ROUTING CUT}
set supply 1.2
set pin_layer [dict get {trk_part TopMetal1 trk_top TopMetal2} $level]
set_pdnsim_net_voltage -net VDD -voltage $supply
lappend facts "supply_v $supply"
foreach net {VDD VSS} {
    set pins 0
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne $pin_layer} {
                    error "$net has a pin on [[$box getTechLayer] getName], not $pin_layer"
                }
                incr pins
            }
        }
    }
    if {$pins == 0} { error "$net has no pins on $pin_layer" }
    lappend facts "pin_shapes_$net $pins"

    set voltages [file rootname $out].$net.csv
    with_output_to_variable report { analyze_power_grid -net $net -voltage_file $voltages }
    puts $report
    if {![regexp {Total power\s*:\s*(\S+) W} $report -> power] ||
        ![regexp {Worstcase IR drop\s*:\s*(\S+) V} $report -> drop]} {
        error "$net: no drop in the report of the grid analysis"
    }
    if {$net eq "VDD"} { lappend facts "power_w $power" }
    lappend facts "drop_${net}_v $drop" \
        [format "drop_${net}_pct %.4f" [expr {100.0 * $drop / $supply}]]
}

set file [open $out w]
puts $file [join $facts \n]
close $file
