set trk_mode capture
set clk_period 8.0

# clk
create_clock -name clk -period $clk_period [get_ports clk]

source [file join [file dirname [info script]] trk_common.sdc]

# scan mode: the scan bypasses are on
set_case_analysis 1 [get_ports scan_mode]
# capture: the chains are not shifting
set_case_analysis 0 [get_ports scan_en]
# The tester holds rst_n high through a capture and applies resets in shift
# only, so no reset edge is timed in this mode.
set_case_analysis 1 [get_ports rst_n]

source [file join [file dirname [info script]] trk_part_ports.sdc]
