# made by flow/size.tcl around the pinned partition outline, so rerun that rather than edit this
# trk_part: cells with scan flops 0.638 mm2, SRAMs 0.300 mm2, core 1.433 mm2
# trk_top: cells with scan flops 0.315 mm2 (0.223 mm2 in the east column), SRAMs 0.798 mm2, column content with halos 1.383 mm2
# L: 3.434 x 2.809 mm less a notch of 1.084 x 1.334 mm (15.0%), 8.20 mm2 (+1.20 mm2 against 7.0)
# band 180 um: widest cut 541 nets (floor 180 um); column cut 426 nets; 191 south pins
# trk_part: outline pinned at 1131.84 x 1292.76 um (1.463 mm2)
# east column 1099.68 x 1428.84 um: strip 300.2 um (floor 181), south pin span 221.4 um (floor 222), 115.9 um between the SRAM groups
# bounding box 9644302 um2 (goal 8235300), aspect 1.223
set part_width 1131.84
set part_height 1292.76
set top_width 3433.92
set top_height 2808.54
set notch_x 2349.60
set notch_y 1474.20
set band_height 180.00
