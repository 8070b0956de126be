# tap_trst_n
# tap_trst_n is asserted asynchronously and released through trk_sync on tck,
# so only a bound of one clk period is kept.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports tap_trst_n]
# tap_trst_n has no hold relation to a clock edge, since its release is timed behind the synchronizer.
set_false_path -hold -from [get_ports tap_trst_n]

# tck and clk
# The memory test start toggle crosses from tck to clk through a trk_sync pair,
# and the mode bits are held stable while it is in flight. The bound of one clk
# period lets the mode bits settle before the toggle leaves the synchronizer.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# tck and clk are asynchronous, so the synchronizer and not a hold check protects this crossing.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# The done level crosses from clk to tck through a trk_sync pair, and the fail
# bits are held stable with it. One clk period is far below the two tck cycles
# that the synchronizer takes.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# tck and clk are asynchronous, so the synchronizer and not a hold check protects this crossing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# aclk and tck
# An aclk register reaches a tck register only along a scan chain, through the
# lockup latch that joins the aclk branch to the tck branch. The path carries
# data only in shift, where the TAP runs on clk, so it is kept to the same
# bound as the other paths between the domains.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks aclk] -to [get_clocks tck]
# aclk and tck are asynchronous outside scan mode, so no hold check applies.
set_false_path -hold -from [get_clocks aclk] -to [get_clocks tck]
