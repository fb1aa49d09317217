name,figure,value
madrone_tcd,bench_frame_cycles,7488
madrone_tcd,cell_area_um2,814965
madrone_tcd,core_area_um2,2.71236e+06
madrone_tcd,die_area_um2,2.78571e+06
madrone_tcd,excepted_endpoints,920
madrone_tcd,exceptions,8
madrone_tcd,hold_slack_ns,0.026104
madrone_tcd,max_delays_ns,66.085
madrone_tcd,period_ns,8.695
madrone_tcd,power_mw,65.6012
madrone_tcd,setup_slack_ns,1.19258
madrone_tcd,synth_cells,35256
madrone_tcd,throughput_mbps,31.4554
madrone_tcd,timed_endpoints,31922
madrone_tcd,wire_length_um,3.60518e+06
madrone_tcd-eco,bench_frame_cycles,7488
madrone_tcd-eco,cell_area_um2,815749
madrone_tcd-eco,core_area_um2,2.71236e+06
madrone_tcd-eco,die_area_um2,2.78571e+06
madrone_tcd-eco,excepted_endpoints,928
madrone_tcd-eco,exceptions,8
madrone_tcd-eco,hold_slack_ns,0.026104
madrone_tcd-eco,max_delays_ns,66.085
madrone_tcd-eco,period_ns,8.695
madrone_tcd-eco,power_mw,65.6287
madrone_tcd-eco,setup_slack_ns,1.19294
madrone_tcd-eco,synth_cells,35294
madrone_tcd-eco,throughput_mbps,31.4554
madrone_tcd-eco,timed_endpoints,31940
madrone_tcd-eco,wire_length_um,3.61669e+06
madrone_tcd-eco-scan,bench_frame_cycles,7488
madrone_tcd-eco-scan,cell_area_um2,815765
madrone_tcd-eco-scan,core_area_um2,2.71236e+06
madrone_tcd-eco-scan,die_area_um2,2.78571e+06
madrone_tcd-eco-scan,excepted_endpoints,928
madrone_tcd-eco-scan,exceptions,7
madrone_tcd-eco-scan,hold_slack_ns,0.026104
madrone_tcd-eco-scan,max_delays_ns,66.085
madrone_tcd-eco-scan,period_ns,8.695
madrone_tcd-eco-scan,power_mw,65.6287
madrone_tcd-eco-scan,setup_slack_ns,1.19294
madrone_tcd-eco-scan,synth_cells,35294
madrone_tcd-eco-scan,throughput_mbps,31.4554
madrone_tcd-eco-scan,timed_endpoints,39540
madrone_tcd-eco-scan,wire_length_um,3.61673e+06
madrone_tcd-scan,bench_frame_cycles,7488
madrone_tcd-scan,cell_area_um2,814981
madrone_tcd-scan,core_area_um2,2.71236e+06
madrone_tcd-scan,die_area_um2,2.78571e+06
madrone_tcd-scan,excepted_endpoints,920
madrone_tcd-scan,exceptions,7
madrone_tcd-scan,hold_slack_ns,0.026104
madrone_tcd-scan,max_delays_ns,66.085
madrone_tcd-scan,period_ns,8.695
madrone_tcd-scan,power_mw,65.6012
madrone_tcd-scan,setup_slack_ns,1.19258
madrone_tcd-scan,synth_cells,35256
madrone_tcd-scan,throughput_mbps,31.4554
madrone_tcd-scan,timed_endpoints,39518
madrone_tcd-scan,wire_length_um,3.60523e+06
madrone_tcd_140,bench_frame_cycles,7488
madrone_tcd_140,cell_area_um2,815371
madrone_tcd_140,core_area_um2,2.71236e+06
madrone_tcd_140,die_area_um2,2.78571e+06
madrone_tcd_140,excepted_endpoints,928
madrone_tcd_140,exceptions,8
madrone_tcd_140,hold_slack_ns,0.071561
madrone_tcd_140,max_delays_ns,61.426
madrone_tcd_140,period_ns,7.142
madrone_tcd_140,power_mw,79.2771
madrone_tcd_140,setup_slack_ns,0.098461
madrone_tcd_140,synth_cells,35213
madrone_tcd_140,throughput_mbps,38.2952
madrone_tcd_140,timed_endpoints,31940
madrone_tcd_140,wire_length_um,3.58501e+06
madrone_tcd_140-scan,bench_frame_cycles,7488
madrone_tcd_140-scan,cell_area_um2,815380
madrone_tcd_140-scan,core_area_um2,2.71236e+06
madrone_tcd_140-scan,die_area_um2,2.78571e+06
madrone_tcd_140-scan,excepted_endpoints,928
madrone_tcd_140-scan,exceptions,7
madrone_tcd_140-scan,hold_slack_ns,0.057192
madrone_tcd_140-scan,max_delays_ns,61.426
madrone_tcd_140-scan,period_ns,7.142
madrone_tcd_140-scan,power_mw,79.2771
madrone_tcd_140-scan,setup_slack_ns,0.098461
madrone_tcd_140-scan,synth_cells,35213
madrone_tcd_140-scan,throughput_mbps,38.2952
madrone_tcd_140-scan,timed_endpoints,39540
madrone_tcd_140-scan,wire_length_um,3.58502e+06
