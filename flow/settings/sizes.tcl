# made by flow/size.tcl from the synthesis areas, so rerun that rather than edit this
# trk_part: cells with scan flops 0.638 mm2, SRAMs 0.300 mm2, core 1.433 mm2
# trk_top: cells with scan flops 0.299 mm2, SRAMs 0.798 mm2, content with halos 1.452 mm2
# L: 3.449 x 2.877 mm less a notch of 1.115 x 1.334 mm (15.0%), 8.43 mm2 (+1.43 mm2 against 7.0)
set part_width 1131.84
set part_height 1292.76
set top_width 3449.28
set top_height 2876.58
set notch_x 2334.24
set notch_y 1542.24
set band_height 250.00
