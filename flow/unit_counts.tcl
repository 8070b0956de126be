set text [read [open [lindex $argv 0]]]

# own cells, flops and submodules of every module of the report
set name ""
foreach line [split $text \n] {
    if {[regexp {^=== (.+) ===$} $line -> name]} {
        if {$name ne "design hierarchy"} {
            set own($name) {0 0 0.0}
            set children($name) {}
        }
    } elseif {$name eq "" || $name eq "design hierarchy"} {
        continue
    } elseif {[regexp {^\s+(\d+)\s+([0-9.]+)\s+(sg13g2_\S+|RM_\S+)$} $line -> count cell_area cell]} {
        lassign $own($name) cells flops area
        incr cells $count
        if {[regexp {^sg13g2_s?df} $cell]} { incr flops $count }
        set own($name) [list $cells $flops [expr {$area + $cell_area}]]
    } elseif {[regexp {^\s+(\d+)\s+-\s+(\S+)$} $line -> count sub] && $sub ni {ports submodules}} {
        lappend children($name) $sub $count
    }
}

proc total {name} {
    lassign $::own($name) cells flops area
    foreach {sub count} $::children($name) {
        lassign [total $sub] c f a
        incr cells [expr {$count * $c}]
        incr flops [expr {$count * $f}]
        set area [expr {$area + $count * $a}]
    }
    list $cells $flops $area
}

# the top is the module that no other instantiates
set used {}
foreach name [array names children] { foreach {sub count} $children($name) { lappend used $sub } }
set top [lindex [lmap name [array names own] {if {$name in $used} continue else {set name}}] 0]

# units: the top's own logic and each kind of module below it, variants joined
proc visit {name times} {
    foreach {sub count} $::children($name) {
        set unit [regsub {(\$\d+|__[0-9a-f]{8})$} $sub ""]
        lassign $::own($sub) c f a
        dict set ::units $unit instances [expr {([dict exists $::units $unit] ? [dict get $::units $unit instances] : 0) \
            + $times * $count}]
        foreach key {cells flops area} value [list $c $f $a] {
            dict set ::units $unit $key [expr {([dict exists $::units $unit $key] ? [dict get $::units $unit $key] : 0) \
                + $times * $count * $value}]
        }
        visit $sub [expr {$times * $count}]
    }
}
set units {}
visit $top 1
lassign $own($top) c f a
puts [format "%-22s %9s %9s %9s %12s" unit instances cells flops "area um2"]
puts [format "%-22s %9d %9d %9d %12.0f" "$top (own logic)" 1 $c $f $a]
foreach unit [lsort [dict keys $units]] {
    puts [format "%-22s %9d %9d %9d %12.0f" $unit [dict get $units $unit instances] [dict get $units $unit cells] \
        [dict get $units $unit flops] [dict get $units $unit area]]
}
lassign [total $top] c f a
puts [format "%-22s %9s %9d %9d %12.0f" total "" $c $f $a]
