# floorplan
set core_margin 6.0
set sram_halo 10.0
set pin_layers {Metal2 Metal4}

# grid
# The bar pattern is that of RM_IHPSG13_1P_512x64_c2_bm_bist: pairs of a VDD
# and a VSS bar, 2.81 um wide, every 11.24 um, 32 pairs from each end, and an
# irregular stretch in the middle that the straps leave alone.
set rail_width 0.44
set strap_top_width 2.2
set strap_top_pitch 37.8
set sram_bar_width 2.81
set sram_bar_pitch 11.24
set sram_bar_pairs 32
set sram_bar_offsets {4.26 428.97}

# spare cells
# A cluster of two rows: two scan flip-flops of the design's reset style and
# twelve gates of ten kinds (Spare cells in the floorplan document).
set spare_rows {
    {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_1}
    {sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_inv_1
     sg13g2_xor2_1 sg13g2_xnor2_1 sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_buf_2}
}
set spare_grid {3 4}
# clusters keep this far from the first free row in from each signal pin
set spare_pin_clearance 20.0
set spare_edge_inset 30.0

# placement
set signal_layers Metal1-Metal5
set place_density 0.68

# clock tree and repair
set sram_lead_window {0.32 0.38}
set cap_margin 0
set hold_margin 0.03
set port_hold_margin 0
set hold_pad_met_ends 1

# routing
set groute_setup_margin 0.05
# Capacity is held back for pin access most on Metal2 and Metal3, which cell
# pins crowd, and little above, where wires are long and straight. Metal4
# keeps nearly all of its tracks: the read registers and multiplexers line up
# along the SRAMs' pin edges, and their select nets run up to 500 um along
# these columns, which overflowed vertical edges there at 0.1.
set route_adjustments {Metal1 0.65 Metal2 0.6 Metal3 0.5 Metal4 0.05 Metal5 0.15 TopMetal1 0.15}
# The inputs come from the top, whose diodes stand beside them.
set port_diodes 0
