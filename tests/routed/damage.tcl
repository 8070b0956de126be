source flow/checks/connectivity.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]

# one cell supply pin taken off its net
foreach inst [$block getInsts] {
    set iterm [$inst findITerm VDD]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} break
}
puts "loose [$inst getName]/VDD"
$iterm disconnect

# the wires of one signal net removed
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} break
}
puts "unrouted [$net getName]"
odb::dbWire_destroy [$net getWire]

report_connectivity $block $::env(REPORT)
