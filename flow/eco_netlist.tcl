source flow/common.tcl
read_lefs
if {[info exists ::env(DATABASE)]} {
    read_db $::env(DATABASE)
} else {
    read_verilog $::env(NETLIST)
    link_design $level
}

# one line a connected pin: instance, master, pin, direction, net
set block [ord::get_db_block]
set out [open $::env(CONNECTIONS) w]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        puts $out [join [list pin [$inst getName] $master [[$iterm getMTerm] getName] [$iterm getIoType] [$net getName]] "\t"]
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    puts $out [join [list port [$bterm getName] - [$bterm getName] [$bterm getIoType] [$net getName]] "\t"]
}
close $out
