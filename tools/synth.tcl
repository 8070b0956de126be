# arguments in the order of tools.mk
lassign $argv top lanes out sdc threads
set files [lrange $argv 5 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
file mkdir $out

# the views that layout and sign-off read, cells first since the first file sets the units
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
set_thread_count $threads

# Every flop must have a scan twin for the swap after the floorplan, so the scan
# flops themselves are kept out, but for sg13g2_sdfbbp_1, the kit's only flop
# with a set. Latches, the plain clock gate and the pads have no place here.
set_dont_use -quiet {sg13g2_IOPad* sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_dlhq_1 sg13g2_dlhr_1
    sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1 sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_*}

# A metal-only revision is synthesized with the kinds of the spare cells
# alone (SYNTH_CELLS), with the flops, ties and clock cells, so that its new
# logic maps onto the spares as synthesis built it.
if {[info exists ::env(SYNTH_CELLS)] && $::env(SYNTH_CELLS) ne ""} {
    set_dont_use -quiet {sg13g2_*}
    unset_dont_use -quiet [concat $::env(SYNTH_CELLS) {sg13g2_dfrbp_* sg13g2_dfrbpq_* sg13g2_sdfbbp_1
        sg13g2_tiehi sg13g2_tielo sg13g2_slgcp_1 sg13g2_buf_* sg13g2_inv_*}]
}

# registers as written, so that sign-off can pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across

# the top takes the partition as a black box, its hardened abstract
if {$top eq "trk_top"} {
    read_rtl -top $top -blackbox trk_part $files
} else {
    read_rtl -top $top -parameter LANES=$lanes $files
}
read_sdc -read_dir /opt/signoff $sdc
set_dont_touch [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1"]

synthesize -stages $out/stages
write_netlist -flat -paths $out/$top.v
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_estimate > $out/estimate.rpt
write_register_record -flat $out/registers.tsv
