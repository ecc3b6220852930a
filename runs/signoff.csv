name,figure,value
ascoli_rnnt,bench_blank_cycles,534
ascoli_rnnt,bench_symbol_cycles,1817
ascoli_rnnt,cell_area_um2,12381.3
ascoli_rnnt,core_area_um2,66070
ascoli_rnnt,die_area_um2,68835.6
ascoli_rnnt,excepted_endpoints,2952
ascoli_rnnt,exceptions,16
ascoli_rnnt,hold_slack_ns,0.006398
ascoli_rnnt,max_delays_ns,10.909
ascoli_rnnt,period_ns,0.909
ascoli_rnnt,power_mw,77.3156
ascoli_rnnt,setup_slack_ns,0.075041
ascoli_rnnt,synth_cells,60632
ascoli_rnnt,timed_endpoints,83089
ascoli_rnnt,wire_length_um,633089
