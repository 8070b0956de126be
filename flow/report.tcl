source flow/common.tcl
source flow/settings/$level.tcl
open_stage place
set reports $build/$level/report
file mkdir $reports

set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# placed timing, slow corner
report_worst_slack -max > $reports/placed_timing.rpt
report_tns >> $reports/placed_timing.rpt
report_worst_slack -min >> $reports/placed_timing.rpt
report_checks -path_delay max -group_path_count 10 -format end >> $reports/placed_timing.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> $reports/placed_timing.rpt

# SRAM reads
set sram_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name == A_CLK"]
report_checks -path_delay max -from $sram_clocks -group_path_count 4 -digits 3 > $reports/sram_reads.rpt
report_checks -path_delay max -to [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] \
    -filter "direction == input"] -group_path_count 4 -digits 3 > $reports/sram_inputs.rpt

# congestion
set top_layer [lindex [split $signal_layers -] 1]
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
    if {$layer eq $top_layer} break
}
global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max > $reports/routed_timing.rpt
report_tns >> $reports/routed_timing.rpt
report_checks -path_delay max -group_path_count 5 -format end >> $reports/routed_timing.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> $reports/routed_timing.rpt
report_design_area > $reports/area.rpt
