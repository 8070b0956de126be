source flow/common.tcl
read_libraries slow
read_db $::env(DATABASE)
set block [ord::get_db_block]
set folder $::env(FOLDER)
set corners {slow typ fast}
file delete $folder/$level.spef {*}[lmap corner $corners {string cat $folder/${level}_$corner.spef}]

# parasitics of the furthest stage that the database has reached
set routed 0
set guided 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
    if {!$guided && [llength [$net getGuides]] > 0} { set guided 1 }
}

if {$routed} {
    set source extracted
    set rules $extraction_rules
    foreach corner $corners {
        extract_kit $corner $folder
        write_spef $folder/${level}_$corner.spef
    }
} else {
    # Estimates have no corners, so every corner reads the same file.
    source $platform/setRC.tcl
    set rules none
    if {$guided} {
        set source global_routes
        estimate_parasitics -global_routing -spef_file $folder/${level}_typ.spef
    } else {
        set source placement
        estimate_parasitics -placement -spef_file $folder/${level}_typ.spef
    }
    foreach corner {slow fast} {
        file copy -force $folder/${level}_typ.spef $folder/${level}_$corner.spef
    }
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

write_verilog $folder/$level.v
set file [open $::env(FACTS) w]
puts $file "parasitics $source"
puts $file "rules [file tail $rules]"
puts $file "corners {$corners}"
puts $file "tree_cells $tree_cells"
close $file
puts "parasitics from $source, $tree_cells clock tree cells"
