# made by flow/size.tcl from the synthesis areas, so rerun that rather than edit this
# trk_part: cells with scan flops 0.644 mm2, SRAMs 0.300 mm2, core 1.494 mm2
# trk_top: cells with scan flops 0.297 mm2, SRAMs 0.798 mm2, content with halos 1.474 mm2
# L: 3.426 x 2.858 mm less a notch of 1.068 x 1.372 mm (15.0%), 8.33 mm2 (+1.33 mm2 against 7.0)
set part_width 1143.84
set part_height 1334.34
set top_width 3426.24
set top_height 2857.68
set notch_x 2358.24
set notch_y 1485.54
set band_height 150.00
