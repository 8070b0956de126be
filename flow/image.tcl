source flow/common.tcl
read_lefs
read_def $::env(DEF)

# cells, macros and pins, with the supply wires hidden
set draw {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    save_image -width 700 $::env(PNG)
}

# The top's cells are too small to show on the whole die, so the east block,
# where most of them lie, gets a picture of its own.
if {$level eq "trk_top"} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set west [expr {[[[$block findInst u_part1] getBBox] xMax] / double($dbu) - 50}]
    set north [expr {[[[$block findInst u_part2] getBBox] yMin] / double($dbu)}]
    set east [expr {[[$block getDieArea] xMax] / double($dbu)}]
    append draw "save_image -area {$west 0 $east $north} -width 700 [file rootname $::env(PNG)]_east.png\n"
}
gui::show $draw false
