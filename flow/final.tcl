source flow/common.tcl
source flow/settings/$level.tcl
source flow/scenes.tcl
set clock_tree_built 1
set corners {slow typ fast}
open_scenes eco final

global_connect
check_placement
set antennas [check_antennas -report_file $stage/antenna.rpt]
drt::check_drc -output_file $stage/drc.rpt
set markers [count_markers $stage/drc.rpt]

# The DEF is what sign-off reads. Both files are written before extraction,
# which drops the router's patches.
save_stage final
write_verilog $stage/$level.v

# cell supply pins off VDD or VSS, and nets of two pins or more without wires
source flow/checks/connectivity.tcl
report_connectivity [ord::get_db_block] $stage/connectivity.rpt

set_routing_layers -signal [route_layers]
extract_scenes
report_scenes $stage/scenes.rpt
report_clocks $stage/clocks.rpt
report_stage $stage [list router_markers $markers antenna_violations $antennas]
