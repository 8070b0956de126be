source flow/common.tcl
set mode $::env(MODE)
set views $build/$level/views
file mkdir $views

# Each mode's constraints are written flat, in a session of their own. The
# functional session also writes the netlist and the parasitics of each
# corner, extracted as sign-off extracts them.
read_libraries typ
read_db $build/$level/final/$level.odb
set clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc
write_sdc -no_timestamp $views/${level}_$mode.sdc

if {$mode eq "func"} {
    write_verilog $views/$level.v
    foreach corner {slow typ fast} {
        extract_kit $corner $views/rules
        write_spef $views/${level}_$corner.spef
    }
}
