# floorplan
set core_margin 20.0
set channel 30.0
# A halo of half the channel leaves no rows between partitions, where no
# TopMetal1 strap could reach them.
set sram_halo 15.0
set sram_channel 60.0
# The snapshot pairs' channel also holds the wrappers' 64-bit read and
# write registers of both SRAMs, and the buffers of nets that pass. At 60 um
# it held three quarters of its free rows and more, and in the 32-channel top
# read registers spilled to an SRAM's far edge, 270 um from its pins, and
# missed setup.
set snapshot_channel 80.0
# the band's pins end 180 um short of its east end
set mouth_length 160.0
# The keep-out in the east column's corner reaches this far below the first
# snapshot pair's channel, where the band's nets turn south on Metal2 and
# Metal4 past part1's north-east corner.
set corner_drop 120.0
# least Metal2 and Metal3 spacing, between the sample pins and the notch
set notch_clearance 0.21
set pin_layers_horizontal {Metal3}
set pin_layers_vertical {Metal2 Metal4}
set south_layers {Metal2 Metal4}
# units held in the east block
# The TAP is held there too, beside the memory test it starts: left in the
# band, its own nets and those to the memory test ran along the band, where
# only its five pins need to.
set east_units {u_axi u_regs u_snapshot u_chip_gen u_dump u_mbist u_tap}

# grid
set rail_width 0.44
# TopMetal1 straps of 3.3 um, half again the partition's width, carry the
# east block's current north from the south taps. At 2.2 um the memory test
# of the top's SRAMs dropped 1.27% at the final stage, over the top's 1.2%.
set strap_top_width 3.3
set strap_top_pitch 75.6
set strap_top_pair_spacing 8.0
set strap_top_pair_inset 8.0
set strap5_width 1.6
set strap5_pitch 22.68
# TopMetal2 carries the partitions' current from the taps. With the kit's
# layer resistance the memory test of the partitions' SRAMs dropped 1.32%
# at the top over lines of 10 um at a pitch of 60 um, and 0.77% over lines
# of 15 um at 50 um (0.80% at 20 um and 60 um, but 67% of TopMetal2, near
# the kit's global density limit of 70%).
set tm2_width 15.0
set tm2_spacing 10.0
set tm2_pitch 50.0
set tm2_wide_spacing 5.0
set tap_length 20.0

# spare cells
# A cluster of two rows: two scan flip-flops of the design's reset style and
# twelve gates of ten kinds (Spare cells in the floorplan document).
set spare_rows {
    {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_1}
    {sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_inv_1
     sg13g2_xor2_1 sg13g2_xnor2_1 sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_buf_2}
}
# The clusters beside the sample input hold more exclusive-ors, since a
# change to the sample path (a sign, a conjugate, a swap of I and Q) is
# made of them: four XOR2 and two XNOR2 in place of an AOI, an OAI and a
# NAND2 and NOR2 pair.
set spare_rows_samples {
    {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_1}
    {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_inv_1 sg13g2_xor2_1 sg13g2_xor2_1
     sg13g2_xor2_1 sg13g2_xor2_1 sg13g2_xnor2_1 sg13g2_xnor2_1 sg13g2_mux2_1 sg13g2_buf_2}
}
# The clusters at the register decoder hold NAND2, NOR2 and INV in place of
# the exclusive-ors, since a register's write enable and read multiplexer
# are AND-OR trees, which a spare change builds of alternating NAND2 and
# NOR2 with inverters at their inputs: revision C's decode of two register
# bits took 62 such gates, and with the general clusters there it ran out
# of them and took spares up to 600 um apart.
set spare_rows_decoder {
    {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_1}
    {sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_nor2_1
     sg13g2_inv_1 sg13g2_inv_1 sg13g2_inv_1 sg13g2_inv_1 sg13g2_mux2_1 sg13g2_a21oi_1}
}
# two along the band and a 3 x 4 grid over the east block, and more where
# changes land: three pairs at the register decoder and the interrupt
# registers, at these shares of the east block's height above the AXI pins,
# two pairs at the band's east end beside the sample input, and one at the
# band's west end. A pair right under the E1 pins took the room beside their
# input buffers, where the 32-channel top then found no place for an
# antenna diode (one violation at global route). The band's routes bind:
# with ten clusters in it the global route overflowed by 133 tracks, with
# six to eight by 27 to 72, and with these seven by 7 to 26.
set spare_band_points 2
set spare_grid {3 4}
set spare_decoder_shares {0.3 0.45 0.6}
# clusters keep this far from the first free row in from each signal pin
set spare_pin_clearance 20.0
set spare_edge_inset 40.0

