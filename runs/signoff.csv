name,figure,value
vtc_cluster,bench_lane_busy_pct,94.11
vtc_cluster,bench_link_busy_pct,100
vtc_cluster,cell_area_um2,3828.91
vtc_cluster,core_area_um2,60062.3
vtc_cluster,die_area_um2,60062.3
vtc_cluster,excepted_endpoints,328
vtc_cluster,exceptions,10
vtc_cluster,hold_slack_ns,0.009135
vtc_cluster,max_delays_ns,10.709
vtc_cluster,period_ns,0.709
vtc_cluster,power_mw,109.982
vtc_cluster,setup_slack_ns,0.049609
vtc_cluster,synth_cells,13273
vtc_cluster,timed_endpoints,30618
vtc_cluster,wire_length_um,248489
vtc_cluster-1500,bench_lane_busy_pct,94.1
vtc_cluster-1500,bench_link_busy_pct,100
vtc_cluster-1500,cell_area_um2,3865.96
vtc_cluster-1500,core_area_um2,60062.3
vtc_cluster-1500,die_area_um2,60062.3
vtc_cluster-1500,excepted_endpoints,328
vtc_cluster-1500,exceptions,10
vtc_cluster-1500,hold_slack_ns,0.008353
vtc_cluster-1500,max_delays_ns,10.666
vtc_cluster-1500,period_ns,0.666
vtc_cluster-1500,power_mw,119.274
vtc_cluster-1500,setup_slack_ns,0.064495
vtc_cluster-1500,synth_cells,13272
vtc_cluster-1500,timed_endpoints,30618
vtc_cluster-1500,wire_length_um,251674
vtc_cluster-1500-fix,bench_lane_busy_pct,94.1
vtc_cluster-1500-fix,bench_link_busy_pct,100
vtc_cluster-1500-fix,cell_area_um2,3929.89
vtc_cluster-1500-fix,core_area_um2,60062.3
vtc_cluster-1500-fix,die_area_um2,60062.3
vtc_cluster-1500-fix,excepted_endpoints,328
vtc_cluster-1500-fix,exceptions,10
vtc_cluster-1500-fix,hold_slack_ns,0.008425
vtc_cluster-1500-fix,max_delays_ns,10.666
vtc_cluster-1500-fix,period_ns,0.666
vtc_cluster-1500-fix,power_mw,105.718
vtc_cluster-1500-fix,setup_slack_ns,0.029185
vtc_cluster-1500-fix,synth_cells,14003
vtc_cluster-1500-fix,timed_endpoints,30696
vtc_cluster-1500-fix,wire_length_um,255657
vtc_cluster-1500-lp,bench_lane_busy_pct,94.1
vtc_cluster-1500-lp,bench_link_busy_pct,100
vtc_cluster-1500-lp,cell_area_um2,3923.35
vtc_cluster-1500-lp,core_area_um2,60062.3
vtc_cluster-1500-lp,die_area_um2,60062.3
vtc_cluster-1500-lp,excepted_endpoints,328
vtc_cluster-1500-lp,exceptions,10
vtc_cluster-1500-lp,hold_slack_ns,0.00773
vtc_cluster-1500-lp,max_delays_ns,10.666
vtc_cluster-1500-lp,period_ns,0.666
vtc_cluster-1500-lp,power_mw,104.184
vtc_cluster-1500-lp,setup_slack_ns,0.022161
vtc_cluster-1500-lp,synth_cells,13598
vtc_cluster-1500-lp,timed_endpoints,30680
vtc_cluster-1500-lp,wire_length_um,255846
vtc_cluster-1500-metal,bench_lane_busy_pct,94.1
vtc_cluster-1500-metal,bench_link_busy_pct,100
vtc_cluster-1500-metal,cell_area_um2,3883.27
vtc_cluster-1500-metal,core_area_um2,60062.3
vtc_cluster-1500-metal,die_area_um2,60062.3
vtc_cluster-1500-metal,excepted_endpoints,328
vtc_cluster-1500-metal,exceptions,10
vtc_cluster-1500-metal,hold_slack_ns,0.007616
vtc_cluster-1500-metal,max_delays_ns,10.666
vtc_cluster-1500-metal,period_ns,0.666
vtc_cluster-1500-metal,power_mw,120.895
vtc_cluster-1500-metal,setup_slack_ns,0.067157
vtc_cluster-1500-metal,synth_cells,13323
vtc_cluster-1500-metal,timed_endpoints,30656
vtc_cluster-1500-metal,wire_length_um,255205
vtc_cluster-1500-spare,bench_lane_busy_pct,94.1
vtc_cluster-1500-spare,bench_link_busy_pct,100
vtc_cluster-1500-spare,cell_area_um2,3883.27
vtc_cluster-1500-spare,core_area_um2,60062.3
vtc_cluster-1500-spare,die_area_um2,60062.3
vtc_cluster-1500-spare,excepted_endpoints,328
vtc_cluster-1500-spare,exceptions,10
vtc_cluster-1500-spare,hold_slack_ns,0.007616
vtc_cluster-1500-spare,max_delays_ns,10.666
vtc_cluster-1500-spare,period_ns,0.666
vtc_cluster-1500-spare,power_mw,120.874
vtc_cluster-1500-spare,setup_slack_ns,0.067157
vtc_cluster-1500-spare,synth_cells,13323
vtc_cluster-1500-spare,timed_endpoints,30656
vtc_cluster-1500-spare,wire_length_um,255205
vtc_cluster-eco,bench_lane_busy_pct,94.11
vtc_cluster-eco,bench_link_busy_pct,100
vtc_cluster-eco,cell_area_um2,3828.91
vtc_cluster-eco,core_area_um2,60062.3
vtc_cluster-eco,die_area_um2,60062.3
vtc_cluster-eco,excepted_endpoints,328
vtc_cluster-eco,exceptions,10
vtc_cluster-eco,hold_slack_ns,0.009135
vtc_cluster-eco,max_delays_ns,10.709
vtc_cluster-eco,period_ns,0.709
vtc_cluster-eco,power_mw,109.821
vtc_cluster-eco,setup_slack_ns,0.049609
vtc_cluster-eco,synth_cells,13273
vtc_cluster-eco,timed_endpoints,30618
vtc_cluster-eco,wire_length_um,248489
vtc_cluster-fix,bench_lane_busy_pct,94.11
vtc_cluster-fix,bench_link_busy_pct,100
vtc_cluster-fix,cell_area_um2,3886.84
vtc_cluster-fix,core_area_um2,60062.3
vtc_cluster-fix,die_area_um2,60062.3
vtc_cluster-fix,excepted_endpoints,328
vtc_cluster-fix,exceptions,10
vtc_cluster-fix,hold_slack_ns,0.009058
vtc_cluster-fix,max_delays_ns,10.709
vtc_cluster-fix,period_ns,0.709
vtc_cluster-fix,power_mw,96.9733
vtc_cluster-fix,setup_slack_ns,0.024821
vtc_cluster-fix,synth_cells,13931
vtc_cluster-fix,timed_endpoints,30696
vtc_cluster-fix,wire_length_um,250986
vtc_cluster-lp,bench_lane_busy_pct,94.11
vtc_cluster-lp,bench_link_busy_pct,100
vtc_cluster-lp,cell_area_um2,3934.21
vtc_cluster-lp,core_area_um2,60062.3
vtc_cluster-lp,die_area_um2,60062.3
vtc_cluster-lp,excepted_endpoints,328
vtc_cluster-lp,exceptions,10
vtc_cluster-lp,hold_slack_ns,0.007443
vtc_cluster-lp,max_delays_ns,10.709
vtc_cluster-lp,period_ns,0.709
vtc_cluster-lp,power_mw,96.9108
vtc_cluster-lp,setup_slack_ns,0.039368
vtc_cluster-lp,synth_cells,14055
vtc_cluster-lp,timed_endpoints,30680
vtc_cluster-lp,wire_length_um,258602
vtc_cluster-metal,bench_lane_busy_pct,94.11
vtc_cluster-metal,bench_link_busy_pct,100
vtc_cluster-metal,cell_area_um2,3884.77
vtc_cluster-metal,core_area_um2,60062.3
vtc_cluster-metal,die_area_um2,60062.3
vtc_cluster-metal,excepted_endpoints,328
vtc_cluster-metal,exceptions,10
vtc_cluster-metal,hold_slack_ns,0.008823
vtc_cluster-metal,max_delays_ns,10.709
vtc_cluster-metal,period_ns,0.709
vtc_cluster-metal,power_mw,110.861
vtc_cluster-metal,setup_slack_ns,0.088789
vtc_cluster-metal,synth_cells,13281
vtc_cluster-metal,timed_endpoints,30656
vtc_cluster-metal,wire_length_um,248696
vtc_cluster-spare,bench_lane_busy_pct,94.11
vtc_cluster-spare,bench_link_busy_pct,100
vtc_cluster-spare,cell_area_um2,3884.77
vtc_cluster-spare,core_area_um2,60062.3
vtc_cluster-spare,die_area_um2,60062.3
vtc_cluster-spare,excepted_endpoints,328
vtc_cluster-spare,exceptions,10
vtc_cluster-spare,hold_slack_ns,0.008823
vtc_cluster-spare,max_delays_ns,10.709
vtc_cluster-spare,period_ns,0.709
vtc_cluster-spare,power_mw,110.828
vtc_cluster-spare,setup_slack_ns,0.088789
vtc_cluster-spare,synth_cells,13281
vtc_cluster-spare,timed_endpoints,30656
vtc_cluster-spare,wire_length_um,248696
vtc_tile,bench_cycles,1247
vtc_tile,bench_lane_busy_pct,94.1
vtc_tile,bench_link_busy_pct,100
vtc_tile,cell_area_um2,2561.97
vtc_tile,core_area_um2,3625.24
vtc_tile,die_area_um2,3756.46
vtc_tile,excepted_endpoints,0
vtc_tile,exceptions,2
vtc_tile,hold_slack_ns,0.004565
vtc_tile,period_ns,0.709
vtc_tile,power_mw,8.34873
vtc_tile,setup_slack_ns,0.027623
vtc_tile,synth_cells,13149
vtc_tile,timed_endpoints,13130
vtc_tile,wire_length_um,84898.2
vtc_tile-1500,bench_cycles,1248
vtc_tile-1500,bench_lane_busy_pct,94.1
vtc_tile-1500,bench_link_busy_pct,100
vtc_tile-1500,cell_area_um2,2617.91
vtc_tile-1500,core_area_um2,3625.24
vtc_tile-1500,die_area_um2,3756.46
vtc_tile-1500,excepted_endpoints,0
vtc_tile-1500,exceptions,2
vtc_tile-1500,hold_slack_ns,0.004188
vtc_tile-1500,period_ns,0.666
vtc_tile-1500,power_mw,9.09547
vtc_tile-1500,setup_slack_ns,0.025239
vtc_tile-1500,synth_cells,13218
vtc_tile-1500,timed_endpoints,13146
vtc_tile-1500,wire_length_um,92629.2
vtc_tile-1500-fix,bench_cycles,1248
vtc_tile-1500-fix,bench_lane_busy_pct,94.1
vtc_tile-1500-fix,bench_link_busy_pct,100
vtc_tile-1500-fix,cell_area_um2,2765.11
vtc_tile-1500-fix,core_area_um2,3625.24
vtc_tile-1500-fix,die_area_um2,3756.46
vtc_tile-1500-fix,excepted_endpoints,0
vtc_tile-1500-fix,exceptions,2
vtc_tile-1500-fix,hold_slack_ns,0.00465
vtc_tile-1500-fix,period_ns,0.666
vtc_tile-1500-fix,power_mw,8.15617
vtc_tile-1500-fix,setup_slack_ns,0.024045
vtc_tile-1500-fix,synth_cells,14995
vtc_tile-1500-fix,timed_endpoints,13228
vtc_tile-1500-fix,wire_length_um,93444.6
vtc_tile-1500-lp,bench_cycles,1248
vtc_tile-1500-lp,bench_lane_busy_pct,94.1
vtc_tile-1500-lp,bench_link_busy_pct,100
vtc_tile-1500-lp,cell_area_um2,2744.22
vtc_tile-1500-lp,core_area_um2,3625.24
vtc_tile-1500-lp,die_area_um2,3756.46
vtc_tile-1500-lp,excepted_endpoints,0
vtc_tile-1500-lp,exceptions,2
vtc_tile-1500-lp,hold_slack_ns,0.003258
vtc_tile-1500-lp,period_ns,0.666
vtc_tile-1500-lp,power_mw,8.03004
vtc_tile-1500-lp,setup_slack_ns,0.030273
vtc_tile-1500-lp,synth_cells,14928
vtc_tile-1500-lp,timed_endpoints,13216
vtc_tile-1500-lp,wire_length_um,88841.8
vtc_tile-1500-metal,bench_cycles,1248
vtc_tile-1500-metal,bench_lane_busy_pct,94.1
vtc_tile-1500-metal,bench_link_busy_pct,100
vtc_tile-1500-metal,cell_area_um2,2665.31
vtc_tile-1500-metal,core_area_um2,3625.24
vtc_tile-1500-metal,die_area_um2,3756.46
vtc_tile-1500-metal,excepted_endpoints,0
vtc_tile-1500-metal,exceptions,2
vtc_tile-1500-metal,hold_slack_ns,0.002218
vtc_tile-1500-metal,period_ns,0.666
vtc_tile-1500-metal,power_mw,9.23186
vtc_tile-1500-metal,setup_slack_ns,0.023972
vtc_tile-1500-metal,synth_cells,13226
vtc_tile-1500-metal,timed_endpoints,13206
vtc_tile-1500-metal,wire_length_um,93298.8
vtc_tile-1500-spare,bench_cycles,1248
vtc_tile-1500-spare,bench_lane_busy_pct,94.1
vtc_tile-1500-spare,bench_link_busy_pct,100
vtc_tile-1500-spare,cell_area_um2,2665.31
vtc_tile-1500-spare,core_area_um2,3625.24
vtc_tile-1500-spare,die_area_um2,3756.46
vtc_tile-1500-spare,excepted_endpoints,0
vtc_tile-1500-spare,exceptions,2
vtc_tile-1500-spare,hold_slack_ns,0.002443
vtc_tile-1500-spare,period_ns,0.666
vtc_tile-1500-spare,power_mw,9.23005
vtc_tile-1500-spare,setup_slack_ns,0.023969
vtc_tile-1500-spare,synth_cells,13218
vtc_tile-1500-spare,timed_endpoints,13196
vtc_tile-1500-spare,wire_length_um,92914.9
vtc_tile-eco,bench_cycles,1248
vtc_tile-eco,bench_lane_busy_pct,94.1
vtc_tile-eco,bench_link_busy_pct,100
vtc_tile-eco,cell_area_um2,2569.33
vtc_tile-eco,core_area_um2,3625.24
vtc_tile-eco,die_area_um2,3756.46
vtc_tile-eco,excepted_endpoints,0
vtc_tile-eco,exceptions,2
vtc_tile-eco,hold_slack_ns,0.004618
vtc_tile-eco,period_ns,0.709
vtc_tile-eco,power_mw,8.36217
vtc_tile-eco,setup_slack_ns,0.027623
vtc_tile-eco,synth_cells,13185
vtc_tile-eco,timed_endpoints,13146
vtc_tile-eco,wire_length_um,85648.3
vtc_tile-fix,bench_cycles,1248
vtc_tile-fix,bench_lane_busy_pct,94.1
vtc_tile-fix,bench_link_busy_pct,100
vtc_tile-fix,cell_area_um2,2790.09
vtc_tile-fix,core_area_um2,3625.24
vtc_tile-fix,die_area_um2,3756.46
vtc_tile-fix,excepted_endpoints,0
vtc_tile-fix,exceptions,2
vtc_tile-fix,hold_slack_ns,0.003405
vtc_tile-fix,period_ns,0.709
vtc_tile-fix,power_mw,7.4831
vtc_tile-fix,setup_slack_ns,0.038169
vtc_tile-fix,synth_cells,15400
vtc_tile-fix,timed_endpoints,13228
vtc_tile-fix,wire_length_um,91975.5
vtc_tile-lp,bench_cycles,1248
vtc_tile-lp,bench_lane_busy_pct,94.1
vtc_tile-lp,bench_link_busy_pct,100
vtc_tile-lp,cell_area_um2,2715.6
vtc_tile-lp,core_area_um2,3625.24
vtc_tile-lp,die_area_um2,3756.46
vtc_tile-lp,excepted_endpoints,0
vtc_tile-lp,exceptions,2
vtc_tile-lp,hold_slack_ns,0.004748
vtc_tile-lp,period_ns,0.709
vtc_tile-lp,power_mw,7.45648
vtc_tile-lp,setup_slack_ns,0.03927
vtc_tile-lp,synth_cells,14903
vtc_tile-lp,timed_endpoints,13216
vtc_tile-lp,wire_length_um,87905.2
vtc_tile-metal,bench_cycles,1248
vtc_tile-metal,bench_lane_busy_pct,94.1
vtc_tile-metal,bench_link_busy_pct,100
vtc_tile-metal,cell_area_um2,2611.63
vtc_tile-metal,core_area_um2,3625.24
vtc_tile-metal,die_area_um2,3756.46
vtc_tile-metal,excepted_endpoints,0
vtc_tile-metal,exceptions,2
vtc_tile-metal,hold_slack_ns,0.00523
vtc_tile-metal,period_ns,0.709
vtc_tile-metal,power_mw,8.43782
vtc_tile-metal,setup_slack_ns,0.025597
vtc_tile-metal,synth_cells,13208
vtc_tile-metal,timed_endpoints,13206
vtc_tile-metal,wire_length_um,88159.8
vtc_tile-spare,bench_cycles,1248
vtc_tile-spare,bench_lane_busy_pct,94.1
vtc_tile-spare,bench_link_busy_pct,100
vtc_tile-spare,cell_area_um2,2611.63
vtc_tile-spare,core_area_um2,3625.24
vtc_tile-spare,die_area_um2,3756.46
vtc_tile-spare,excepted_endpoints,0
vtc_tile-spare,exceptions,2
vtc_tile-spare,hold_slack_ns,0.004697
vtc_tile-spare,period_ns,0.709
vtc_tile-spare,power_mw,8.43507
vtc_tile-spare,setup_slack_ns,0.025625
vtc_tile-spare,synth_cells,13185
vtc_tile-spare,timed_endpoints,13196
vtc_tile-spare,wire_length_um,87542.6
