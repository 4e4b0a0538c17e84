name,figure,value
m13_rx,bench_cycles,182645
m13_rx,bench_line_mbps,536.832
m13_rx,cell_area_um2,487623
m13_rx,core_area_um2,5.70587e+06
m13_rx,die_area_um2,5.91411e+06
m13_rx,excepted_endpoints,432
m13_rx,exceptions,14
m13_rx,hold_slack_ns,0.060619
m13_rx,max_delays_ns,102.5
m13_rx,period_ns,12.5
m13_rx,power_mw,83.8476
m13_rx,setup_slack_ns,1.4016
m13_rx,synth_cells,32096
m13_rx,timed_endpoints,40960
m13_rx,wire_length_um,2.2153e+06
