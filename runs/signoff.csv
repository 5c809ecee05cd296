name,figure,value
aspp_branch,bench_channel_cycles,144
aspp_branch,bench_conflict_stall_percent,0
aspp_branch,bench_image_hold_cycles,0
aspp_branch,cell_area_um2,4497.38
aspp_branch,core_area_um2,13164
aspp_branch,die_area_um2,13610.1
aspp_branch,excepted_endpoints,0
aspp_branch,exceptions,4
aspp_branch,hold_slack_ns,0.005904
aspp_branch,period_ns,0.909
aspp_branch,power_mw,35.6083
aspp_branch,setup_slack_ns,0.032088
aspp_branch,synth_cells,26750
aspp_branch,timed_endpoints,17410
aspp_branch,wire_length_um,199335
