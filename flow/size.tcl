lassign $argv build placed_stage

# Every flop is swapped for its scan twin after the floorplan, which adds a
# sixth to the cells of a register-heavy level, so the flops count at their
# twins' size (from the cell LEF).
set cells_lef [read [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef]]
proc footprint {cell} {
    if {![regexp "MACRO $cell\\s.*?SIZE (\\S+) BY (\\S+) ;" $::cells_lef -> w h]} { error "no $cell in the cell LEF" }
    expr {$w * $h}
}

# standard-cell area with scan flops, and SRAM area, of a level, from its synthesis report
proc areas {report} {
    set text [read [open $report]]
    set text [string range $text [string first "=== design hierarchy ===" $text] end]
    set total [lindex [regexp -inline {=== design hierarchy ===\s+\d+\s+([0-9.]+) cells} $text] 1]
    if {$total eq ""} { error "$report: no design hierarchy total" }
    set srams 0.0
    foreach {line area} [regexp -all -inline {\n\s+\d+\s+([0-9.]+)\s+RM_IHPSG13_\S+} $text] {
        set srams [expr {$srams + $area}]
    }
    set scan 0.0
    foreach {line count flop} [regexp -all -inline {\n\s+(\d+)\s+[0-9.]+\s+sg13g2_(dfrbpq?_\d)} $text] {
        set scan [expr {$scan + $count * ([footprint sg13g2_s$flop] - [footprint sg13g2_$flop])}]
    }
    list [expr {($total - $srams + $scan) / 1e6}] [expr {$srams / 1e6}]
}

# fixed choices, in mm
set utilization 0.62
# the clock tree, hold and timing repair added 9.3% to the partition's cells
# from synthesis to the finished layout
set allowance 1.10
set aspect 1.2
set notch_share 0.15
set part_margin 0.006
set top_margin 0.020
set channel 0.030
set gap 0.020
set sram_halo 0.010

# Routing room of the band and the east column, from the nets counted across
# them on a placed top (flow/cut_count.tcl, CUTS). The routed top of release
# 1.0 carried 803 nets across a band of 250 um, and 745 down a strip of
# 316 um west of the snapshot SRAMs, so a net takes 0.32 um of band and
# 0.424 um of strip. Its 191 south pins routed at 1.16 um apart (150 um for
# all overflowed). The pins' routes share the span's vertical tracks with the
# strip's, on every layer, so the span keeps that pitch however the pins'
# layers alternate: at 0.70 um on Metal2 and Metal4 in turn, the first
# global route of the 32-channel top overflowed by 664 tracks above them.
# The top's own halo is 15 um.
set snapshot_width 0.78448
set chip_width 0.41664
set top_halo 0.015
set band_pitch 0.00032
set strip_pitch 0.000424
set pin_pitch 0.00116
source $::env(CUTS)
set band_floor [expr {ceil($band_cut * $band_pitch * 100) / 100.0}]
set strip [expr {$column_cut * $strip_pitch}]
set pin_span [expr {$south_pins * $pin_pitch}]
set column_floor [expr {max($snapshot_width + $top_halo + $strip, 2 * $chip_width + 3 * $top_halo + $pin_span)}]

lassign [areas $build/trk_part/synth/cells.rpt] part_cells part_srams
lassign [areas $build/trk_top/synth/cells.rpt] top_cells top_srams

# The top's own logic (the band's pipeline registers) and the merge trees
# stand in the band, so the east column holds the rest of the top's cells.
set report [read [open $build/trk_top/synth/cells.rpt]]
set band_logic 0.0
foreach {line area} [regexp -all -inline {Chip area for module '\\(?:trk_top|trk_rec_merge\S*|trk_rd_merge\S*)': ([0-9.]+)} $report] {
    set band_logic [expr {$band_logic + $area / 1e6}]
}
set total_logic [lindex [regexp -inline {=== design hierarchy ===\s+\d+\s+([0-9.]+) cells} $report] 1]
set east_cells [expr {$top_cells * (1 - $band_logic / ($total_logic / 1e6 - $top_srams))}]

# partition: placed cells over the core less its SRAMs come to the utilization
# once the tree and repairs have added their share
set part_core [expr {$allowance * $part_cells / $utilization + $part_srams}]

