source /opt/signoff/sdc.tcl

set on_clk [at_mean_arrival clk]

# Every partition port but clk, rst_n and scan is registered inside the
# partition, and the top keeps a register stage of its own for each partition
# in the middle band, so a crossing of the band is register to register (at
# most one gate between, as on dump_ready). The top is given 3.0 ns of the 8 ns
# cycle: clk-to-Q of its band register (0.5), up to 2 mm of buffered wire to
# the far end of the partition's pin edge (1.5), one gate (0.2) and 0.8 to
# spare. The partition keeps 8.0 - 3.0 - 0.24 = 4.76 ns between a pin and its
# boundary register, which also covers the stream's ready, whose logic here
# reaches the output registers' enables. rst_n comes from the top's reset
# synchronizer through its scan bypass and gets the same 3.0 ns, which leaves
# 4.76 ns to the reset tree here. In shift every port gets half of the 40 ns
# period, which covers the top's 40% tester budget and its wire to the
# partition.
set band [expr {$trk_mode eq "shift" ? 20.0 : 3.0}]

# samples and replay
set inputs [get_ports {smp_* rpl_*}]
set_input_delay {*}$on_clk -max $band $inputs
set_input_delay {*}$on_clk -min 0.0 $inputs

# chip SRAM reads
set_output_delay {*}$on_clk -max $band [get_ports {chip_req chip_addr[*]}]
set_output_delay {*}$on_clk -min 0.0 [get_ports {chip_req chip_addr[*]}]
set_input_delay {*}$on_clk -max $band [get_ports {chip_valid chip_data[*]}]
set_input_delay {*}$on_clk -min 0.0 [get_ports {chip_valid chip_data[*]}]

# register bus
set_input_delay {*}$on_clk -max $band [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$on_clk -min 0.0 [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$on_clk -max $band [get_ports {cfg_ack cfg_err cfg_rdata[*]}]
set_output_delay {*}$on_clk -min 0.0 [get_ports {cfg_ack cfg_err cfg_rdata[*]}]

# dump stream
set_input_delay {*}$on_clk -max $band [get_ports dump_ready]
set_input_delay {*}$on_clk -min 0.0 [get_ports dump_ready]
set_output_delay {*}$on_clk -max $band [get_ports {dump_valid dump_data[*] dump_last}]
set_output_delay {*}$on_clk -min 0.0 [get_ports {dump_valid dump_data[*] dump_last}]

# status and memory test
set_output_delay {*}$on_clk -max $band [get_ports {sts_* mbist_done mbist_fail[*]}]
set_output_delay {*}$on_clk -min 0.0 [get_ports {sts_* mbist_done mbist_fail[*]}]
set_input_delay {*}$on_clk -max $band [get_ports mbist_start]
set_input_delay {*}$on_clk -min 0.0 [get_ports mbist_start]

# reset
set_input_delay {*}$on_clk -max $band [get_ports rst_n]
set_input_delay {*}$on_clk -min 0.0 [get_ports rst_n]

# scan
set_input_delay {*}$on_clk -max $band [get_ports {scan_mode scan_en scan_in[*]}]
set_input_delay {*}$on_clk -min 0.0 [get_ports {scan_mode scan_en scan_in[*]}]
set_output_delay {*}$on_clk -max $band [get_ports {scan_out[*]}]
set_output_delay {*}$on_clk -min 0.0 [get_ports {scan_out[*]}]
