source flow/common.tcl
source flow/settings/$level.tcl
source flow/scenes.tcl
set clock_tree_built 1
open_scenes route eco
set block [ord::get_db_block]

lassign [split [route_layers] -] bottom top
adjust_route_capacity
extract_scenes
report_scenes $stage/before_scenes.rpt

# The ECO runs only where extraction shows a setup or hold miss. Otherwise
# the routed database goes on unchanged.
set needed [expr {[worst_of_scenes -max] < 0 || [worst_of_scenes -min] < 0}]
set touched [dict create]
set markers 0
set antennas 0
if {$needed} {
    # cells as they stand, to find what the repair changes
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }

    # repair on the extracted wires
    remove_fillers
    global_route -start_incremental
    repair_timing -setup -setup_margin 0.02
    repair_hold
    repair_design
    detailed_placement
    filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
    global_connect

    # Every net on a new, resized or moved cell loses its wires and is
    # routed again from the updated guides.
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -output_drc $stage/drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
        -droute_end_iter 64 -verbose 1
    set antennas [check_antennas -report_file $stage/antenna.rpt]
    set markers [count_markers $stage/drc.rpt]
    if {$markers > 0 || $antennas > 0} {
        write_db $stage/$level.unfinished.odb
        error "ECO route left $markers markers and $antennas antenna violations"
    }
} else {
    puts "eco: no timing miss, nothing changed"
}
save_stage eco

if {$needed} {
    extract_scenes
}
report_scenes $stage/scenes.rpt
report_clocks $stage/clocks.rpt
report_stage $stage [list eco_rerouted_nets [dict size $touched] router_markers $markers \
    antenna_violations $antennas]
