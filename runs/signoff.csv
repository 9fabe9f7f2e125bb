name,figure,value
chip,bench_adc_sample_cycles,6
chip,bench_spin_rpm,3100
chip,cell_area_um2,461957
chip,core_area_um2,4.94813e+06
chip,die_area_um2,9.16273e+06
chip,excepted_endpoints,298
chip,exceptions,21
chip,hold_slack_ns,0.099664
chip,max_delays_ns,17
chip,period_ns,8.5106
chip,power_mw,62.3646
chip,setup_slack_ns,-0.528594
chip,synth_cells,15320
chip,timed_endpoints,11917
chip,wire_length_um,2.55587e+06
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
