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
trk_part-lanes2,cell_area_um2,512904
trk_part-lanes2,core_area_um2,1.13449e+06
trk_part-lanes2,die_area_um2,1.16394e+06
trk_part-lanes2,excepted_endpoints,0
trk_part-lanes2,exceptions,6
trk_part-lanes2,hold_slack_ns,0.040539
trk_part-lanes2,period_ns,8
trk_part-lanes2,power_mw,26.0252
trk_part-lanes2,setup_slack_ns,0.511559
trk_part-lanes2,synth_cells,20502
trk_part-lanes2,timed_endpoints,62528
trk_part-lanes2,wire_length_um,1.84328e+06
trk_part-lanes3,bench_cycles,107258
trk_part-lanes3,bench_mbist_cycles,11615
trk_part-lanes3,bench_mbist_pdl_all_cycles,5375
trk_part-lanes3,bench_mbist_pdl_cycles,10812
trk_part-lanes3,bench_replay_cycles,8192
trk_part-lanes3,cell_area_um2,696956
trk_part-lanes3,core_area_um2,1.43014e+06
trk_part-lanes3,die_area_um2,1.4632e+06
trk_part-lanes3,excepted_endpoints,0
trk_part-lanes3,exceptions,6
trk_part-lanes3,hold_slack_ns,0.043271
trk_part-lanes3,period_ns,8
trk_part-lanes3,power_mw,34.9313
trk_part-lanes3,setup_slack_ns,0.573425
trk_part-lanes3,synth_cells,27696
trk_part-lanes3,timed_endpoints,85076
trk_part-lanes3,wire_length_um,2.45915e+06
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
trk_top-lanes2,cell_area_um2,364208
trk_top-lanes2,core_area_um2,7.93147e+06
trk_top-lanes2,die_area_um2,8.17696e+06
trk_top-lanes2,excepted_endpoints,6318
trk_top-lanes2,exceptions,16
trk_top-lanes2,hold_slack_ns,0.091203
trk_top-lanes2,max_delays_ns,48
trk_top-lanes2,period_ns,8
trk_top-lanes2,power_mw,128.571
trk_top-lanes2,setup_slack_ns,0.698864
trk_top-lanes2,synth_cells,15374
trk_top-lanes2,timed_endpoints,44126
trk_top-lanes2,wire_length_um,2.27219e+06
trk_top-lanes3,bench_cycles,107258
trk_top-lanes3,bench_mbist_cycles,11615
trk_top-lanes3,bench_mbist_pdl_all_cycles,5375
trk_top-lanes3,bench_mbist_pdl_cycles,10812
trk_top-lanes3,bench_replay_cycles,8192
trk_top-lanes3,cell_area_um2,366179
trk_top-lanes3,core_area_um2,4.93871e+06
trk_top-lanes3,die_area_um2,9.6443e+06
trk_top-lanes3,excepted_endpoints,6318
trk_top-lanes3,exceptions,16
trk_top-lanes3,hold_slack_ns,0.115738
trk_top-lanes3,max_delays_ns,48
trk_top-lanes3,period_ns,8
trk_top-lanes3,power_mw,164.956
trk_top-lanes3,setup_slack_ns,0.330882
trk_top-lanes3,synth_cells,15374
trk_top-lanes3,timed_endpoints,44126
trk_top-lanes3,wire_length_um,2.55065e+06
trk_top_revision_b-lanes2,bench_cycles,104672
trk_top_revision_b-lanes2,bench_mbist_cycles,11615
trk_top_revision_b-lanes2,bench_mbist_pdl_all_cycles,5375
trk_top_revision_b-lanes2,bench_mbist_pdl_cycles,10812
trk_top_revision_b-lanes2,bench_replay_cycles,8192
trk_top_revision_b-lanes2,cell_area_um2,364783
trk_top_revision_b-lanes2,core_area_um2,7.93147e+06
trk_top_revision_b-lanes2,die_area_um2,8.17696e+06
trk_top_revision_b-lanes2,excepted_endpoints,6330
trk_top_revision_b-lanes2,exceptions,16
trk_top_revision_b-lanes2,hold_slack_ns,0.091192
trk_top_revision_b-lanes2,max_delays_ns,48
trk_top_revision_b-lanes2,period_ns,8
trk_top_revision_b-lanes2,power_mw,128.641
trk_top_revision_b-lanes2,setup_slack_ns,0.701213
trk_top_revision_b-lanes2,synth_cells,15486
trk_top_revision_b-lanes2,timed_endpoints,44198
trk_top_revision_b-lanes2,wire_length_um,2.2854e+06
trk_top_revision_b-lanes3,bench_cycles,107268
trk_top_revision_b-lanes3,bench_mbist_cycles,11615
trk_top_revision_b-lanes3,bench_mbist_pdl_all_cycles,5375
trk_top_revision_b-lanes3,bench_mbist_pdl_cycles,10812
trk_top_revision_b-lanes3,bench_replay_cycles,8192
trk_top_revision_b-lanes3,cell_area_um2,366759
trk_top_revision_b-lanes3,core_area_um2,4.93871e+06
trk_top_revision_b-lanes3,die_area_um2,9.6443e+06
trk_top_revision_b-lanes3,excepted_endpoints,6330
trk_top_revision_b-lanes3,exceptions,16
trk_top_revision_b-lanes3,hold_slack_ns,0.115713
trk_top_revision_b-lanes3,max_delays_ns,48
trk_top_revision_b-lanes3,period_ns,8
trk_top_revision_b-lanes3,power_mw,165.013
trk_top_revision_b-lanes3,setup_slack_ns,0.330829
trk_top_revision_b-lanes3,synth_cells,15486
trk_top_revision_b-lanes3,timed_endpoints,44198
trk_top_revision_b-lanes3,wire_length_um,2.55595e+06
