lassign $argv abstract sizes
source $sizes

# The abstract writer covers the bounding box, notch included, so every
# obstruction over the whole box is cut back to the L, and the OVERLAP layer
# states the outline.
set south [format "RECT  0 0 %.2f %.2f ;" $top_width $notch_y]
set north [format "RECT  0 %.2f %.2f %.2f ;" $notch_y $notch_x $top_height]
set outline [format "POLYGON 0 0 %.2f 0 %.2f %.2f %.2f %.2f %.2f %.2f 0 %.2f ;" $top_width $top_width $notch_y \
    $notch_x $notch_y $notch_x $top_height $top_height]

set found 0
foreach line [split [read -nonewline [open $abstract]] \n] {
    if {[string trim $line] eq "OBS"} {
        puts $line
        puts "    LAYER OVERLAP ;"
        puts "     $outline"
    } elseif {[regexp {^\s*RECT\s+0\s+0\s+(\S+)\s+(\S+)\s*;} $line -> x y] && $x == $top_width && $y == $top_height} {
        puts "     $south"
        puts "     $north"
        incr found
    } else {
        puts $line
    }
}
if {!$found} { error "$abstract: no obstruction over the whole box" }