# placement
set signal_layers Metal1-TopMetal1
set place_density 0.50
# seeds of the placer's draws (flow/global_place_top.tcl)
set place_seeds {1 2 3 4}

# clock tree and repair
# The top's routed clock wires move the SRAMs' lead by 0 to 0.1 ns from the
# tree's estimate, so its tree aims lower than the partition's, at 0.325 ns,
# and takes a try from 0.29 ns.
set sram_lead_window {0.29 0.35}
set sram_lead_aim 0.325
# The 32-channel top's partition clock pins are asked to come 0.2 ns later
# than their models' clock-tree latency alone would put them. Without it,
# that top's partition registers stood ahead of its own by 0.30 ns on
# average at the slow corner and 0.16 ns at the fast corner once routed, as
# the top's routed clock wires, longer than the tree's estimate, delay the
# top's registers more than the partitions' pins. Paths from the partitions
# into the top's registers, most of them into the band's registers of the
# dump data, then missed hold by up to 0.14 ns at global route and took over
# 200 hold cells, while every path into a partition kept 0.18 ns of hold
# slack or more and no path either way came within 1 ns of setup. With
# 0.2 ns its routed partition registers stand 0.00 ns (slow) and 0.02 ns
# (fast) behind the top's. The 48-channel top's stood 0.24 ns (slow) and
# 0.07 ns (fast) ahead and cost some 20 hold cells, and 0.2 ns put them
# 0.11 and 0.09 ns behind, with more hold cells than before (0.88% of the
# cell area against 0.66%) and 0.06 ns less setup slack, so it is asked for
# none and keeps its released tree. Keyed by LANES.
set partition_clock_lag {2 0.2 3 0}
# Sign-off's extraction read a 1.3 mm net from the band to the dump output
# 2% over its driver's load limit, where the router's own read it under.
set cap_margin 10
# The router's hold repair also pads ends that already meet its margin,
# unless told not to. At the top's global route that took 410 cells where 70
# mend every miss, and the top's hold cells came to 2.0% of its cell area.
set hold_pad_met_ends 0
# The port budgets count from the mean clock arrival of the registers.
# Timed flat, as sign-off and the flow time them, the partitions' registers
# move that mean away from the top's own: with the partitions' registers
# ahead of the top's, the sample inputs missed hold by 0.046 ns at the fast
# corner, and with 0.1 ns in hand for every end still by 0.009 ns, and the
# AXI inputs, on clk in shift, by 0.01 ns. So the flow times those inputs
# with 0.07 ns more in hand than the other ends, which keep 0.09 ns.
set hold_margin 0.09
set port_hold_margin 0.07
set sample_ports {smp_valid smp_l1_* smp_l5_*}
set axi_inputs {s_axi_awvalid s_axi_awaddr* s_axi_awprot* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready
    s_axi_arvalid s_axi_araddr* s_axi_arprot* s_axi_rready}
set port_hold_ports [dict create func $sample_ports capture $sample_ports shift [concat $sample_ports $axi_inputs]]

# routing
# Sign-off reads the slow corner with 12% more wire capacitance than the
# router's nominal extraction, and the top's longest nets, such as a scan
# input that crosses the die, lost 0.27 ns by it. Its repair at global route
# keeps 0.3 ns in hand.
set groute_setup_margin 0.3
# Capacity held back for pin access as in the partition, but Metal2 and
# Metal3 keep more of their tracks. Every signal between the partitions and
# the east block runs east through the middle band on Metal3 and Metal5, some
# 730 nets across its last 500 um, where a Metal3 share of 0.5 leaves 800
# tracks, and turns south into the east column on Metal2 and Metal4. The
# top's cells stand at about a third of the free area, so pin access needs
# fewer tracks than in the partition.
set route_adjustments {Metal1 0.65 Metal2 0.5 Metal3 0.25 Metal4 0.05 Metal5 0.15 TopMetal1 0.15}
# a diode beside each gate of an input port (flow/groute.tcl)
set port_diodes 1
