proc report_connectivity {block file} {
    set supply_pins 0
    set loose {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} continue
            incr supply_pins
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ne [dict get {POWER VDD GROUND VSS} $kind]} {
                lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }

    set signal_nets 0
    set unrouted {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        incr signal_nets
        if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
    }

    set out [open $file w]
    puts $out "supply_pins $supply_pins"
    puts $out "supply_pins_loose [llength $loose]"
    foreach pin $loose { puts $out "loose $pin" }
    puts $out "signal_nets $signal_nets"
    puts $out "signal_nets_unrouted [llength $unrouted]"
    foreach name $unrouted { puts $out "unrouted $name" }
    close $out
}
