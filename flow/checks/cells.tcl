# one line a cell: instance, master, area in um2, kind and the type of its output net
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set file [open $::env(CELLS) w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    set kind [expr {[$master isBlock] ? "block" : [string tolower [$master getType]]}]
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set output [[$iterm getNet] getSigType]
        }
    }
    puts $file [join [list [$inst getName] [$master getName] $area $kind $output] \t]
}
close $file
