# made by flow/cut_count.tcl on the top placed at LANES = 3, so rerun that rather than edit this
# band 245.7 um, widest cut at x = 1830.2 um, column cut at y = 1305.4 um
set band_cut 541
set column_cut 426
set south_pins 191
