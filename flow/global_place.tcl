source flow/common.tcl
source flow/settings/$level.tcl
open_stage spares

set_routing_layers -signal $signal_layers
global_placement -timing_driven -density $place_density

save_stage global_place
