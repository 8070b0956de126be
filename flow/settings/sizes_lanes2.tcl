# made by flow/size.tcl from the synthesis areas, so rerun that rather than edit this
# trk_part: cells with scan flops 0.467 mm2, SRAMs 0.300 mm2, core 1.129 mm2
# trk_top: cells with scan flops 0.297 mm2, SRAMs 0.798 mm2, content with halos 1.450 mm2
# L: 3.098 x 2.582 mm less a notch of 1.010 x 1.183 mm (14.9%), 6.80 mm2 (-0.20 mm2 against 7.0)
set part_width 1008.48
set part_height 1149.12
set top_width 3097.92
set top_height 2581.74
set notch_x 2087.52
set notch_y 1398.60
set band_height 250.00
