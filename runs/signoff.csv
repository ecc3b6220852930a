name,figure,value
ascoli_rnnt,bench_blank_cycles,534
ascoli_rnnt,bench_symbol_cycles,1817
ascoli_rnnt,cell_area_um2,12596
ascoli_rnnt,core_area_um2,66070
ascoli_rnnt,die_area_um2,68835.6
ascoli_rnnt,excepted_endpoints,3016
ascoli_rnnt,exceptions,16
ascoli_rnnt,hold_slack_ns,0.008516
ascoli_rnnt,max_delays_ns,10.909
ascoli_rnnt,period_ns,0.909
ascoli_rnnt,power_mw,77.6964
ascoli_rnnt,setup_slack_ns,0.13844
ascoli_rnnt,synth_cells,61718
ascoli_rnnt,timed_endpoints,83283
ascoli_rnnt,wire_length_um,640276
ascoli_rnnt_1250,bench_blank_cycles,534
ascoli_rnnt_1250,bench_symbol_cycles,1817
ascoli_rnnt_1250,cell_area_um2,12596
ascoli_rnnt_1250,core_area_um2,66070
ascoli_rnnt_1250,die_area_um2,68835.6
ascoli_rnnt_1250,excepted_endpoints,3016
ascoli_rnnt_1250,exceptions,16
ascoli_rnnt_1250,hold_slack_ns,0.008516
ascoli_rnnt_1250,max_delays_ns,10.8
ascoli_rnnt_1250,period_ns,0.8
ascoli_rnnt_1250,power_mw,87.7302
ascoli_rnnt_1250,setup_slack_ns,0.03274
ascoli_rnnt_1250,synth_cells,61718
ascoli_rnnt_1250,timed_endpoints,83283
ascoli_rnnt_1250,wire_length_um,640276
ascoli_rnnt_1250_m1,bench_blank_cycles,534
ascoli_rnnt_1250_m1,bench_symbol_cycles,1817
ascoli_rnnt_1250_m1,cell_area_um2,12596
ascoli_rnnt_1250_m1,core_area_um2,66070
ascoli_rnnt_1250_m1,die_area_um2,68835.6
ascoli_rnnt_1250_m1,excepted_endpoints,3020
ascoli_rnnt_1250_m1,exceptions,16
ascoli_rnnt_1250_m1,hold_slack_ns,0.008516
ascoli_rnnt_1250_m1,max_delays_ns,10.8
ascoli_rnnt_1250_m1,period_ns,0.8
ascoli_rnnt_1250_m1,power_mw,87.7336
ascoli_rnnt_1250_m1,setup_slack_ns,0.03274
ascoli_rnnt_1250_m1,synth_cells,61529
ascoli_rnnt_1250_m1,timed_endpoints,83295
ascoli_rnnt_1250_m1,wire_length_um,641266
ascoli_rnnt_m1,bench_blank_cycles,534
ascoli_rnnt_m1,bench_symbol_cycles,1817
ascoli_rnnt_m1,cell_area_um2,12596
ascoli_rnnt_m1,core_area_um2,66070
ascoli_rnnt_m1,die_area_um2,68835.6
ascoli_rnnt_m1,excepted_endpoints,3020
ascoli_rnnt_m1,exceptions,16
ascoli_rnnt_m1,hold_slack_ns,0.008516
ascoli_rnnt_m1,max_delays_ns,10.909
ascoli_rnnt_m1,period_ns,0.909
ascoli_rnnt_m1,power_mw,77.6993
ascoli_rnnt_m1,setup_slack_ns,0.13844
ascoli_rnnt_m1,synth_cells,61529
ascoli_rnnt_m1,timed_endpoints,83295
ascoli_rnnt_m1,wire_length_um,641266
