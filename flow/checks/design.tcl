set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set folders $::env(FOLDERS)
set levels [lmap folder $folders {file tail [file dirname $folder]}]
set top [lindex $levels end]
set corner $::env(CORNER)
set mode $::env(MODE)
set_thread_count $::env(THREADS)

# The fast corner takes the SRAMs' -55 C view, as they have no -40 C one.
set cells [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set srams [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$srams.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$srams.lib

# netlists of every level, the partition as its own netlist rather than its view
set tree 1
set extracted 1
foreach level $levels folder $folders {
    read_verilog $folder/$level.v
    set file [open $folder/$level.facts]
    set facts [read $file]
    close $file
    puts "$level at [file tail $folder]: [string map {\n {, }} [string trim $facts]]"
    if {[dict get $facts tree_cells] == 0} { set tree 0 }
    if {[dict get $facts parasitics] ne "extracted"} { set extracted 0 }
}
link_design $top
set partitions [get_cells -quiet -filter "ref_name == trk_part"]

# each level's extraction at this corner
proc read_parasitics {} {
    global folders top partitions corner
    read_spef [lindex $folders end]/${top}_$corner.spef
    foreach partition $partitions {
        read_spef -path [get_full_name $partition] [lindex $folders 0]/trk_part_$corner.spef
    }
}

# The SDC counts port budgets from the tree once it stands. Parasitics are
# read again after it, because a load set later is timed wrongly until then.
read_parasitics
if {$tree} { set ::clock_tree_built 1 }
read_sdc constraints/${top}_$mode.sdc
if {$tree} { set_propagated_clock [all_clocks] }
read_parasitics

# Nets that the parasitics leave out are timed with pin loads alone. Ties and
# unloaded nets aside, that is a fault once the wires are extracted.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> pin]} continue
    set driver [get_pins -quiet $pin]
    if {$driver eq ""} continue
    if {[string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]]} continue
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
    if {[llength $loads] == 0} continue
    lappend unannotated $pin
}
puts "$top $mode $corner: [expr {$tree ? "propagated" : "ideal"}] clocks, [llength $partitions] partitions,\
    [llength $unannotated] loaded nets without parasitics"
if {$extracted && [llength $unannotated] > 0} {
    error "extracted parasitics miss [llength $unannotated] loaded nets, first [lindex $unannotated 0]"
}