# With a stage named, the partition's cells are those that the stage placed,
# and they take no allowance.
set part_placed ""
if {$placed_stage ne ""} {
    set log [read [open $build/trk_part/$placed_stage/stage.log]]
    set found [regexp -all -inline {Movable instances area: ([0-9.]+) um\^2} $log]
    if {![llength $found]} { error "$build/trk_part/$placed_stage/stage.log: no placed area" }
    set part_placed [expr {[lindex $found end] / 1e6}]
    set part_core [expr {$part_placed / $utilization + $part_srams}]
}

# top content: its own cells at the same utilization, and its SRAMs with the
# top's halos
set snapshot [expr {0.78448 + 2 * $top_halo}]
set snapshot_height [expr {0.19134 + 2 * $top_halo}]
set chip [expr {0.41664 + 2 * $top_halo}]
set chip_height [expr {0.11878 + 2 * $top_halo}]
set top_content [expr {$allowance * $east_cells / $utilization + 4 * $snapshot * $snapshot_height \
    + 4 * $chip * $chip_height}]

# L outline: the north row of partitions fills the width west of the notch,
# the notch reaches down to the foot of that row, and the middle band grows
# until the east column holds the top's content. The band is left to the
# routes: counted as room, it took the east units that the column could not
# hold, and their own buses doubled the nets across it (498 to 762).
proc outline {part_core band} {
    global part_margin top_margin channel gap aspect notch_share column_floor
    set low 0.3
    set high 3.0
    for {set i 0} {$i < 60} {incr i} {
        set h [expr {($low + $high) / 2}]
        set core_h [expr {$h - 2 * $part_margin}]
        set w [expr {$part_core / $core_h + 2 * $part_margin}]
        set height [expr {2 * $top_margin + 2 * $h + $band}]
        set width [expr {$aspect * $height}]
        set notch_h [expr {$top_margin + $h + $gap}]
        set notch_w [expr {$notch_share * $width * $height / $notch_h}]
        set f [expr {max($top_margin + 2 * $w + $channel + $gap + $notch_w - $width, \
            2 * $top_margin + 2 * $w + $channel + $column_floor - $width)}]
        if {$f > 0} { set low $h } else { set high $h }
    }
    list $w $h $width $height $notch_w $notch_h
}

# With the partition's outline pinned (PART_OUTLINE, in um), the L is the
# narrowest that holds the north row, the notch's share and the column's
# floor, and the aspect follows.
proc pinned_outline {w h band} {
    global top_margin channel gap notch_share column_floor
    set height [expr {2 * $top_margin + 2 * $h + $band}]
    set notch_h [expr {$top_margin + $h + $gap}]
    set width [expr {max(($top_margin + 2 * $w + $channel + $gap) / (1 - $notch_share * $height / $notch_h), \
        2 * $top_margin + 2 * $w + $channel + $column_floor)}]
    set notch_w [expr {$notch_share * $width * $height / $notch_h}]
    list $w $h $width $height $notch_w $notch_h
}
set pinned {}
if {[info exists ::env(PART_OUTLINE)]} {
    set pinned [lmap v $::env(PART_OUTLINE) {expr {$v / 1000.0}}]
}

# The band starts at the room its widest cut needs.
for {set band $band_floor} {$band < 2.0} {set band [expr {$band + 0.010}]} {
    if {$pinned ne ""} {
        lassign [pinned_outline {*}$pinned $band] w h width height notch_w notch_h
    } else {
        lassign [outline $part_core $band] w h width height notch_w notch_h
    }
    set east [expr {($width - 2 * $top_margin - 2 * $w - $channel) * ($height - $notch_h - $top_margin)}]
    if {$east >= $top_content} break
}

