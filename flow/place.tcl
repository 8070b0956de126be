source flow/common.tcl
source flow/settings/$level.tcl
open_stage scan_stitch

set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# port buffers, then slew, load and fanout repair
buffer_ports
repair_design
detailed_placement

# Long wires driven by the smallest cells cost up to 3 ns on the register
# read paths of the top, so the placed design is sized and buffered for setup.
repair_timing -setup
detailed_placement
check_placement

save_stage place
