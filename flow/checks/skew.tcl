source flow/checks/design.tcl
set limit 0.8

if {!$tree} {
    error "skew: no clock tree in the databases of $levels"
}

# edge times of each clock
set edges {}
foreach clock [all_clocks] {
    lassign [$clock waveform] rise fall
    dict set edges "[get_name $clock] ^" [sta::time_sta_ui $rise]
    dict set edges "[get_name $clock] v" [sta::time_sta_ui $fall]
}

# A register belongs to every clock whose edge reaches its clock pin in this
# mode, with the late arrival of that edge, the edge time taken off. Flops of
# the kit sample on a rise of their pin, whichever clock edge causes it. The
# SRAMs are left out, since the tree is asked to clock them early.
set domains {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    with_output_to_variable text { report_arrival -digits 4 $pin }
    foreach line [split $text \n] {
        if {![regexp {^\((\S+) ([v^])\) r (\S+):(\S+)} $line -> clock edge early late]} continue
        if {$late eq "---"} continue
        if {![string is double -strict $late]} {
            error "skew: unread arrival at [get_full_name $pin]: $line"
        }
        dict lappend domains $clock [list [expr {$late - [dict get $edges "$clock $edge"]}] [get_full_name $pin]]
    }
}
if {[dict size $domains] == 0} {
    error "skew: no clock reaches a register"
}

set report [open $::env(REPORT) w]
set failed {}
dict for {clock arrivals} $domains {
    set arrivals [lsort -real -index 0 $arrivals]
    lassign [lindex $arrivals 0] earliest first
    lassign [lindex $arrivals end] latest last
    set spread [expr {$latest - $earliest}]
    set verdict [expr {$spread <= $limit ? "met" : "VIOLATED"}]
    puts $report [format "%-4s %-7s %-4s registers %6d  earliest %7.3f  latest %7.3f  skew %6.3f  %s" \
        $clock $mode $corner [llength $arrivals] $earliest $latest $spread $verdict]
    puts $report "    earliest $first"
    puts $report "    latest   $last"
    if {$verdict ne "met"} { lappend failed $clock }
}
close $report

if {[llength $failed] > 0} {
    error "skew over $limit ns on [join $failed {, }] in $mode at the $corner corner"
}
