# Port budgets count from the mean clock arrival at the registers, so the
# arrival procedure is called once per clock after clocks, case analysis and loads.
source /opt/signoff/sdc.tcl

set on_clk [at_mean_arrival clk]
set tester [expr {0.4 * $clk_period}]

# samples
set budget [expr {$trk_mode eq "shift" ? $tester : 2.8}]
set_input_delay {*}$on_clk -max $budget [get_ports {smp_valid smp_l1_* smp_l5_*}]
set_input_delay {*}$on_clk -min 0.0 [get_ports {smp_valid smp_l1_* smp_l5_*}]

# dump stream
set budget [expr {$trk_mode eq "shift" ? $tester : 4.0}]
set_input_delay {*}$on_clk -max $budget [get_ports dump_ready]
set_input_delay {*}$on_clk -min 0.0 [get_ports dump_ready]
set_output_delay {*}$on_clk -max $budget [get_ports {dump_valid dump_data[*] dump_last}]
set_output_delay {*}$on_clk -min 0.0 [get_ports {dump_valid dump_data[*] dump_last}]

# aclk phase
# The SoC samples aclk_phase with clk to find the aclk edges, as it takes the
# dump stream, so it gets the dump budget. It comes straight from its flop.
set_output_delay {*}$on_clk -max $budget [get_ports aclk_phase]
set_output_delay {*}$on_clk -min 0.0 [get_ports aclk_phase]

# AXI4-Lite and irq
set axi_in [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_awprot[*] s_axi_wvalid s_axi_wdata[*]
    s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_arprot[*] s_axi_rready}]
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
    s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*] irq}]
if {$trk_mode eq "shift"} {
    set on_axi $on_clk
    set budget $tester
} else {
    set on_axi [at_mean_arrival aclk]
    set budget 7.2
}
set_input_delay {*}$on_axi -max $budget $axi_in
set_input_delay {*}$on_axi -min 0.0 $axi_in
set_output_delay {*}$on_axi -max $budget $axi_out
set_output_delay {*}$on_axi -min 0.0 $axi_out

# TAP
# In scan mode the TAP runs on clk. Its tdo flop launches on the falling edge,
# so in capture the tester strobe is moved to a fifth of the period.
if {$trk_mode eq "shift"} {
    set on_tap $on_clk
    set budget $tester
} elseif {$trk_mode eq "capture"} {
    set on_tap $on_clk
    set budget [expr {0.2 * $clk_period}]
} else {
    set on_tap [at_mean_arrival tck]
    set budget [expr {0.4 * 50.0}]
}
set_input_delay {*}$on_tap -max $budget [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$on_tap -min 0.0 [get_ports {tap_tms tap_tdi}]
set_output_delay {*}$on_tap -max $budget [get_ports tap_tdo]
set_output_delay {*}$on_tap -min 0.0 [get_ports tap_tdo]

# scan
set_input_delay {*}$on_clk -max $tester [get_ports {scan_mode scan_en scan_in[*]}]
set_input_delay {*}$on_clk -min 0.0 [get_ports {scan_mode scan_en scan_in[*]}]
set_output_delay {*}$on_clk -max $tester [get_ports {scan_out[*]}]
set_output_delay {*}$on_clk -min 0.0 [get_ports {scan_out[*]}]
