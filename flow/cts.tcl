source flow/common.tcl
source flow/settings/$level.tcl
source flow/scenes.tcl
open_scenes place cts

set_routing_layers -signal [route_layers]
estimate_parasitics -placement

# clock tree
# One tree from clk. Clusters of 8 keep to Liberty's fanout limit, and the
# skew bound stops the builder from spending skew on timing. The SRAM clock
# pins are to lead their registers by 0.3 to 0.4 ns, which the SRAM read and
# the SRAM input hold need. The builder lands up to 0.06 ns off the lead it
# is asked for, so the ask is corrected and the tree built again, up to three
# times, until the slow corner's lead lies within 0.33 to 0.37 ns. That
# leaves 0.03 ns for the routed wires, which moved it by up to 0.026 ns.
set sram_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ A*CLK"]
set ask 0.35
for {set try 1} {$try <= 4} {incr try} {
    set_clock_latency -$ask $sram_clocks
    clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.4 {*}$tree_options
    unset_clock_latency $sram_clocks
    estimate_parasitics -placement
    lassign [sram_lead func_slow] least most
    puts [format "cts: try %d asked %.3f, SRAM lead %.3f to %.3f" $try $ask $least $most]
    if {$least >= 0.33 && $most <= 0.37} break
    set ask [expr {$ask + 0.35 - ($least + $most) / 2}]
}
report_cts -out_file $stage/tree.rpt

# port budgets now count from the tree
read_constraints_again
estimate_parasitics -placement
report_scenes $stage/tree_scenes.rpt

# setup, then hold over every mode and corner
# The repairs can leave nets of nine loads, which Liberty's fanout limit of 8
# refuses, so repair_design follows them.
repair_timing -setup -setup_margin 0.1
repair_hold
repair_design
detailed_placement
check_placement
estimate_parasitics -placement

report_scenes $stage/scenes.rpt
report_clocks $stage/clocks.rpt
report_stage $stage

save_stage cts
