set trk_mode func
set clk_period 8.0

# clk
create_clock -name clk -period $clk_period [get_ports clk]

source [file join [file dirname [info script]] trk_common.sdc]

# functional mode: scan is off
set_case_analysis 0 [get_ports scan_mode]
# functional mode: no scan shift
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] trk_part_ports.sdc]
