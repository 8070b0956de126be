# made by flow/size.tcl from the partition's cells placed at groute, so rerun that rather than edit this
# trk_part: cells with scan flops 0.467 mm2, SRAMs 0.300 mm2, core 1.135 mm2
# trk_top: cells with scan flops 0.315 mm2 (0.223 mm2 in the east column), SRAMs 0.798 mm2, column content with halos 1.383 mm2
# L: 3.131 x 2.612 mm less a notch of 1.000 x 1.225 mm (15.0%), 6.95 mm2 (-0.05 mm2 against 7.0)
# band 200 um: widest cut 618 nets (floor 200 um); column cut 480 nets; 191 south pins
# trk_part: 0.518 mm2 of cells placed at groute, outline 980.64 x 1186.92 um (1.164 mm2)
# east column 1098.72 x 1341.90 um: strip 299.2 um (floor 204), south pin span 220.4 um (floor 222), 29.0 um between the SRAM groups
# bounding box 8176960 um2 (goal 8235300), aspect 1.199
set part_width 980.64
set part_height 1186.92
set top_width 3130.56
set top_height 2611.98
set notch_x 2130.24
set notch_y 1387.26
set band_height 200.00
