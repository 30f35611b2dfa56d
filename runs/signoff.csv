name,figure,value
agraffe_g2d,bench_cycles,10991
agraffe_g2d,bench_unity_cycles_per_block,8
agraffe_g2d,cell_area_um2,9223.67
agraffe_g2d,core_area_um2,33275.6
agraffe_g2d,die_area_um2,34071.7
agraffe_g2d,excepted_endpoints,1278
agraffe_g2d,exceptions,24
agraffe_g2d,hold_slack_ns,0.003082
agraffe_g2d,max_delays_ns,10.889
agraffe_g2d,period_ns,0.889
agraffe_g2d,power_mw,72.7743
agraffe_g2d,setup_slack_ns,0.029196
agraffe_g2d,synth_cells,56516
agraffe_g2d,timed_endpoints,44203
agraffe_g2d,wire_length_um,395686
