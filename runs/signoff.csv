name,figure,value
frontend,bench_adc_sample_cycles,6
frontend,bench_spin_rpm,3100
frontend,cell_area_um2,548228
frontend,core_area_um2,813541
frontend,die_area_um2,839058
frontend,excepted_endpoints,0
frontend,exceptions,8
frontend,hold_slack_ns,0.03792
frontend,period_ns,8.5106
frontend,power_mw,31.7331
frontend,setup_slack_ns,0.735178
frontend,synth_cells,18357
frontend,timed_endpoints,18022
frontend,wire_length_um,943224
