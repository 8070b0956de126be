source flow/common.tcl
source flow/settings/$level.tcl
source flow/scenes.tcl
set clock_tree_built 1
open_scenes groute route

# detailed route
# A run that has not converged by the time limit stops with its markers, and
# the stage fails below rather than hand on a dirty layout.
lassign [split [route_layers] -] bottom top
set_routing_layers -signal [route_layers]
set route_options [list -output_drc $stage/drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
    -droute_end_iter 64 -droute_time_limit 5400 -verbose 1]
detailed_route {*}$route_options

# Long Metal4 runs break the cumulative antenna ratio, which the global
# routes did not show. Diodes go in and the design is routed again, three
# rounds at most.
set antennas [check_antennas -report_file $stage/antenna.rpt]
for {set round 1} {$round <= 3 && $antennas > 0} {incr round} {
    repair_antennas sg13g2_antennanp -ratio_margin 10
    detailed_route {*}$route_options
    set antennas [check_antennas -report_file $stage/antenna.rpt]
}
set markers [count_markers $stage/drc.rpt]
if {$markers > 0 || $antennas > 0} {
    write_db $stage/$level.unfinished.odb
    error "detailed route left $markers markers and $antennas antenna violations"
}

# The database is written before extraction, which drops the router's patches.
save_stage route

extract_scenes
report_scenes $stage/scenes.rpt
report_clocks $stage/clocks.rpt
report_stage $stage [list router_markers $markers antenna_violations $antennas]
