name,figure,value
ascoli_rnnt,bench_blank_cycles,534
ascoli_rnnt,bench_symbol_cycles,1817
ascoli_rnnt,cell_area_um2,14336.6
ascoli_rnnt,core_area_um2,66070
ascoli_rnnt,die_area_um2,68835.6
ascoli_rnnt,excepted_endpoints,2992
ascoli_rnnt,exceptions,16
ascoli_rnnt,hold_slack_ns,0.009767
ascoli_rnnt,max_delays_ns,10.909
ascoli_rnnt,period_ns,0.909
ascoli_rnnt,power_mw,97.702
ascoli_rnnt,setup_slack_ns,0.052114
ascoli_rnnt,synth_cells,77794
ascoli_rnnt,timed_endpoints,83781
ascoli_rnnt,wire_length_um,732134