# rounded to the placement grid, sites of 0.48 um and rows of 3.78 um, with
# the notch clear of the partitions as they come to lie on that grid
proc snap {mm pitch} { expr {ceil(round($mm * 1e6) / 1e3 / $pitch) * $pitch} }
set part_w [snap $w 0.48]
set part_h [snap $h 3.78]
set top_w [snap $width 0.48]
set top_h [snap $height 3.78]
set margin_x [snap $top_margin 0.48]
set margin_y [snap $top_margin 3.78]
set north_row [expr {$margin_x + 2 * $part_w + [snap $channel 0.48]}]
set notch_x [expr {max([snap [expr {$width - $notch_w}] 0.48], $north_row + [snap $top_margin 0.48])}]
set notch_y [snap [expr {$height - $notch_h}] 3.78]
set notch_share [expr {($top_w - $notch_x) * ($top_h - $notch_y) / ($top_w * $top_h)}]

if {$pinned ne ""} {
    puts "# made by flow/size.tcl around the pinned partition outline, so rerun that rather than edit this"
} elseif {$part_placed eq ""} {
    puts "# made by flow/size.tcl from the synthesis areas, so rerun that rather than edit this"
} else {
    puts "# made by flow/size.tcl from the partition's cells placed at $placed_stage, so rerun that rather than edit this"
}
puts [format "# trk_part: cells with scan flops %.3f mm2, SRAMs %.3f mm2, core %.3f mm2" $part_cells $part_srams $part_core]
puts [format "# trk_top: cells with scan flops %.3f mm2 (%.3f mm2 in the east column), SRAMs %.3f mm2, column content with halos %.3f mm2" \
    $top_cells $east_cells $top_srams $top_content]
puts [format "# L: %.3f x %.3f mm less a notch of %.3f x %.3f mm (%.1f%%), %.2f mm2 (%+.2f mm2 against 7.0)" \
    [expr {$top_w / 1e3}] [expr {$top_h / 1e3}] [expr {($top_w - $notch_x) / 1e3}] [expr {($top_h - $notch_y) / 1e3}] \
    [expr {100 * $notch_share}] [expr {($top_w * $top_h - ($top_w - $notch_x) * ($top_h - $notch_y)) / 1e6}] \
    [expr {($top_w * $top_h - ($top_w - $notch_x) * ($top_h - $notch_y)) / 1e6 - 7.0}]]

# the east column and its floors, as the top's floorplan packs it
puts [format "# band %.0f um: widest cut %d nets (floor %.0f um); column cut %d nets; %d south pins" \
    [expr {$band * 1e3}] $band_cut [expr {$band_floor * 1e3}] $column_cut $south_pins]
if {$part_placed ne "" || $pinned ne ""} {
    set column [expr {$top_w - 2 * $margin_x - 2 * $part_w - [snap $channel 0.48]}]
    set column_h [expr {$notch_y - 2 * $margin_y}]
    set halo [expr {$top_halo * 1e3}]
    set snapshot_stack [expr {2 * (2 * $halo + 2 * 191.34 + 80)}]
    set chip_stack [expr {2 * $halo + 2 * 118.78 + 60}]
    if {$pinned ne ""} {
        puts [format "# trk_part: outline pinned at %.2f x %.2f um (%.3f mm2)" $part_w $part_h [expr {$part_w * $part_h / 1e6}]]
    } else {
        puts [format "# trk_part: %.3f mm2 of cells placed at %s, outline %.2f x %.2f um (%.3f mm2)" \
            $part_placed $placed_stage $part_w $part_h [expr {$part_w * $part_h / 1e6}]]
    }
    puts [format "# east column %.2f x %.2f um: strip %.1f um (floor %.0f), south pin span %.1f um (floor %.0f), %.1f um between the SRAM groups" \
        $column $column_h [expr {$column - $snapshot_width * 1e3 - $halo}] [expr {$strip * 1e3}] \
        [expr {$column - 2 * $chip_width * 1e3 - 3 * $halo}] [expr {$pin_span * 1e3}] \
        [expr {$column_h - $snapshot_stack - $chip_stack}]]
    puts [format "# bounding box %.0f um2 (goal 8235300), aspect %.3f" [expr {$top_w * $top_h}] [expr {$top_w / $top_h}]]
}
puts [format "set part_width %.2f" $part_w]
puts [format "set part_height %.2f" $part_h]
puts [format "set top_width %.2f" $top_w]
puts [format "set top_height %.2f" $top_h]
puts [format "set notch_x %.2f" $notch_x]
puts [format "set notch_y %.2f" $notch_y]
puts [format "set band_height %.2f" [expr {$band * 1000}]]
