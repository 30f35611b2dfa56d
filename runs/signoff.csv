name,figure,value
agraffe_g2d,bench_cycles,5871
agraffe_g2d,bench_unity_cycles_per_block,4
agraffe_g2d,cell_area_um2,11608.7
agraffe_g2d,core_area_um2,38002.4
agraffe_g2d,die_area_um2,38852.8
agraffe_g2d,excepted_endpoints,1272
agraffe_g2d,exceptions,16
agraffe_g2d,hold_slack_ns,-0.000636
agraffe_g2d,max_delays_ns,10.889
agraffe_g2d,period_ns,0.889
agraffe_g2d,power_mw,81.9946
agraffe_g2d,setup_slack_ns,-0.008852
agraffe_g2d,synth_cells,75189
agraffe_g2d,timed_endpoints,48455
agraffe_g2d,wire_length_um,496581
