source flow/common.tcl
source flow/settings/$level.tcl
open_stage scan_stitch

set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# port buffers, then slew, load and fanout repair
# A chain may end on a spare flop, which is kept from sizing and buffering,
# and buffer_ports would leave its scan output unbuffered, so such a flop is
# set free for buffer_ports alone.
set chain_ends {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {![string match scan_out* [$bterm getName]] || $net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
    set driver [[$net getFirstOutput] getInst]
    if {[$driver isDoNotTouch]} {
        $driver setDoNotTouch 0
        lappend chain_ends $driver
    }
}
buffer_ports
foreach inst $chain_ends { $inst setDoNotTouch 1 }
repair_design
detailed_placement

# Long wires driven by the smallest cells cost up to 3 ns on the register
# read paths of the top, so the placed design is sized and buffered for setup.
repair_timing -setup
detailed_placement
check_placement

save_stage place
