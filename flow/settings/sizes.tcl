# made by flow/size.tcl from the synthesis areas, so rerun that rather than edit this
# trk_part: cells with scan flops 0.638 mm2, SRAMs 0.300 mm2, core 1.484 mm2
# trk_top: cells with scan flops 0.299 mm2, SRAMs 0.798 mm2, content with halos 1.476 mm2
# L: 3.505 x 2.922 mm less a notch of 1.132 x 1.353 mm (15.0%), 8.71 mm2 (+1.71 mm2 against 7.0)
set part_width 1151.04
set part_height 1315.44
set top_width 3504.96
set top_height 2921.94
set notch_x 2372.64
set notch_y 1568.70
set band_height 250.00
