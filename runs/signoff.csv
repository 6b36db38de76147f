name,figure,value
refs_part,bench_bist_status_cycles,3670
refs_part,bench_block_interval_cycles,10
refs_part,bench_lanes,2
refs_part,block_lane_cycles,20
refs_part,cell_area_um2,4230.14
refs_part,core_area_um2,24427.9
refs_part,die_area_um2,25109.7
refs_part,excepted_endpoints,1948
refs_part,exceptions,11
refs_part,hold_slack_ns,0.013561
refs_part,max_delays_ns,10.943
refs_part,period_ns,0.943
refs_part,power_mw,37.785
refs_part,setup_slack_ns,0.042549
refs_part,synth_cells,23321
refs_part,timed_endpoints,58651
refs_part,wire_length_um,210870
refs_top,bench_bist_status_cycles,3670
refs_top,bench_block_interval_cycles,10
refs_top,bench_lanes,2
refs_top,block_lane_cycles,20
refs_top,cell_area_um2,8572.65
refs_top,core_area_um2,261384
refs_top,die_area_um2,262968
refs_top,excepted_endpoints,17987
refs_top,exceptions,27
refs_top,hold_slack_ns,0.007992
refs_top,max_delays_ns,15.943
refs_top,period_ns,0.943
refs_top,power_mw,317.584
refs_top,setup_slack_ns,0.01546
refs_top,synth_cells,32273
refs_top,timed_endpoints,121514
refs_top,wire_length_um,663921
refs_top_eco1,bench_bist_status_cycles,3670
refs_top_eco1,bench_block_interval_cycles,10
refs_top_eco1,bench_lanes,2
refs_top_eco1,block_lane_cycles,20
refs_top_eco1,cell_area_um2,8294.58
refs_top_eco1,core_area_um2,261384
refs_top_eco1,die_area_um2,262968
refs_top_eco1,excepted_endpoints,27201
refs_top_eco1,exceptions,27
refs_top_eco1,hold_slack_ns,0.005536
refs_top_eco1,max_delays_ns,15.943
refs_top_eco1,period_ns,0.943
refs_top_eco1,power_mw,316.52
refs_top_eco1,setup_slack_ns,0.015712
refs_top_eco1,synth_cells,30763
refs_top_eco1,timed_endpoints,119693
refs_top_eco1,wire_length_um,657009
