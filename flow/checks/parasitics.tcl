source flow/common.tcl
read_libraries slow
read_db $::env(DATABASE)
source $platform/setRC.tcl
set block [ord::get_db_block]

# parasitics of the furthest stage that the database has reached
set routed 0
set guided 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
    if {!$guided && [llength [$net getGuides]] > 0} { set guided 1 }
}
if {$routed} {
    set source extracted
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(SPEF)
} elseif {$guided} {
    set source global_routes
    estimate_parasitics -global_routing -spef_file $::env(SPEF)
} else {
    set source placement
    estimate_parasitics -placement -spef_file $::env(SPEF)
}

# a clock tree stands once buffers or inverters drive clock nets
set tree_cells 0
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            incr tree_cells
        }
    }
}

write_verilog $::env(NETLIST)
set file [open $::env(FACTS) w]
puts $file "parasitics $source"
puts $file "tree_cells $tree_cells"
close $file
puts "parasitics from $source, $tree_cells clock tree cells"
