name,figure,value
agraffe_g2d,bench_cycles,10991
agraffe_g2d,bench_unity_cycles_per_block,8
agraffe_g2d,cell_area_um2,9009.78
agraffe_g2d,core_area_um2,33275.6
agraffe_g2d,die_area_um2,34071.7
agraffe_g2d,excepted_endpoints,1274
agraffe_g2d,exceptions,24
agraffe_g2d,hold_slack_ns,0.007934
agraffe_g2d,max_delays_ns,10.889
agraffe_g2d,period_ns,0.889
agraffe_g2d,power_mw,71.6101
agraffe_g2d,setup_slack_ns,0.016657
agraffe_g2d,synth_cells,56336
agraffe_g2d,timed_endpoints,43887
agraffe_g2d,wire_length_um,389133
