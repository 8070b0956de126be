name,figure,value
trk_part,bench_cycles,62532
trk_part,bench_mbist_cycles,11609
trk_part,bench_mbist_pdl_all_cycles,5375
trk_part,bench_mbist_pdl_cycles,10812
trk_part,bench_replay_cycles,8192
trk_part,cell_area_um2,696956
trk_part,core_area_um2,1.43014e+06
trk_part,die_area_um2,1.4632e+06
trk_part,excepted_endpoints,0
trk_part,exceptions,6
trk_part,hold_slack_ns,0.043271
trk_part,period_ns,8
trk_part,power_mw,35.9081
trk_part,setup_slack_ns,0.573425
trk_part,synth_cells,27696
trk_part,timed_endpoints,85076
trk_part,wire_length_um,2.45915e+06
trk_top,bench_cycles,62532
trk_top,bench_mbist_cycles,11609
trk_top,bench_mbist_pdl_all_cycles,5375
trk_top,bench_mbist_pdl_cycles,10812
trk_top,bench_replay_cycles,8192
trk_top,cell_area_um2,349920
trk_top,core_area_um2,5.19301e+06
trk_top,die_area_um2,9.92213e+06
trk_top,excepted_endpoints,5894
trk_top,exceptions,16
trk_top,hold_slack_ns,0.118643
trk_top,max_delays_ns,48
trk_top,period_ns,8
trk_top,power_mw,167.643
trk_top,setup_slack_ns,0.141164
trk_top,synth_cells,14638
trk_top,timed_endpoints,41582
trk_top,wire_length_um,3.14774e+06
