source flow/common.tcl
source flow/settings/$level.tcl
source flow/scenes.tcl

# The constraints are read behind the tree, so port budgets count from it.
set clock_tree_built 1
open_scenes tree cts
set_routing_layers -signal [route_layers]
estimate_parasitics -placement
report_scenes $stage/tree_scenes.rpt

# setup, then hold over every mode and corner
# The repairs can leave nets of nine loads, which Liberty's fanout limit of 8
# refuses, so repair_design follows them.
repair_timing -setup -setup_margin 0.1
repair_hold
repair_design -cap_margin $cap_margin
detailed_placement
check_placement
estimate_parasitics -placement

report_scenes $stage/scenes.rpt
report_clocks $stage/clocks.rpt
report_stage $stage

save_stage cts
