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
trk_part-lanes2,bench_cycles,104662
trk_part-lanes2,bench_mbist_cycles,11615
trk_part-lanes2,bench_mbist_pdl_all_cycles,5375
trk_part-lanes2,bench_mbist_pdl_cycles,10812
trk_part-lanes2,bench_replay_cycles,8192
trk_part-lanes2,cell_area_um2,515235
trk_part-lanes2,core_area_um2,1.13449e+06
trk_part-lanes2,die_area_um2,1.16394e+06
trk_part-lanes2,excepted_endpoints,0
trk_part-lanes2,exceptions,6
trk_part-lanes2,hold_slack_ns,0.036762
trk_part-lanes2,period_ns,8
trk_part-lanes2,power_mw,25.6779
trk_part-lanes2,setup_slack_ns,0.62135
trk_part-lanes2,synth_cells,20502
trk_part-lanes2,timed_endpoints,62752
trk_part-lanes2,wire_length_um,1.85025e+06
trk_part-lanes3,bench_cycles,107258
trk_part-lanes3,bench_mbist_cycles,11615
trk_part-lanes3,bench_mbist_pdl_all_cycles,5375
trk_part-lanes3,bench_mbist_pdl_cycles,10812
trk_part-lanes3,bench_replay_cycles,8192
trk_part-lanes3,cell_area_um2,702467
trk_part-lanes3,core_area_um2,1.43014e+06
trk_part-lanes3,die_area_um2,1.4632e+06
trk_part-lanes3,excepted_endpoints,0
trk_part-lanes3,exceptions,6
trk_part-lanes3,hold_slack_ns,0.040309
trk_part-lanes3,period_ns,8
trk_part-lanes3,power_mw,35.6994
trk_part-lanes3,setup_slack_ns,0.22924
trk_part-lanes3,synth_cells,27696
trk_part-lanes3,timed_endpoints,85300
trk_part-lanes3,wire_length_um,2.46323e+06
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
trk_top-lanes2,bench_cycles,104662
trk_top-lanes2,bench_mbist_cycles,11615
trk_top-lanes2,bench_mbist_pdl_all_cycles,5375
trk_top-lanes2,bench_mbist_pdl_cycles,10812
trk_top-lanes2,bench_replay_cycles,8192
trk_top-lanes2,cell_area_um2,375238
trk_top-lanes2,core_area_um2,7.93147e+06
trk_top-lanes2,die_area_um2,8.17696e+06
trk_top-lanes2,excepted_endpoints,6428
trk_top-lanes2,exceptions,16
trk_top-lanes2,hold_slack_ns,0.100281
trk_top-lanes2,max_delays_ns,48
trk_top-lanes2,period_ns,8
trk_top-lanes2,power_mw,127.684
trk_top-lanes2,setup_slack_ns,0.508518
trk_top-lanes2,synth_cells,15449
trk_top-lanes2,timed_endpoints,44699
trk_top-lanes2,wire_length_um,2.3158e+06
trk_top-lanes3,bench_cycles,107258
trk_top-lanes3,bench_mbist_cycles,11615
trk_top-lanes3,bench_mbist_pdl_all_cycles,5375
trk_top-lanes3,bench_mbist_pdl_cycles,10812
trk_top-lanes3,bench_replay_cycles,8192
trk_top-lanes3,cell_area_um2,376501
trk_top-lanes3,core_area_um2,4.93871e+06
trk_top-lanes3,die_area_um2,9.6443e+06
trk_top-lanes3,excepted_endpoints,6428
trk_top-lanes3,exceptions,16
trk_top-lanes3,hold_slack_ns,0.125226
trk_top-lanes3,max_delays_ns,48
trk_top-lanes3,period_ns,8
trk_top-lanes3,power_mw,168.231
trk_top-lanes3,setup_slack_ns,0.521393
trk_top-lanes3,synth_cells,15449
trk_top-lanes3,timed_endpoints,44699
trk_top-lanes3,wire_length_um,2.64928e+06
trk_top_revision_b-lanes2,bench_cycles,104672
trk_top_revision_b-lanes2,bench_mbist_cycles,11615
trk_top_revision_b-lanes2,bench_mbist_pdl_all_cycles,5375
trk_top_revision_b-lanes2,bench_mbist_pdl_cycles,10812
trk_top_revision_b-lanes2,bench_replay_cycles,8192
trk_top_revision_b-lanes2,cell_area_um2,375372
trk_top_revision_b-lanes2,core_area_um2,7.93147e+06
trk_top_revision_b-lanes2,die_area_um2,8.17696e+06
trk_top_revision_b-lanes2,excepted_endpoints,6428
trk_top_revision_b-lanes2,exceptions,16
trk_top_revision_b-lanes2,hold_slack_ns,0.100164
trk_top_revision_b-lanes2,max_delays_ns,48
trk_top_revision_b-lanes2,period_ns,8
trk_top_revision_b-lanes2,power_mw,127.7
trk_top_revision_b-lanes2,setup_slack_ns,0.514982
trk_top_revision_b-lanes2,synth_cells,15531
trk_top_revision_b-lanes2,timed_endpoints,44723
trk_top_revision_b-lanes2,wire_length_um,2.32008e+06
trk_top_revision_b-lanes3,bench_cycles,107268
trk_top_revision_b-lanes3,bench_mbist_cycles,11615
trk_top_revision_b-lanes3,bench_mbist_pdl_all_cycles,5375
trk_top_revision_b-lanes3,bench_mbist_pdl_cycles,10812
trk_top_revision_b-lanes3,bench_replay_cycles,8192
trk_top_revision_b-lanes3,cell_area_um2,376635
trk_top_revision_b-lanes3,core_area_um2,4.93871e+06
trk_top_revision_b-lanes3,die_area_um2,9.6443e+06
trk_top_revision_b-lanes3,excepted_endpoints,6428
trk_top_revision_b-lanes3,exceptions,16
trk_top_revision_b-lanes3,hold_slack_ns,0.125222
trk_top_revision_b-lanes3,max_delays_ns,48
trk_top_revision_b-lanes3,period_ns,8
trk_top_revision_b-lanes3,power_mw,168.251
trk_top_revision_b-lanes3,setup_slack_ns,0.521172
trk_top_revision_b-lanes3,synth_cells,15531
trk_top_revision_b-lanes3,timed_endpoints,44723
trk_top_revision_b-lanes3,wire_length_um,2.65251e+06
trk_top_revision_c-lanes2,bench_cycles,104672
trk_top_revision_c-lanes2,bench_mbist_cycles,11615
trk_top_revision_c-lanes2,bench_mbist_pdl_all_cycles,5375
trk_top_revision_c-lanes2,bench_mbist_pdl_cycles,10812
trk_top_revision_c-lanes2,bench_replay_cycles,8192
trk_top_revision_c-lanes2,cell_area_um2,375372
trk_top_revision_c-lanes2,core_area_um2,7.93147e+06
trk_top_revision_c-lanes2,die_area_um2,8.17696e+06
trk_top_revision_c-lanes2,excepted_endpoints,6428
trk_top_revision_c-lanes2,exceptions,16
trk_top_revision_c-lanes2,hold_slack_ns,0.100344
trk_top_revision_c-lanes2,max_delays_ns,48
trk_top_revision_c-lanes2,period_ns,8
trk_top_revision_c-lanes2,power_mw,127.711
trk_top_revision_c-lanes2,setup_slack_ns,0.514062
trk_top_revision_c-lanes2,synth_cells,17254
trk_top_revision_c-lanes2,timed_endpoints,44731
trk_top_revision_c-lanes2,wire_length_um,2.33295e+06
trk_top_revision_c-lanes3,bench_cycles,107268
trk_top_revision_c-lanes3,bench_mbist_cycles,11615
trk_top_revision_c-lanes3,bench_mbist_pdl_all_cycles,5375
trk_top_revision_c-lanes3,bench_mbist_pdl_cycles,10812
trk_top_revision_c-lanes3,bench_replay_cycles,8192
trk_top_revision_c-lanes3,cell_area_um2,376635
trk_top_revision_c-lanes3,core_area_um2,4.93871e+06
trk_top_revision_c-lanes3,die_area_um2,9.6443e+06
trk_top_revision_c-lanes3,excepted_endpoints,6428
trk_top_revision_c-lanes3,exceptions,16
trk_top_revision_c-lanes3,hold_slack_ns,0.1214
trk_top_revision_c-lanes3,max_delays_ns,48
trk_top_revision_c-lanes3,period_ns,8
trk_top_revision_c-lanes3,power_mw,168.258
trk_top_revision_c-lanes3,setup_slack_ns,0.520199
trk_top_revision_c-lanes3,synth_cells,17254
trk_top_revision_c-lanes3,timed_endpoints,44731
trk_top_revision_c-lanes3,wire_length_um,2.66317e+06
