set trk_mode shift
set clk_period 40.0

# clk
create_clock -name clk -period $clk_period [get_ports clk]

source [file join [file dirname [info script]] trk_common.sdc]

# scan mode: the scan bypasses are on
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] trk_part_ports.sdc]
