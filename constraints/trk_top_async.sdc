# rst_n
# rst_n is asserted asynchronously and released through trk_sync on clk (or, in
# scan mode, held by the tester), so only a bound of one clk period is kept.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold relation to a clock edge, since its release is timed behind the synchronizer.
set_false_path -hold -from [get_ports rst_n]
