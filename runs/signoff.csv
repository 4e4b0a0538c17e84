name,figure,value
m13_rx,bench_cycles,182645
m13_rx,bench_line_mbps,536.832
m13_rx,cell_area_um2,517277
m13_rx,core_area_um2,5.70587e+06
m13_rx,die_area_um2,5.91411e+06
m13_rx,excepted_endpoints,434
m13_rx,exceptions,12
m13_rx,hold_slack_ns,0.045031
m13_rx,max_delays_ns,102.5
m13_rx,period_ns,12.5
m13_rx,power_mw,66.2712
m13_rx,setup_slack_ns,1.23477
m13_rx,synth_cells,31406
m13_rx,timed_endpoints,49741
m13_rx,wire_length_um,2.42046e+06
m13_rx_eco,bench_cycles,182645
m13_rx_eco,bench_line_mbps,536.832
m13_rx_eco,cell_area_um2,516286
m13_rx_eco,core_area_um2,5.70587e+06
m13_rx_eco,die_area_um2,5.91411e+06
m13_rx_eco,excepted_endpoints,434
m13_rx_eco,exceptions,12
m13_rx_eco,hold_slack_ns,0.046492
m13_rx_eco,max_delays_ns,102.5
m13_rx_eco,period_ns,12.5
m13_rx_eco,power_mw,75.9509
m13_rx_eco,setup_slack_ns,0.622999
m13_rx_eco,synth_cells,32376
m13_rx_eco,timed_endpoints,49555
m13_rx_eco,wire_length_um,2.41883e+06
