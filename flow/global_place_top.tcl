source flow/common.tcl
source flow/settings/$level.tcl
open_stage spares

# The east block's fence holds its units during global placement alone. The
# placer adds buffers that join no fence, and the legalizer moves such cells
# out of a fence, up to 1.3 mm into the band. So the placer leaves the netlist
# as it is, and the fence ends before repair and legalization.
set_routing_layers -signal $signal_layers
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

set block [ord::get_db_block]
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

save_stage global_place
