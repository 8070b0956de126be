source flow/common.tcl
set mode $::env(MODE)
set views $build/$level/views
file mkdir $views

# Each mode's constraints are written flat, in a session of their own. The
# functional session also writes the netlist and the parasitics, at the
# typical corner with nominal extraction.
read_libraries typ
read_db $build/$level/final/$level.odb
set clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc
write_sdc -no_timestamp $views/${level}_$mode.sdc

if {$mode eq "func"} {
    write_verilog $views/$level.v
    source $platform/setRC.tcl
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $views/$level.spef
}
