# made by flow/cut_count.tcl on the top placed at LANES = 2, so rerun that rather than edit this
# band 151.2 um, widest cut at x = 1490.2 um, column cut at y = 1214.7 um
set band_cut 618
set column_cut 480
set south_pins 191
