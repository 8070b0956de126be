source flow/common.tcl
source flow/settings/$level.tcl
source flow/scenes.tcl
open_scenes place tree

set_routing_layers -signal [route_layers]
estimate_parasitics -placement

# clock tree
# One tree from clk. Clusters of 8 keep to Liberty's fanout limit, and the
# skew bound stops the builder from spending skew on timing. The SRAM clock
# pins are to lead their registers by 0.3 to 0.4 ns, which the SRAM read and
# the SRAM input hold need. The builder lands up to 0.06 ns off the lead it
# is asked for, so the ask is corrected and the tree built again, up to three
# times, until the slow corner's lead lies within the level's
# sram_lead_window. The first ask is the level's sram_lead_aim, or else the
# window's middle. The routed wires move the lead on by up to 0.05 ns.
# The partitions' clock pins are asked for the level's partition_clock_lag
# of the configuration (LANES) the same way, as a latency that the tree
# builds as skew.
# The spare flip-flops are kept from sizing everywhere but here, since the
# tree builder refuses to connect a flip-flop that is so kept.
set spare_flops [lmap inst [[ord::get_db_block] getInsts] {
    expr {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential] ? $inst : [continue]}
}]
foreach inst $spare_flops { $inst setDoNotTouch 0 }

set sram_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ A*CLK"]
lassign $sram_lead_window lowest highest
set aim [expr {[info exists sram_lead_aim] ? $sram_lead_aim : ($lowest + $highest) / 2}]
set ask $aim
set lag 0
if {[info exists partition_clock_lag]} {
    if {![dict exists $partition_clock_lag $::env(LANES)]} {
        error "partition_clock_lag has no value for LANES = $::env(LANES)"
    }
    set lag [dict get $partition_clock_lag $::env(LANES)]
}
if {$lag != 0} {
    set partitions [get_cells -quiet -filter "ref_name == trk_part"]
    if {![llength $partitions]} { error "partition_clock_lag is set, and the level has no partition" }
    set partition_clocks [get_pins -of_objects $partitions -filter "name == clk"]
}
for {set try 1} {$try <= 4} {incr try} {
    set_clock_latency -$ask $sram_clocks
    if {$lag != 0} { set_clock_latency $lag $partition_clocks }
    clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.4 {*}$tree_options
    unset_clock_latency $sram_clocks
    if {$lag != 0} { unset_clock_latency $partition_clocks }
    estimate_parasitics -placement
    lassign [sram_lead func_slow] least most
    puts [format "tree: try %d asked %.3f, SRAM lead %.3f to %.3f" $try $ask $least $most]
    if {$least >= $lowest && $most <= $highest} break
    set ask [expr {$ask + $aim - ($least + $most) / 2}]
}
if {$least < $lowest || $most > $highest} {
    puts [format "tree: SRAM lead %.3f to %.3f is left outside %.2f to %.2f ns" $least $most $lowest $highest]
}

foreach inst $spare_flops { $inst setDoNotTouch 1 }
report_cts -out_file $stage/tree.rpt

save_stage tree
