name,figure,value
trk_part,bench_cycles,55858
trk_part,bench_mbist_cycles,11609
trk_part,bench_replay_cycles,8192
trk_part,cell_area_um2,696956
trk_part,core_area_um2,1.43014e+06
trk_part,die_area_um2,1.4632e+06
trk_part,excepted_endpoints,0
trk_part,exceptions,6
trk_part,hold_slack_ns,0.043271
trk_part,period_ns,8
trk_part,power_mw,38.0298
trk_part,setup_slack_ns,0.573425
trk_part,synth_cells,27696
trk_part,timed_endpoints,85076
trk_part,wire_length_um,2.45915e+06
