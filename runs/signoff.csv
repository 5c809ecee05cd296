name,figure,value
aspp,bench_channel_cycles,144
aspp,bench_conflict_stall_percent,0
aspp,bench_image_hold_cycles,0
aspp,cell_area_um2,6902.83
aspp,core_area_um2,87275.9
aspp,die_area_um2,88532.9
aspp,excepted_endpoints,0
aspp,exceptions,4
aspp,hold_slack_ns,0.005828
aspp,period_ns,0.909
aspp,power_mw,244.223
aspp,setup_slack_ns,0.022629
aspp,synth_cells,26733
aspp,timed_endpoints,61029
aspp,wire_length_um,629081
aspp_branch,bench_channel_cycles,144
aspp_branch,bench_conflict_stall_percent,0
aspp_branch,bench_image_hold_cycles,0
aspp_branch,cell_area_um2,4446.33
aspp_branch,core_area_um2,13164
aspp_branch,die_area_um2,13610.1
aspp_branch,excepted_endpoints,0
aspp_branch,exceptions,4
aspp_branch,hold_slack_ns,0.007019
aspp_branch,period_ns,0.909
aspp_branch,power_mw,35.4855
aspp_branch,setup_slack_ns,0.022678
aspp_branch,synth_cells,26906
aspp_branch,timed_endpoints,30194
aspp_branch,wire_length_um,201909
aspp_branch_eco,bench_channel_cycles,144
aspp_branch_eco,bench_conflict_stall_percent,0
aspp_branch_eco,bench_image_hold_cycles,0
aspp_branch_eco,cell_area_um2,4580.44
aspp_branch_eco,core_area_um2,13164
aspp_branch_eco,die_area_um2,13610.1
aspp_branch_eco,excepted_endpoints,0
aspp_branch_eco,exceptions,4
aspp_branch_eco,hold_slack_ns,0.00606
aspp_branch_eco,period_ns,0.909
aspp_branch_eco,power_mw,35.8713
aspp_branch_eco,setup_slack_ns,0.026964
aspp_branch_eco,synth_cells,26906
aspp_branch_eco,timed_endpoints,17410
aspp_branch_eco,wire_length_um,203136
aspp_eco,bench_channel_cycles,144
aspp_eco,bench_conflict_stall_percent,0
aspp_eco,bench_image_hold_cycles,0
aspp_eco,cell_area_um2,7309.29
aspp_eco,core_area_um2,87275.9
aspp_eco,die_area_um2,88532.9
aspp_eco,excepted_endpoints,0
aspp_eco,exceptions,4
aspp_eco,hold_slack_ns,0.006959
aspp_eco,period_ns,0.909
aspp_eco,power_mw,246.172
aspp_eco,setup_slack_ns,0.013727
aspp_eco,synth_cells,25614
aspp_eco,timed_endpoints,33354
aspp_eco,wire_length_um,636482
