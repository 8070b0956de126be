set trk_mode shift
set clk_period 40.0

# clk, which also clocks the aclk registers, since scan_en opens the aclk gate
create_clock -name clk -period $clk_period [get_ports clk]

source [file join [file dirname [info script]] trk_common.sdc]

# scan mode: the tck multiplexer hands the TAP to clk and rst_n bypasses the synchronizers
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] trk_top_ports.sdc]
source [file join [file dirname [info script]] trk_top_async.sdc]
