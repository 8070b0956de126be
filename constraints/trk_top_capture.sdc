set trk_mode capture
set clk_period 8.0

# clk
create_clock -name clk -period $clk_period [get_ports clk]

# The aclk gate is found by its cell and name, so that the same query serves
# synthesis, where the hierarchy is kept, and the flat layout.
set aclk_gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1 && full_name =~ *u_aclk_gate*"]

# aclk stays divided in capture, where the toggle flop aclk_phase is loaded by its chain
create_generated_clock -name aclk -source [get_ports clk] -edges {1 2 5} \
    [get_pins -of_objects $aclk_gate -filter "direction == output"]

source [file join [file dirname [info script]] trk_common.sdc]

# scan mode: the tck multiplexer hands the TAP to clk and rst_n bypasses the synchronizers
set_case_analysis 1 [get_ports scan_mode]
# capture: the chains are not shifting, so the aclk gate follows aclk_phase
set_case_analysis 0 [get_ports scan_en]
# The tester holds rst_n high through a capture and applies resets in shift
# only, so no reset edge is timed in this mode.
set_case_analysis 1 [get_ports rst_n]

source [file join [file dirname [info script]] trk_top_ports.sdc]
source [file join [file dirname [info script]] trk_top_async.sdc]
