# Nets across the top's middle band and down the east column, counted on a
# placed top (CUT_STAGE, default place): the figures from which the band,
# the strip west of the snapshot SRAMs and the south pin span are sized.
#
# A net crosses a vertical cut at x when it has pins on both sides of x. West
# of the east column the partitions block every routing layer up to
# TopMetal1, so such a net runs through the band. A net crosses the column's
# horizontal cut at y when it has pins above and below y and at least one pin
# west of the column (in the band or a partition): it leaves the band's mouth
# and turns south beside the snapshot SRAMs. Pins are taken at the centre of
# their shapes, cells' pins at the cell's centre.
source flow/common.tcl
set stage [expr {[info exists ::env(CUT_STAGE)] ? $::env(CUT_STAGE) : "place"}]
read_libraries slow
read_db $build/$level/$stage/$level.odb

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }

foreach name {u_part0 u_part1 u_part2 u_part3} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "no $name in the $stage database" }
    set box($name) [$inst getBBox]
}
set west [$box(u_part0) xMin]
set east [$box(u_part1) xMax]
set band_from [$box(u_part0) yMax]
set band_to [$box(u_part2) yMin]
if {$band_to <= $band_from || $east <= $west} { error "the partitions leave no band" }

# the snapshot SRAMs' stack in the east column: the strip west of it is cut
# across at every height from the band's south edge to the stack's foot
set snapshot_x ""
set snapshot_y ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x64_c2_bm_bist"} continue
    set b [$inst getBBox]
    if {$snapshot_x eq "" || [$b xMin] < $snapshot_x} { set snapshot_x [$b xMin] }
    if {$snapshot_y eq "" || [$b yMin] < $snapshot_y} { set snapshot_y [$b yMin] }
}
if {$snapshot_x eq ""} { error "no snapshot SRAM in the $stage database" }

# pin positions of every signal net
set nets 0
set spans {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            set b [$iterm getBBox]
        } else {
            set b [$inst getBBox]
        }
        lappend xs [expr {([$b xMin] + [$b xMax]) / 2}]
        lappend ys [expr {([$b yMin] + [$b yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
        set b [$bterm getBBox]
        lappend xs [expr {([$b xMin] + [$b xMax]) / 2}]
        lappend ys [expr {([$b yMin] + [$b yMax]) / 2}]
    }
    if {[llength $xs] < 2} continue
    incr nets
    lappend spans [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
        [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}
if {$nets == 0} { error "no signal net with two pins in the $stage database" }

proc across_x {x} {
    set count 0
    foreach span $::spans {
        lassign $span x1 x2
        if {$x1 < $x && $x < $x2} { incr count }
    }
    return $count
}
proc across_y {y} {
    set count 0
    foreach span $::spans {
        lassign $span x1 x2 y1 y2
        if {$x1 < $::east && $y1 < $y && $y < $y2} { incr count }
    }
    return $count
}

puts [format "cut count on the %s database: %d signal nets; band %.1f to %.1f um, partitions %.1f to %.1f um" \
    $stage $nets [um $band_from] [um $band_to] [um $west] [um $east]]
set widest 0
set widest_x 0
set step [expr {round(10 * $dbu)}]
for {set x [expr {$west + $step}]} {$x < $east} {incr x $step} {
    set n [across_x $x]
    if {$n > $widest} {
        set widest $n
        set widest_x $x
    }
    if {($x - $west) % (10 * $step) == 0} {
        puts [format "  vertical cut at x = %7.1f um: %4d nets" [um $x] $n]
    }
}
set mouth [across_x [expr {$east - $step}]]
puts [format "widest band cut: %d nets at x = %.1f um; at the band's mouth (x = %.1f um): %d nets" \
    $widest [um $widest_x] [um [expr {$east - $step}]] $mouth]
set column 0
set column_y 0
for {set y [expr {$band_from - $step}]} {$y > $snapshot_y} {incr y -$step} {
    set n [across_y $y]
    if {$n > $column} {
        set column $n
        set column_y $y
    }
    if {($band_from - $y) % (10 * $step) == 0} {
        puts [format "  column cut at y = %7.1f um: %4d nets" [um $y] $n]
    }
}
puts [format "widest column cut, from the band's south edge to the snapshot SRAMs' foot (y = %.1f um), beside x = %.1f um: %d nets at y = %.1f um" \
    [um $snapshot_y] [um $snapshot_x] $column [um $column_y]]
# signal ports on the die's south edge
set die_bottom [[$block getDieArea] yMin]
set south_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[[$bterm getBBox] yMin] == $die_bottom} { incr south_pins }
}
if {$south_pins == 0} { error "no port on the south edge" }

set out [open $::env(CUTS_OUT) w]
puts $out "# made by flow/cut_count.tcl on the top placed at LANES = $::env(LANES), so rerun that rather than edit this"
puts $out [format "# band %.1f um, widest cut at x = %.1f um, column cut at y = %.1f um" \
    [um [expr {$band_to - $band_from}]] [um $widest_x] [um $column_y]]
puts $out "set band_cut $widest"
puts $out "set column_cut $column"
puts $out "set south_pins $south_pins"
close $out
