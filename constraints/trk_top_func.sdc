set trk_mode func
set clk_period 8.0

# clk
create_clock -name clk -period $clk_period [get_ports clk]

# The aclk gate is found by its cell and name, so that the same query serves
# synthesis, where the hierarchy is kept, and the flat layout.
set aclk_gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1 && full_name =~ *u_aclk_gate*"]

# aclk is clk gated on every second edge by the toggle flop aclk_phase
create_generated_clock -name aclk -source [get_ports clk] -edges {1 2 5} \
    [get_pins -of_objects $aclk_gate -filter "direction == output"]

# tck
create_clock -name tck -period 50.0 [get_ports tap_tck]

source [file join [file dirname [info script]] trk_common.sdc]

# functional mode: the tck multiplexer passes tap_tck and the reset bypass is off
set_case_analysis 0 [get_ports scan_mode]
# functional mode: no scan shift, so the aclk gate follows aclk_phase
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] trk_top_ports.sdc]
source [file join [file dirname [info script]] trk_top_async.sdc]
source [file join [file dirname [info script]] trk_top_tck.sdc]
