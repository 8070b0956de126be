source flow/common.tcl
source flow/settings/$level.tcl
open_stage floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]

# plain flops to their scan twins
# The database cannot swap masters whose pin lists differ, so each flop is
# rebuilt as a new instance under its old name, in its old fence. SCD stays
# open until the stitch.
set twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $twins $master]} continue
    set name [$inst getName]
    set scan [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] scan_swap_new]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        [$scan findITerm [[$iterm getMTerm] getName]] connect $net
    }
    [$scan findITerm SCE] connect $scan_en
    set group [$inst getGroup]
    if {$group ne "NULL"} { $group addInst $scan }
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
}

# every flop must now be a scan flop
set plain 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_df* [[$inst getMaster] getName]]} { incr plain }
}
if {$plain > 0} { error "scan swap: $plain flops have no scan twin" }
puts "scan swap: $swapped flops swapped"

save_stage scan_swap
